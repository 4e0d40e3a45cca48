// Hardened slice: appends messages for 1,024 destinations into chunks and evicts sealed chunks as flits.
module amc_slice #(
  parameter int LANES = amc_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,

  // append
  input  logic [LANES-1:0] append_valid,
  input  logic [10*LANES-1:0] append_destination,
  input  logic [256*LANES-1:0] append_payload,
  input  logic append_flush,
  output logic append_hold,

  // seal notice
  output logic seal_valid,
  output logic [9:0] seal_destination,
  output logic [2:0] seal_length,

  // flits
  output logic flit_valid,
  output logic flit_first,
  output logic flit_last,
  output logic [511:0] flit_data,
  output logic flit_poison,
  input  logic credit_return,

  // configuration
  input  logic [11:0] config_timeout,
  input  logic [8:0] config_pressure,
  input  logic [3:0] config_inject,

  // scan
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int ROWS = amc_pkg::INPUT_ROWS;
  localparam int BANK_DEPTH = 3 * LANES + 2;
  localparam int BANK_COUNT_BITS = $clog2(BANK_DEPTH + 1);
  localparam int DESCRIPTOR_DEPTH = 3 * LANES + 6;
  localparam int DESCRIPTOR_COUNT_BITS = $clog2(DESCRIPTOR_DEPTH + 1);

  // RESET
  logic reset_n;

  amc_reset_pipeline #(
    .STAGES(1)
  ) u_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(reset_n)
  );

  // INPUT PORT REGISTERS
  logic [LANES-1:0] input_valid;
  logic [10*LANES-1:0] input_destination;
  logic [256*LANES-1:0] input_payload;
  logic input_flush;
  logic input_credit;
  logic [11:0] input_timeout;
  logic [8:0] input_pressure;
  logic [3:0] input_inject;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= '0;
      input_flush <= 1'b0;
      input_credit <= 1'b0;
    end else begin
      input_valid <= append_valid;
      input_flush <= append_flush;
      input_credit <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    input_destination <= append_destination;
    input_timeout <= config_timeout;
    input_pressure <= config_pressure;
    input_inject <= config_inject;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_input_lane
    logic payload_clock;
    logic [255:0] stored_payload;

    amc_clock_gate u_payload_gate (
      .clk(clk),
      .enable(append_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      stored_payload <= append_payload[256*lane +: 256];
    end

    assign input_payload[256*lane +: 256] = stored_payload;
  end

  // INITIALISATION
  // Clears 128 state words per macro and links the free lists, then opens the input.
  logic init_active;
  logic [6:0] init_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_index <= '0;
    end else if (init_active) begin
      init_index <= init_index + 1'b1;
      if (init_index == 7'd127) begin
        init_active <= 1'b0;
      end
    end
  end

  // INPUT ROW BUFFER
  logic [LANES-1:0] head_pending;
  logic [10*LANES-1:0] head_destination;
  logic [ROWS-1:0] head_select;
  logic [LANES-1:0] issue;
  logic flush_issued;
  logic [ROWS*LANES-1:0] payload_select;
  logic [256*LANES-1:0] payload;
  logic occupancy_high;

  amc_input_fifo #(
    .LANES(LANES)
  ) u_input_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push_valid(input_valid),
    .push_destination(input_destination),
    .push_payload(input_payload),
    .push_flush(input_flush),
    .head_pending(head_pending),
    .head_destination(head_destination),
    .head_select(head_select),
    .issue(issue),
    .flush_issued(flush_issued),
    .payload_select(payload_select),
    .payload(payload),
    .occupancy_high(occupancy_high)
  );

  // APPEND UNIT
  logic [7:0] prefetch_count;
  logic [LANES-1:0] open_valid;
  logic [2*LANES-1:0] open_list;
  logic [8*LANES-1:0] open_chunk;
  logic [DESCRIPTOR_COUNT_BITS-1:0] descriptor_occupancy_next;
  logic [8:0] free_count;
  logic [LANES-1:0] seal_event;
  logic [8*LANES-1:0] seal_chunk;
  logic [10*LANES-1:0] seal_event_destination;
  logic [3*LANES-1:0] seal_count;
  logic [4*BANK_COUNT_BITS-1:0] bank_occupancy_next;
  logic [4*LANES-1:0] write_select;
  logic [8*LANES-1:0] write_row;
  logic [288*LANES-1:0] write_data;

  amc_append_unit #(
    .LANES(LANES),
    .BANK_DEPTH(BANK_DEPTH),
    .DESCRIPTOR_DEPTH(DESCRIPTOR_DEPTH)
  ) u_append (
    .clk(clk),
    .rst_n(reset_n),
    .init_active(init_active),
    .init_index(init_index),
    .scan_en(scan_en),
    .head_pending(head_pending),
    .head_destination(head_destination),
    .head_select(head_select),
    .issue(issue),
    .flush_issued(flush_issued),
    .payload_select(payload_select),
    .payload(payload),
    .config_timeout(input_timeout),
    .config_pressure(input_pressure),
    .config_inject(input_inject),
    .prefetch_count(prefetch_count),
    .open_valid(open_valid),
    .open_list(open_list),
    .open_chunk(open_chunk),
    .descriptor_occupancy_next(descriptor_occupancy_next),
    .free_count(free_count),
    .seal_valid(seal_event),
    .seal_chunk(seal_chunk),
    .seal_destination(seal_event_destination),
    .seal_count(seal_count),
    .bank_occupancy_next(bank_occupancy_next),
    .write_select(write_select),
    .write_row(write_row),
    .write_data(write_data)
  );

  // POOL ALLOCATOR
  logic sealed_ready;
  logic [7:0] sealed_chunk;
  logic [9:0] sealed_destination;
  logic [2:0] sealed_count;
  logic sealed_take;
  logic free_ready;
  logic free_valid;
  logic [7:0] free_chunk;

  amc_pool_allocator #(
    .LANES(LANES),
    .DESCRIPTOR_DEPTH(DESCRIPTOR_DEPTH)
  ) u_allocator (
    .clk(clk),
    .rst_n(reset_n),
    .init_active(init_active),
    .init_index(init_index[5:0]),
    .prefetch_count(prefetch_count),
    .open_valid(open_valid),
    .open_list(open_list),
    .open_chunk(open_chunk),
    .descriptor_occupancy_next(descriptor_occupancy_next),
    .free_count(free_count),
    .seal_valid(seal_event),
    .seal_chunk(seal_chunk),
    .seal_destination(seal_event_destination),
    .seal_count(seal_count),
    .sealed_ready(sealed_ready),
    .sealed_chunk(sealed_chunk),
    .sealed_destination(sealed_destination),
    .sealed_count(sealed_count),
    .sealed_take(sealed_take),
    .free_ready(free_ready),
    .free_valid(free_valid),
    .free_chunk(free_chunk)
  );

  // DATA BANKS
  logic [3:0] bank_read;
  logic [7:0] bank_row;
  logic [3:0] bank_ready;
  logic [3:0] bank_taken;
  logic [4*288-1:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [BANK_COUNT_BITS-1:0] occupancy_next;

    amc_data_bank #(
      .LANES(LANES),
      .WRITES(BANK_DEPTH)
    ) u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .write_valid(write_select[LANES*bank +: LANES]),
      .write_row(write_row),
      .write_data(write_data),
      .write_occupancy_next(occupancy_next),
      .read_valid(bank_read[bank]),
      .read_row(bank_row),
      .read_ready(bank_ready[bank]),
      .read_taken(bank_taken[bank]),
      .read_data(bank_data[288*bank +: 288])
    );

    assign bank_occupancy_next[BANK_COUNT_BITS*bank +: BANK_COUNT_BITS] = occupancy_next;
  end

  // EVICTION READER
  logic notice_valid;
  logic [9:0] notice_destination;
  logic [2:0] notice_length;
  logic reader_flit_valid;
  logic reader_flit_first;
  logic reader_flit_last;
  logic reader_flit_poison;
  logic [511:0] reader_flit_data;

  amc_eviction_reader u_reader (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .sealed_ready(sealed_ready),
    .sealed_chunk(sealed_chunk),
    .sealed_destination(sealed_destination),
    .sealed_count(sealed_count),
    .sealed_take(sealed_take),
    .free_ready(free_ready),
    .free_valid(free_valid),
    .free_chunk(free_chunk),
    .bank_read(bank_read),
    .bank_row(bank_row),
    .bank_ready(bank_ready),
    .bank_taken(bank_taken),
    .bank_data(bank_data),
    .credit_return(input_credit),
    .notice_valid(notice_valid),
    .notice_destination(notice_destination),
    .notice_length(notice_length),
    .flit_valid(reader_flit_valid),
    .flit_first(reader_flit_first),
    .flit_last(reader_flit_last),
    .flit_poison(reader_flit_poison),
    .flit_data(reader_flit_data)
  );

  // OUTPUT PORT REGISTERS
  logic flit_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_hold <= 1'b1;
      seal_valid <= 1'b0;
      seal_destination <= '0;
      seal_length <= '0;
      flit_valid <= 1'b0;
      flit_first <= 1'b0;
      flit_last <= 1'b0;
      flit_poison <= 1'b0;
    end else begin
      append_hold <= init_active || occupancy_high;
      seal_valid <= notice_valid;
      flit_valid <= reader_flit_valid;
      if (notice_valid) begin
        seal_destination <= notice_destination;
        seal_length <= notice_length;
      end
      if (reader_flit_valid) begin
        flit_first <= reader_flit_first;
        flit_last <= reader_flit_last;
        flit_poison <= reader_flit_poison;
      end
    end
  end

  amc_clock_gate u_flit_gate (
    .clk(clk),
    .enable(reader_flit_valid),
    .test_enable(scan_en),
    .gated_clk(flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    flit_data <= reader_flit_data;
  end

  // SCAN
  // Chains are stitched after synthesis, so the scan outputs are tied off here.
  assign scan_out = '0;

endmodule
