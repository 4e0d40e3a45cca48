// Four-state run of the RTL that fails when a control output is unknown after reset.
`timescale 1ns / 1ps

module xprop_tb;
  import amc_pkg::*;

  localparam int RESET_CYCLES = 10;
  localparam int CHECKED_CYCLES = 600;
  localparam int PORTS_IN = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PORTS_IN-1:0] ingress_valid = '0;
  logic [PORTS_IN-1:0][INGRESS_BITS-1:0] ingress_data = '0;
  logic [PORTS_IN-1:0] ingress_ready;
  logic [1:0] egress_valid;
  logic [1:0][FLIT_BITS-1:0] egress_data;
  logic [1:0][HEADER_BITS-1:0] egress_header;
  logic [1:0] egress_ready = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  always #0.4545 clk = ~clk;

  wragby_amc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress0_valid(ingress_valid[0]),
    .ingress0_data(ingress_data[0]),
    .ingress0_ready(ingress_ready[0]),
    .ingress1_valid(ingress_valid[1]),
    .ingress1_data(ingress_data[1]),
    .ingress1_ready(ingress_ready[1]),
    .ingress2_valid(ingress_valid[2]),
    .ingress2_data(ingress_data[2]),
    .ingress2_ready(ingress_ready[2]),
    .ingress3_valid(ingress_valid[3]),
    .ingress3_data(ingress_data[3]),
    .ingress3_ready(ingress_ready[3]),
    .egress0_valid(egress_valid[0]),
    .egress0_data(egress_data[0]),
    .egress0_header(egress_header[0]),
    .egress0_ready(egress_ready[0]),
    .egress1_valid(egress_valid[1]),
    .egress1_data(egress_data[1]),
    .egress1_header(egress_header[1]),
    .egress1_ready(egress_ready[1]),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  wire [3:0] slice_append_hold = {dut.u_slice3.append_hold, dut.u_slice2.append_hold,
                                  dut.u_slice1.append_hold, dut.u_slice0.append_hold};
  wire [3:0] slice_seal_valid = {dut.u_slice3.seal_valid, dut.u_slice2.seal_valid,
                                 dut.u_slice1.seal_valid, dut.u_slice0.seal_valid};
  wire [3:0] slice_flit_valid = {dut.u_slice3.flit_valid, dut.u_slice2.flit_valid,
                                 dut.u_slice1.flit_valid, dut.u_slice0.flit_valid};

  // TRAFFIC
  // Messages go to eight destinations, so that chunks fill and seal; the first transfer on port 0
  // sets the timeout to one tick, so that partly filled chunks seal too.
  function automatic logic [INGRESS_BITS-1:0] message(int port);
    logic [11:0] destination;
    logic [255:0] payload;
    destination = 12'($urandom_range(0, 7));
    for (int word = 0; word < 8; word++) begin
      payload[32 * word +: 32] = $urandom();
    end
    return {4'd0, destination, payload};
  endfunction

  logic timeout_written = 1'b0;
  int accepted = 0;
  int flits = 0;
  int unknown = 0;
  int checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < PORTS_IN; port++) begin
        if (ingress_valid[port] && ingress_ready[port]) begin
          accepted <= accepted + 1;
        end
        if (!ingress_valid[port] || ingress_ready[port]) begin
          if (port == 0 && !timeout_written) begin
            ingress_valid[port] <= 1'b1;
            ingress_data[port] <= {4'd1, 12'd0, 4'd1, 213'd0, 39'd1};
            timeout_written <= 1'b1;
          end else begin
            ingress_valid[port] <= ($urandom_range(0, 3) != 0);
            ingress_data[port] <= message(port);
          end
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (egress_valid[port] === 1'b1 && egress_ready[port]) begin
          flits <= flits + 1;
        end
        egress_ready[port] <= ($urandom_range(0, 3) != 0);
      end
    end
  end

  // CHECK
  always @(negedge clk) begin
    if (rst_n) begin
      checked <= checked + 1;
      if ($isunknown({ingress_ready, egress_valid, slice_append_hold, slice_seal_valid, slice_flit_valid})) begin
        unknown <= unknown + 1;
        $error("xprop: unknown control output at cycle %0d: ingress_ready %b egress_valid %b append_hold %b seal_valid %b flit_valid %b",
               checked, ingress_ready, egress_valid, slice_append_hold, slice_seal_valid, slice_flit_valid);
      end
    end
  end

  // The self-test forces an unknown onto one slice output for a few cycles.
`ifdef XPROP_SPOIL
  initial begin
    repeat (RESET_CYCLES + 300) @(posedge clk);
    force dut.u_slice2.seal_valid = 1'bx;
    repeat (3) @(posedge clk);
    release dut.u_slice2.seal_valid;
  end
`endif

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CHECKED_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("FIGURE xprop_cycles %0d", checked);
    $display("FIGURE xprop_unknown_cycles %0d", unknown);
    $display("FIGURE xprop_messages_accepted %0d", accepted);
    $display("FIGURE xprop_flits_out %0d", flits);
    if (unknown != 0 || accepted == 0 || flits == 0) begin
      if (accepted == 0 || flits == 0) begin
        $error("xprop: too little traffic to judge (%0d messages in, %0d flits out)", accepted, flits);
      end
      $display("FAIL xprop");
    end else begin
      $display("PASS xprop");
    end
    $finish;
  end
endmodule
