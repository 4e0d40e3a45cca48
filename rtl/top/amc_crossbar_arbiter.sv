// Round-robin lane grant of the port heads bound for one slice.
module amc_crossbar_arbiter
  import amc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [PORTS_IN-1:0] request,
  input  logic [PORTS_IN-1:0][PORTS_IN-1:0] compatible,   // heads may share a row
  output logic [PORTS_IN-1:0] grant,
  output logic [LANES-1:0][PORTS_IN-1:0] lane_select
);

  localparam int PORT_BITS = $clog2(PORTS_IN);

  logic [PORT_BITS-1:0] pointer_q;
  logic [PORT_BITS-1:0] pointer_next;
  logic [PORT_BITS-1:0] port;
  logic fits;
  int lanes_used;

  // GRANT IN PORT ORDER
  // Ports are visited from the pointer on, and each grant takes the next lane, so a
  // lower lane always holds the earlier port in grant order. The pointer moves one past
  // the first port granted, so that a port that cannot share a row with the ports after
  // it still leads a row within four cycles of grants.
  always_comb begin
    grant = '0;
    lane_select = '0;
    lanes_used = 0;
    pointer_next = pointer_q;
    port = '0;
    fits = 1'b0;

    for (int offset = 0; offset < PORTS_IN; offset++) begin
      port = pointer_q + PORT_BITS'(offset);
      fits = request[port] && lanes_used < LANES;

      for (int other = 0; other < PORTS_IN; other++) begin
        if (grant[other] && !compatible[port][other]) begin
          fits = 1'b0;
        end
      end

      if (fits) begin
        grant[port] = 1'b1;

        for (int lane = 0; lane < LANES; lane++) begin
          if (lane == lanes_used) begin
            lane_select[lane][port] = 1'b1;
          end
        end

        if (lanes_used == 0) begin
          pointer_next = port + 1'b1;
        end

        lanes_used = lanes_used + 1;
      end
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_q <= '0;
    end else begin
      pointer_q <= pointer_next;
    end
  end

endmodule
