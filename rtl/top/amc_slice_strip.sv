// Strip registers next to the pins of one slice.
module amc_slice_strip
  import amc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // APPEND LANES
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][LOCAL_BITS-1:0] lane_destination,
  input  logic [LANES-1:0][PAYLOAD_BITS-1:0] lane_payload,
  input  logic lane_flush,
  output logic [LANES-1:0] slice_append_valid,
  output logic [LANES-1:0][LOCAL_BITS-1:0] slice_append_destination,
  output logic [LANES-1:0][PAYLOAD_BITS-1:0] slice_append_payload,
  output logic slice_append_flush,
  input  logic slice_append_hold,
  output logic append_hold,

  // CONFIGURATION
  input  logic [TIMEOUT_BITS-1:0] timeout,
  input  logic [PRESSURE_BITS-1:0] pressure,
  input  logic [INJECT_BITS-1:0] inject,
  output logic [TIMEOUT_BITS-1:0] slice_config_timeout,
  output logic [PRESSURE_BITS-1:0] slice_config_pressure,
  output logic [INJECT_BITS-1:0] slice_config_inject,

  // SEAL NOTICES
  input  logic slice_seal_valid,
  input  logic [LOCAL_BITS-1:0] slice_seal_destination,
  input  logic [2:0] slice_seal_length,
  output logic seal_valid,
  output logic [LOCAL_BITS-1:0] seal_destination,
  output logic [2:0] seal_length,

  // FLITS AND CREDITS
  input  logic slice_flit_valid,
  input  logic slice_flit_first,
  input  logic slice_flit_last,
  input  logic [FLIT_BITS-1:0] slice_flit_data,
  input  logic slice_flit_poison,
  output logic flit_valid,
  output logic flit_first,
  output logic flit_last,
  output logic [FLIT_BITS-1:0] flit_data,
  output logic flit_poison,
  input  logic credit,
  output logic slice_credit_return
);

  localparam int LANE_BITS = LOCAL_BITS + PAYLOAD_BITS;

  logic [LANES-1:0] append_valid_q;
  logic append_flush_q;
  logic append_hold_q;
  logic [TIMEOUT_BITS-1:0] timeout_q;
  logic [PRESSURE_BITS-1:0] pressure_q;
  logic [INJECT_BITS-1:0] inject_q;
  logic seal_valid_q;
  logic [LOCAL_BITS-1:0] seal_destination_q;
  logic [2:0] seal_length_q;
  logic flit_valid_q;
  logic flit_first_q;
  logic flit_last_q;
  logic flit_poison_q;
  logic credit_q;
  logic flit_clock;
  logic [FLIT_BITS-1:0] flit_data_q;

  // CONTROL
  // The hold copy resets high, so ingress cannot open on a value from before reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_valid_q <= '0;
      append_flush_q <= 1'b0;
      append_hold_q <= 1'b1;
      timeout_q <= TIMEOUT_RESET;
      pressure_q <= PRESSURE_RESET;
      inject_q <= '0;
      seal_valid_q <= 1'b0;
      flit_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      append_valid_q <= lane_valid;
      append_flush_q <= lane_flush;
      append_hold_q <= slice_append_hold;
      timeout_q <= timeout;
      pressure_q <= pressure;
      inject_q <= inject;
      seal_valid_q <= slice_seal_valid;
      flit_valid_q <= slice_flit_valid;
      credit_q <= credit;
    end
  end

  // SEAL NOTICE AND FLIT MARKERS
  always_ff @(posedge clk) begin
    seal_destination_q <= slice_seal_destination;
    seal_length_q <= slice_seal_length;
    flit_first_q <= slice_flit_first;
    flit_last_q <= slice_flit_last;
    flit_poison_q <= slice_flit_poison;
  end

  // LANE DATA
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clock;
    logic [LANE_BITS-1:0] lane_q;

    amc_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_q <= {lane_destination[lane], lane_payload[lane]};
    end

    assign slice_append_destination[lane] = lane_q[PAYLOAD_BITS +: LOCAL_BITS];
    assign slice_append_payload[lane] = lane_q[PAYLOAD_BITS-1:0];
  end

  // FLIT DATA
  amc_clock_gate u_flit_gate (
    .clk(clk),
    .enable(slice_flit_valid),
    .test_enable(scan_en),
    .gated_clk(flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    flit_data_q <= slice_flit_data;
  end

  // OUTPUTS
  assign slice_append_valid = append_valid_q;
  assign slice_append_flush = append_flush_q;
  assign append_hold = append_hold_q;
  assign slice_config_timeout = timeout_q;
  assign slice_config_pressure = pressure_q;
  assign slice_config_inject = inject_q;
  assign seal_valid = seal_valid_q;
  assign seal_destination = seal_destination_q;
  assign seal_length = seal_length_q;
  assign flit_valid = flit_valid_q;
  assign flit_first = flit_first_q;
  assign flit_last = flit_last_q;
  assign flit_data = flit_data_q;
  assign flit_poison = flit_poison_q;
  assign slice_credit_return = credit_q;

endmodule
