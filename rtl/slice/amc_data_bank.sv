// One data bank: a write queue and an eviction read queue in front of a 288-bit SRAM row.
module amc_data_bank #(
  parameter int LANES = amc_pkg::LANES,
  parameter int WRITES = 3 * LANES + 2,
  parameter int READS = amc_pkg::FLIT_CREDITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // message writes, lane order
  input  logic [LANES-1:0] write_valid,
  input  logic [8*LANES-1:0] write_row,
  input  logic [288*LANES-1:0] write_data,
  output logic [$clog2(WRITES+1)-1:0] write_occupancy_next,

  // eviction read
  input  logic read_valid,
  input  logic [7:0] read_row,

  // read data, held until taken
  output logic read_ready,
  input  logic read_taken,
  output logic [287:0] read_data
);

  localparam int WRITE_POINTER_BITS = $clog2(WRITES);
  localparam int WRITE_COUNT_BITS = $clog2(WRITES+1);
  localparam int READ_POINTER_BITS = $clog2(READS);
  localparam int READ_COUNT_BITS = $clog2(READS+1);

  // WRITE QUEUE
  // The tail is a one-hot ring, so the entry that a lane loads is a rotation of it
  // and the clock gate enables stay shallow.
  logic [7:0] write_entry_row [WRITES];
  logic [287:0] write_entry_data [WRITES];
  logic [WRITES-1:0] write_tail;
  logic [WRITE_POINTER_BITS-1:0] write_head;
  logic [WRITE_COUNT_BITS-1:0] write_count;

  logic [WRITES-1:0] lane_slot [LANES];
  logic [WRITES-1:0] write_tail_next;
  logic [WRITE_COUNT_BITS-1:0] write_pushes;

  always_comb begin
    write_tail_next = write_tail;
    write_pushes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot[lane] = write_tail_next;
      if (write_valid[lane]) begin
        write_tail_next = {write_tail_next[WRITES-2:0], write_tail_next[WRITES-1]};
      end
      write_pushes = write_pushes + WRITE_COUNT_BITS'(write_valid[lane]);
    end
  end

  for (genvar entry = 0; entry < WRITES; entry++) begin : g_write_entry
    logic load;
    logic [7:0] row_next;
    logic [287:0] data_next;
    logic data_clock;
    logic [7:0] stored_row;
    logic [287:0] stored_data;

    always_comb begin
      load = 1'b0;
      row_next = '0;
      data_next = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane] && lane_slot[lane][entry]) begin
          load = 1'b1;
          row_next = row_next | write_row[8*lane +: 8];
          data_next = data_next | write_data[288*lane +: 288];
        end
      end
    end

    amc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock) begin
      stored_row <= row_next;
      stored_data <= data_next;
    end

    assign write_entry_row[entry] = stored_row;
    assign write_entry_data[entry] = stored_data;
  end

  // READ QUEUE
  logic [7:0] read_entry_row [READS];
  logic [READ_POINTER_BITS-1:0] read_tail;
  logic [READ_POINTER_BITS-1:0] read_head;
  logic [READ_COUNT_BITS-1:0] read_count;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_entry_row[read_tail] <= read_row;
    end
  end

  // ACCESS
  // Writes go first, so reads never hold up A0. A read waits while the macro
  // output still holds the previous read's word, because the macro keeps its
  // output only until the next read.
  logic access_write;
  logic access_read;
  logic [7:0] access_row;

  assign access_write = write_count != '0;
  assign access_read = !access_write && read_count != '0 && (!read_ready || read_taken);
  logic [7:0] read_head_row;

  always_comb begin
    read_head_row = '0;
    for (int entry = 0; entry < READS; entry++) begin
      if (read_head == READ_POINTER_BITS'(entry)) begin
        read_head_row = read_entry_row[entry];
      end
    end
  end

  assign access_row = access_write ? write_entry_row[write_head] : read_head_row;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tail <= WRITES'(1);
      write_head <= '0;
      write_count <= '0;
      read_tail <= '0;
      read_head <= '0;
      read_count <= '0;
      read_ready <= 1'b0;
    end else begin
      write_tail <= write_tail_next;
      if (access_write) begin
        write_head <= (write_head == WRITE_POINTER_BITS'(WRITES-1)) ? '0 : write_head + 1'b1;
      end
      write_count <= write_occupancy_next;

      if (read_valid) begin
        read_tail <= (read_tail == READ_POINTER_BITS'(READS-1)) ? '0 : read_tail + 1'b1;
      end
      if (access_read) begin
        read_head <= (read_head == READ_POINTER_BITS'(READS-1)) ? '0 : read_head + 1'b1;
      end
      read_count <= read_count + READ_COUNT_BITS'(read_valid) - READ_COUNT_BITS'(access_read);
      read_ready <= access_read || (read_ready && !read_taken);
    end
  end

  assign write_occupancy_next = write_count + write_pushes - WRITE_COUNT_BITS'(access_write);

  // QUEUE CHECKS
  // The checks start once reset has been held for its minimum length of 8 cycles. The state before
  // it is arbitrary, and so are the first outputs of the reset pipelines in front of this unit, which
  // can show a cycle or two of reset while the top's side of an interface is not yet reset.
  logic checks_armed = 1'b0;
  logic [3:0] reset_held = '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_held <= '0;
    end else if (reset_held != 4'd8) begin
      reset_held <= reset_held + 1'b1;
    end
    if (!rst_n && reset_held == 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (int'(write_count) + int'(write_pushes) - int'(access_write) <= WRITES)
        else $error("data bank write queue overflow");
      assert (int'(read_count) + int'(read_valid) - int'(access_read) <= READS)
        else $error("data bank read queue overflow");
    end
  end

  // MACROS
  logic [287:0] access_data;

  assign access_data = write_entry_data[write_head];

  amc_ram_256x128 u_low (
    .clk(clk),
    .chip_enable(access_write || access_read),
    .write_enable(access_write),
    .address(access_row),
    .write_data(access_data[127:0]),
    .read_data(read_data[127:0])
  );

  amc_ram_256x128 u_high (
    .clk(clk),
    .chip_enable(access_write || access_read),
    .write_enable(access_write),
    .address(access_row),
    .write_data(access_data[255:128]),
    .read_data(read_data[255:128])
  );

  amc_ram_256x32 u_check (
    .clk(clk),
    .chip_enable(access_write || access_read),
    .write_enable(access_write),
    .address(access_row),
    .write_data(access_data[287:256]),
    .read_data(read_data[287:256])
  );

endmodule
