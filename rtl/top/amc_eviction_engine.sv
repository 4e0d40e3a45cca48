// Eviction engine: flit buffers and packet starts on the two egress ports.
module amc_eviction_engine
  import amc_pkg::*;
#(
  parameter int SEQUENCE_BITS = 7
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // SLICE FLITS
  input  logic [SLICES-1:0] flit_valid,
  input  logic [SLICES-1:0][FLIT_BITS-1:0] flit_data,
  output logic [SLICES-1:0] credit,

  // HEAD PACKETS
  input  logic [SLICES-1:0] head_ready,
  input  logic [SLICES-1:0] head_two_flits,
  input  logic [SLICES-1:0][HEADER_BITS-1:0] head_header,
  output logic [SLICES-1:0] start,

  // EGRESS PORTS
  input  logic [PORTS_OUT-1:0] port_open,                    // takes any packet
  input  logic [PORTS_OUT-1:0] port_fill,                    // takes a packet of a bound slice
  input  logic [PORTS_OUT-1:0][SEQUENCE_BITS-1:0] port_entered,
  input  logic [PORTS_OUT-1:0][SEQUENCE_BITS-1:0] port_exited,
  input  logic [PORTS_OUT-1:0] port_exit,
  output logic [PORTS_OUT-1:0] port_flit_pending,
  output logic [PORTS_OUT-1:0] port_flit_valid,
  output logic [PORTS_OUT-1:0] port_flit_first,
  output logic [PORTS_OUT-1:0][FLIT_BITS-1:0] port_flit_data,
  output logic [PORTS_OUT-1:0][HEADER_BITS-1:0] port_flit_header
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int PORT_BITS = $clog2(PORTS_OUT);

  logic [SLICES-1:0][FLIT_BITS-1:0] buffer_head;
  logic [SLICES-1:0] leave;

  logic [SLICES-1:0] second_q;                               // second flit leaves this cycle
  logic [SLICES-1:0] bound_q;                                // previous packet still in the block
  logic [SLICES-1:0][PORT_BITS-1:0] bound_port_q;
  logic [SLICES-1:0][SEQUENCE_BITS-1:0] last_sequence_q;     // port sequence of its last flit
  logic [SLICES-1:0] credit_q;

  logic [PORTS_OUT-1:0] busy_q;                              // second flit of a packet this cycle
  logic [PORTS_OUT-1:0][SLICE_BITS-1:0] busy_slice_q;
  logic [PORTS_OUT-1:0][SLICE_BITS-1:0] pointer_q;

  logic [SLICES-1:0] candidate;
  logic [PORTS_OUT-1:0][SLICES-1:0] request;
  logic [PORTS_OUT-1:0][SLICES-1:0] grant;
  logic [PORTS_OUT-1:0][SLICE_BITS-1:0] grant_slice;
  logic [PORTS_OUT-1:0] granted;
  logic [PORTS_OUT-1:0][SLICES-1:0] source;
  logic [PORTS_OUT-1:0][SLICES-1:0] first;
  logic [SLICES-1:0] second;                                 // port 1 only
  logic [SLICE_BITS-1:0] visited;
  logic [1:0] ahead;

  // FLIT BUFFERS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_buffer
    amc_flit_buffer u_buffer (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .write(flit_valid[slice]),
      .write_data(flit_data[slice]),
      .read(leave[slice]),
      .head_data(buffer_head[slice])
    );
  end

  // REQUESTS
  // A bound slice may only follow its previous packet, also into a stalled port's
  // staging. An unbound slice takes an open port.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      candidate[slice] = head_ready[slice] && !second_q[slice];
      for (int port = 0; port < PORTS_OUT; port++) begin
        if (bound_q[slice]) begin
          request[port][slice] = candidate[slice]
                              && !busy_q[port]
                              && bound_port_q[slice] == PORT_BITS'(port)
                              && (port_open[port] || port_fill[port]);
        end else begin
          request[port][slice] = candidate[slice]
                              && !busy_q[port]
                              && port_open[port];
        end
      end
    end
  end

  // PORT ARBITERS
  // Each port finds its first requesting slice after its pointer, and port 1 also
  // its second. Port 0 takes its first. Port 1 takes its first, or its second where
  // port 0 took the same slice, so the two arbiters work side by side.
  always_comb begin
    first = '0;
    second = '0;
    visited = '0;
    ahead = '0;

    for (int port = 0; port < PORTS_OUT; port++) begin
      ahead = '0;
      for (int offset = 0; offset < SLICES; offset++) begin
        visited = pointer_q[port] + SLICE_BITS'(offset);
        if (request[port][visited]) begin
          first[port][visited] = ahead == 2'd0;
          if (port == 1) begin
            second[visited] = ahead == 2'd1;
          end
          if (ahead != 2'd2) begin
            ahead = ahead + 1'b1;
          end
        end
      end
    end
  end

  assign grant[0] = first[0];
  assign grant[1] = (first[1] & first[0]) != '0 ? second : first[1];
  assign granted[0] = |request[0];
  assign granted[1] = |(request[1] & ~first[0]);

  always_comb begin
    grant_slice = '0;
    for (int port = 0; port < PORTS_OUT; port++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (grant[port][slice]) begin
          grant_slice[port] = grant_slice[port] | SLICE_BITS'(slice);
        end
      end
    end
  end

  always_comb begin
    start = '0;
    for (int port = 0; port < PORTS_OUT; port++) begin
      start = start | grant[port];
    end
  end

  assign leave = start | second_q;

  // PORT FLITS
  always_comb begin
    for (int port = 0; port < PORTS_OUT; port++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        source[port][slice] = grant[port][slice]
                           || (busy_q[port] && busy_slice_q[port] == SLICE_BITS'(slice));
      end
    end
  end

  always_comb begin
    port_flit_data = '0;
    port_flit_header = '0;
    for (int port = 0; port < PORTS_OUT; port++) begin
      port_flit_valid[port] = granted[port] || busy_q[port];
      port_flit_first[port] = granted[port];
      for (int slice = 0; slice < SLICES; slice++) begin
        if (source[port][slice]) begin
          port_flit_data[port] = port_flit_data[port] | buffer_head[slice];
        end
        if (grant[port][slice]) begin
          port_flit_header[port] = port_flit_header[port] | head_header[slice];
        end
      end
    end
  end

  // PORT STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= '0;
      busy_slice_q <= '0;
      pointer_q <= '0;
    end else begin
      for (int port = 0; port < PORTS_OUT; port++) begin
        busy_q[port] <= |(grant[port] & head_two_flits);
        if (|grant[port]) begin
          busy_slice_q[port] <= grant_slice[port];
          pointer_q[port] <= grant_slice[port] + 1'b1;
        end
      end
    end
  end

  // SLICE STATE
  // A slice stays bound to its port until the port sends the flit numbered with the
  // slice's last sequence, which is the last flit of its previous packet.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_q <= '0;
      bound_q <= '0;
      bound_port_q <= '0;
      last_sequence_q <= '0;
      credit_q <= '0;
    end else begin
      credit_q <= leave;
      for (int slice = 0; slice < SLICES; slice++) begin
        second_q[slice] <= start[slice] && head_two_flits[slice];

        if (bound_q[slice]
            && port_exit[bound_port_q[slice]]
            && port_exited[bound_port_q[slice]] == last_sequence_q[slice]) begin
          bound_q[slice] <= 1'b0;
        end

        for (int port = 0; port < PORTS_OUT; port++) begin
          if (grant[port][slice]) begin
            bound_q[slice] <= 1'b1;
            bound_port_q[slice] <= PORT_BITS'(port);
            last_sequence_q[slice] <= port_entered[port] + SEQUENCE_BITS'(head_two_flits[slice]);
          end
        end
      end
    end
  end

  assign credit = credit_q;
  assign port_flit_pending = busy_q;

endmodule
