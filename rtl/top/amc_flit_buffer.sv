// Flit buffer of one slice, one entry per flit credit.
module amc_flit_buffer
  import amc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic write,
  input  logic [FLIT_BITS-1:0] write_data,
  input  logic read,
  output logic [FLIT_BITS-1:0] head_data
);

  localparam int ENTRIES = FLIT_CREDITS;

  logic [ENTRIES-1:0] write_select_q;       // one-hot
  logic [ENTRIES-1:0] read_select_q;        // one-hot
  logic [ENTRIES-1:0][FLIT_BITS-1:0] selected;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select_q <= ENTRIES'(1);
      read_select_q <= ENTRIES'(1);
    end else begin
      if (write) begin
        write_select_q <= {write_select_q[ENTRIES-2:0], write_select_q[ENTRIES-1]};
      end
      if (read) begin
        read_select_q <= {read_select_q[ENTRIES-2:0], read_select_q[ENTRIES-1]};
      end
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clock;
    logic [FLIT_BITS-1:0] data_q;

    amc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write && write_select_q[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= write_data;
    end

    assign selected[entry] = read_select_q[entry] ? data_q : '0;
  end

  // HEAD FLIT
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_data = head_data | selected[entry];
    end
  end

endmodule
