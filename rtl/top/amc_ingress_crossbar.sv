// Ingress crossbar from the four port heads to the append lanes of every slice.
module amc_ingress_crossbar
  import amc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [PORTS_IN-1:0] head_valid,
  input  logic [PORTS_IN-1:0] head_config,
  input  logic [PORTS_IN-1:0][DEST_BITS-1:0] head_destination,
  input  logic [PORTS_IN-1:0][PAYLOAD_BITS-1:0] head_payload,
  output logic [PORTS_IN-1:0] pop,
  output logic config_take,
  input  logic [SLICES-1:0] append_hold,                     // strip copy, next to the slices
  output logic initialised,
  output logic [SLICES-1:0][LANES-1:0] lane_valid,
  output logic [SLICES-1:0][LANES-1:0][LOCAL_BITS-1:0] lane_destination,
  output logic [SLICES-1:0][LANES-1:0][PAYLOAD_BITS-1:0] lane_payload,
  output logic [SLICES-1:0] lane_flush
);

  localparam int LANE_BITS = LOCAL_BITS + PAYLOAD_BITS;

  logic [SLICES-1:0] hold_q;
  logic [SLICES-1:0] seen_ready_q;
  logic any_hold;
  logic flush;

  logic [PORTS_IN-1:0][PORTS_IN-1:0] compatible;
  logic [PORTS_IN-1:0][LANE_BITS-1:0] head_lane;
  logic [SLICES-1:0][PORTS_IN-1:0] request;
  logic [SLICES-1:0][PORTS_IN-1:0] grant;
  logic [SLICES-1:0][LANES-1:0][PORTS_IN-1:0] lane_select;
  logic [SLICES-1:0][LANES-1:0][LANE_BITS-1:0] lane_next;

  logic [SLICES-1:0][LANES-1:0] lane_valid_q;
  logic [SLICES-1:0] lane_flush_q;

  // HOLD AND INITIALISATION
  // The strip copy of append_hold is registered again here, because the strip wire
  // and the arbitration do not fit in one cycle. Ingress stays closed until every
  // slice has dropped its hold once after reset, which ends its initialisation.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_q <= '1;
      seen_ready_q <= '0;
    end else begin
      hold_q <= append_hold;
      seen_ready_q <= seen_ready_q | ~hold_q;
    end
  end

  assign initialised = &seen_ready_q;
  assign any_hold = |hold_q;

  // CONFIGURATION HEAD
  // A flush leaves only when no slice holds, and then with this cycle's rows to every
  // slice, so it follows every earlier message of port 0.
  assign flush = head_payload[0][PAYLOAD_BITS-1 -: 4] == REG_FLUSH;
  assign config_take = head_valid[0] && head_config[0] && !(flush && any_hold);

  // PAIRS THAT MAY SHARE A ROW
  always_comb begin
    for (int port = 0; port < PORTS_IN; port++) begin
      for (int other = 0; other < PORTS_IN; other++) begin
        compatible[port][other] = head_destination[port][3:2] != head_destination[other][3:2]
                               || head_destination[port] == head_destination[other];
      end
    end
  end

  // REQUESTS
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < PORTS_IN; port++) begin
        request[slice][port] = head_valid[port]
                            && !head_config[port]
                            && head_destination[port][1:0] == slice[1:0]
                            && !hold_q[slice];
      end
    end
  end

  // ARBITERS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_arbiter
    amc_crossbar_arbiter u_arbiter (
      .clk(clk),
      .reset_n(reset_n),
      .request(request[slice]),
      .compatible(compatible),
      .grant(grant[slice]),
      .lane_select(lane_select[slice])
    );
  end

  always_comb begin
    pop = '0;
    pop[0] = config_take;
    for (int slice = 0; slice < SLICES; slice++) begin
      pop = pop | grant[slice];
    end
  end

  // LANE MULTIPLEXERS
  always_comb begin
    for (int port = 0; port < PORTS_IN; port++) begin
      head_lane[port] = {head_destination[port][DEST_BITS-1:2], head_payload[port]};
    end
  end

  always_comb begin
    lane_next = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int port = 0; port < PORTS_IN; port++) begin
          if (lane_select[slice][lane][port]) begin
            lane_next[slice][lane] = lane_next[slice][lane] | head_lane[port];
          end
        end
      end
    end
  end

  // CROSSBAR OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid_q <= '0;
      lane_flush_q <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_valid_q[slice][lane] <= |lane_select[slice][lane];
        end
      end
      lane_flush_q <= {SLICES{config_take && flush}};
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic lane_clock;
      logic [LANE_BITS-1:0] lane_q;

      amc_clock_gate u_lane_gate (
        .clk(clk),
        .enable(|lane_select[slice][lane]),
        .test_enable(scan_en),
        .gated_clk(lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        lane_q <= lane_next[slice][lane];
      end

      assign lane_destination[slice][lane] = lane_q[PAYLOAD_BITS +: LOCAL_BITS];
      assign lane_payload[slice][lane] = lane_q[PAYLOAD_BITS-1:0];
    end
  end

  assign lane_valid = lane_valid_q;
  assign lane_flush = lane_flush_q;

endmodule
