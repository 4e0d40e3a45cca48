// Flit buffer of one slice, one entry per flit credit.
//
// The head flit is held in a register of its own, loaded with the entry behind it when the head
// leaves, or with the written flit when that flit becomes the head. The head then leaves from a
// register, not from a ten-way select behind the read pointer, so the engine's port selection and
// the wires to the egress ports start right at a flop. The head register always equals the entry
// at the read pointer once that entry has been written, so a flit is at the head in the cycle after
// its write, as with a read straight from the entries.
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
  logic [ENTRIES-1:0] read_select_q;        // one-hot, the head entry
  logic [ENTRIES-1:0] next_select;          // one-hot, the entry behind the head
  logic [ENTRIES-1:0][FLIT_BITS-1:0] selected;
  logic [FLIT_BITS-1:0] next_data;
  logic head_written;                       // the write lands in the head entry
  logic next_written;                       // the write lands in the entry behind the head
  logic head_load;
  logic head_clock;
  logic [FLIT_BITS-1:0] head_q;

  // POINTERS
  assign next_select = {read_select_q[ENTRIES-2:0], read_select_q[ENTRIES-1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select_q <= ENTRIES'(1);
      read_select_q <= ENTRIES'(1);
    end else begin
      if (write) begin
        write_select_q <= {write_select_q[ENTRIES-2:0], write_select_q[ENTRIES-1]};
      end
      if (read) begin
        read_select_q <= next_select;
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

    assign selected[entry] = next_select[entry] ? data_q : '0;
  end

  always_comb begin
    next_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      next_data = next_data | selected[entry];
    end
  end

  // HEAD FLIT
  // When the head leaves, the entry behind it, or the flit written into that entry in the same
  // cycle, becomes the head. When it stays, only a write into the head entry itself, which finds
  // the buffer empty, changes it.
  assign head_written = write && |(write_select_q & read_select_q);
  assign next_written = write && |(write_select_q & next_select);
  assign head_load = read || head_written;

  amc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= (read && !next_written) ? next_data : write_data;
  end

  assign head_data = head_q;

endmodule
