// Row buffer in front of the append unit: rows leave in order, lanes of the head row in lane order.
module amc_input_fifo #(
  parameter int LANES = amc_pkg::LANES,
  parameter int ROWS = amc_pkg::INPUT_ROWS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // row from the input register
  input  logic [LANES-1:0] push_valid,
  input  logic [10*LANES-1:0] push_destination,
  input  logic [256*LANES-1:0] push_payload,
  input  logic push_flush,

  // head row toward A0
  output logic [LANES-1:0] head_pending,
  output logic [10*LANES-1:0] head_destination,
  output logic [ROWS-1:0] head_select,        // one-hot head row
  input  logic [LANES-1:0] issue,
  output logic flush_issued,

  // payload read in A1, one-hot row per lane
  input  logic [ROWS*LANES-1:0] payload_select,
  output logic [256*LANES-1:0] payload,

  output logic occupancy_high
);

  localparam int INDEX_BITS = $clog2(ROWS);
  localparam int COUNT_BITS = $clog2(ROWS+1);

  // ROW STORAGE
  logic [LANES-1:0] row_valid [ROWS];
  logic [10*LANES-1:0] row_destination [ROWS];
  logic [256*LANES-1:0] row_payload [ROWS];
  logic row_flush [ROWS];

  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] head;
  logic [COUNT_BITS-1:0] count;              // rows held, including the one still read by A1
  logic [COUNT_BITS-1:0] waiting;            // rows not yet fully issued
  logic [LANES-1:0] issued;                  // lanes of the head row already issued
  logic release_row;

  logic push;

  assign push = (|push_valid) || push_flush;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_clock;
    logic [LANES-1:0] stored_valid;
    logic [10*LANES-1:0] stored_destination;
    logic [256*LANES-1:0] stored_payload;
    logic stored_flush;

    amc_clock_gate u_row_gate (
      .clk(clk),
      .enable(push && tail == INDEX_BITS'(row)),
      .test_enable(scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored_valid <= push_valid;
      stored_destination <= push_destination;
      stored_payload <= push_payload;
      stored_flush <= push_flush;
    end

    assign row_valid[row] = stored_valid;
    assign row_destination[row] = stored_destination;
    assign row_payload[row] = stored_payload;
    assign row_flush[row] = stored_flush;
  end

  // HEAD ROW
  // A copy of the head row's lanes and destinations sits in flops, so A0 starts
  // from registers and not from a 12-way read.
  logic head_present;
  logic [LANES-1:0] head_valid;
  logic head_flush;
  logic pop;
  logic [INDEX_BITS-1:0] head_after;
  logic [COUNT_BITS-1:0] waiting_after;

  assign head_select = ROWS'(1) << head;
  assign head_present = waiting != '0;
  assign head_pending = head_present ? head_valid & ~issued : '0;
  assign pop = head_present && ((head_pending & ~issue) == '0);
  assign flush_issued = pop && head_flush;
  assign head_after = (head == INDEX_BITS'(ROWS-1)) ? '0 : head + 1'b1;
  assign waiting_after = waiting - COUNT_BITS'(pop);

  logic [LANES-1:0] after_valid;
  logic [10*LANES-1:0] after_destination;
  logic after_flush;

  always_comb begin
    after_valid = '0;
    after_destination = '0;
    after_flush = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      if (head_after == INDEX_BITS'(row)) begin
        after_valid = row_valid[row];
        after_destination = row_destination[row];
        after_flush = row_flush[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_after == '0) begin
      head_valid <= push_valid;
      head_destination <= push_destination;
      head_flush <= push_flush;
    end else if (pop) begin
      head_valid <= after_valid;
      head_destination <= after_destination;
      head_flush <= after_flush;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      waiting <= '0;
      issued <= '0;
      release_row <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == INDEX_BITS'(ROWS-1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= head_after;
        issued <= '0;
      end else begin
        issued <= issued | issue;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(release_row);
      waiting <= waiting + COUNT_BITS'(push) - COUNT_BITS'(pop);
      release_row <= pop;
    end
  end

  // The row slot is freed one cycle after its last lane issues, because A1 still reads its payload.
  assign occupancy_high = (count + COUNT_BITS'(push) - COUNT_BITS'(release_row)) > COUNT_BITS'(amc_pkg::HOLD_ROWS);

  // PAYLOAD READ
  always_comb begin
    payload = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (payload_select[ROWS*lane + row]) begin
          payload[256*lane +: 256] = payload[256*lane +: 256] | row_payload[row][256*lane +: 256];
        end
      end
    end
  end

  // ORDER CHECKS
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
      assert (!push || count < COUNT_BITS'(ROWS) || release_row)
        else $error("input row buffer overflow");
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue[lane]) begin
          assert (head_pending[lane])
            else $error("lane %0d issued without a pending message in the head row", lane);
          for (int lower = 0; lower < lane; lower++) begin
            assert (!head_pending[lower] || issue[lower])
              else $error("lane %0d issued ahead of lane %0d", lane, lower);
          end
        end
      end
    end
  end

endmodule
