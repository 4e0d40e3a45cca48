// Egress output register, skid register and staging buffer of one egress port.
module amc_egress_port
  import amc_pkg::*;
#(
  parameter int SEQUENCE_BITS = 7
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // FLITS FROM THE ENGINE
  input  logic flit_pending,                                 // a second flit arrives this cycle
  input  logic flit_valid,
  input  logic flit_first,
  input  logic [FLIT_BITS-1:0] flit_data,
  input  logic [HEADER_BITS-1:0] flit_header,

  // PORT STATE
  output logic port_open,
  output logic port_fill,
  output logic [SEQUENCE_BITS-1:0] port_entered,
  output logic [SEQUENCE_BITS-1:0] port_exited,
  output logic port_exit,

  // EGRESS
  output logic egress_valid,
  output logic [FLIT_BITS-1:0] egress_data,
  output logic [HEADER_BITS-1:0] egress_header,
  input  logic egress_ready
);

  localparam int STAGING_FLITS = 64;
  localparam int STAGING_POINTER_BITS = $clog2(STAGING_FLITS);
  localparam int STAGING_COUNT_BITS = STAGING_POINTER_BITS + 1;
  localparam int HALF_BITS = FLIT_BITS / 2;

  // Headers of staged packets are kept in flops, one per packet of two flits, so
  // that two-flit packets can fill the whole staging buffer.
  localparam int STAGED_HEADERS = STAGING_FLITS / 2;
  localparam int HEADER_POINTER_BITS = $clog2(STAGED_HEADERS);
  localparam int HEADER_COUNT_BITS = HEADER_POINTER_BITS + 1;
  localparam int KEPT_BITS = ADDRESS_BITS + DEST_BITS + 4;   // address, destination, count, error
  localparam int COUNT_BIT = ADDRESS_BITS + DEST_BITS;
  localparam int START_BIT = ADDRESS_BITS + DEST_BITS + 3;

  // OUTPUT AND SKID REGISTERS
  logic out_valid_q;
  logic [FLIT_BITS-1:0] out_data_q;
  logic [HEADER_BITS-1:0] out_header_q;
  logic out_clock;
  logic skid_valid_q;
  logic [FLIT_BITS-1:0] skid_data_q;
  logic [HEADER_BITS-1:0] skid_header_q;
  logic skid_clock;

  // STAGING
  logic [STAGING_COUNT_BITS-1:0] staging_count_q;
  logic [STAGING_POINTER_BITS-1:0] write_pointer_q;
  logic [STAGING_POINTER_BITS-1:0] read_pointer_q;
  logic [STAGING_FLITS-1:0] first_q;
  logic staged_valid_q;                                      // read data waits at the macro outputs
  logic staged_first_q;
  logic [FLIT_BITS-1:0] staged_data;

  logic [STAGED_HEADERS-1:0][KEPT_BITS-1:0] header_entry;
  logic [HEADER_POINTER_BITS-1:0] header_write_pointer_q;
  logic [HEADER_POINTER_BITS-1:0] header_read_pointer_q;
  logic [HEADER_COUNT_BITS-1:0] header_count_q;
  logic [KEPT_BITS-1:0] flit_kept;
  logic [HEADER_BITS-1:0] staged_header;

  // PORT STATE
  logic open_q;
  logic fill_q;
  logic draining_q;
  logic [SEQUENCE_BITS-1:0] entered_q;
  logic [SEQUENCE_BITS-1:0] exited_q;

  logic out_free;
  logic staging_idle;
  logic direct_out;
  logic direct_skid;
  logic skid_pair;
  logic staged_pair;
  logic skid_ready;
  logic out_from_skid;
  logic out_from_staged;
  logic out_from_flit;
  logic skid_free;
  logic skid_from_staged;
  logic skid_from_flit;
  logic staged_taken;
  logic write_slot;
  logic header_slot;
  logic stage_write;
  logic stage_read;
  logic out_load;
  logic skid_load;
  logic out_valid_next;
  logic skid_valid_next;
  logic staged_valid_next;
  logic header_push;
  logic header_pop;
  logic [STAGING_COUNT_BITS-1:0] staging_count_kept;
  logic [STAGING_COUNT_BITS-1:0] staging_count_grown;
  logic [STAGING_COUNT_BITS-1:0] staging_count_next;
  logic [HEADER_COUNT_BITS-1:0] header_count_kept;
  logic [HEADER_COUNT_BITS-1:0] header_count_next;
  logic staging_room_next;
  logic header_room_next;
  logic staging_busy_next;
  logic draining_next;

  // FLOW
  // Flits stay in order through the output register, the skid register, the staging
  // read data and the staging macros. A flit passes the macros while they are empty.
  assign out_free = !out_valid_q || egress_ready;
  assign staging_idle = staging_count_q == '0;

  // The first flit of a two-flit packet enters the output register only when its
  // second flit is in the skid register, in the read data or arriving, so the two
  // leave back to back. A first flit in the read data always has its second flit
  // in the macros and moves to the skid register first.
  assign skid_pair = skid_header_q[START_BIT] && skid_header_q[COUNT_BIT +: 3] > 3'd2;
  assign staged_pair = staged_first_q && staged_header[COUNT_BIT +: 3] > 3'd2;
  assign skid_ready = !skid_pair || staged_valid_q || staging_idle;

  assign out_from_skid = out_free && skid_valid_q && skid_ready;
  assign out_from_staged = out_free && !skid_valid_q && staged_valid_q && !staged_pair;
  assign skid_free = !skid_valid_q || out_from_skid;
  assign skid_from_staged = skid_free && staged_valid_q && !out_from_staged;
  assign staged_taken = out_from_staged || skid_from_staged;

  // The engine's flit arrives late in the cycle, so its place is settled first and
  // the flit only qualifies it.
  assign direct_out = out_free && !skid_valid_q && !staged_valid_q && staging_idle;
  assign direct_skid = skid_free && staging_idle && !direct_out && (!staged_valid_q || out_from_staged);
  assign out_from_flit = flit_valid && direct_out;
  assign skid_from_flit = flit_valid && direct_skid;
  assign stage_write = flit_valid && !direct_out && !direct_skid;

  // The macros are written in every cycle in which a flit may have to be staged, as
  // decided from registered state, because the engine's flit arrives late. The write
  // pointer moves only with a staged flit, so a write without one lands in a free
  // row. An open port never stages, because its skid register is empty. The staging
  // has one port, so the read waits for a cycle without a write.
  assign write_slot = !open_q && (fill_q || flit_pending);
  assign header_slot = write_slot && header_count_q != HEADER_COUNT_BITS'(STAGED_HEADERS);
  assign stage_read = !staging_idle && !write_slot && (!staged_valid_q || staged_taken);
  assign out_load = out_from_skid || out_from_staged || out_from_flit;
  assign skid_load = skid_from_staged || skid_from_flit;
  assign out_valid_next = out_load || (out_valid_q && !egress_ready);
  assign skid_valid_next = skid_load || (skid_valid_q && !out_from_skid);
  assign staged_valid_next = stage_read || (staged_valid_q && !staged_taken);
  assign header_push = stage_write && flit_first;
  assign header_pop = staged_taken && staged_first_q;

  // COUNTS
  // Both outcomes of the late staging write are prepared, so the write only selects.
  assign staging_count_kept = staging_count_q - STAGING_COUNT_BITS'(stage_read);
  assign staging_count_grown = staging_count_kept + 1'b1;
  assign staging_count_next = stage_write ? staging_count_grown : staging_count_kept;
  assign staging_room_next = stage_write ? staging_count_grown <= STAGING_COUNT_BITS'(STAGING_FLITS - 2)
                                         : staging_count_kept <= STAGING_COUNT_BITS'(STAGING_FLITS - 2);

  assign header_count_kept = header_count_q - HEADER_COUNT_BITS'(header_pop);
  assign header_count_next = header_push ? header_count_kept + 1'b1 : header_count_kept;
  assign header_room_next = header_push ? header_count_kept < HEADER_COUNT_BITS'(STAGED_HEADERS - 1)
                                        : header_count_kept < HEADER_COUNT_BITS'(STAGED_HEADERS);

  assign staging_busy_next = stage_write || staging_count_kept != '0 || staged_valid_next || skid_valid_next;

  // Once ready is seen with flits staged, the port drains and takes no new packet
  // until the staging is empty.
  assign draining_next = staging_busy_next && (draining_q || egress_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      staging_count_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      staged_valid_q <= 1'b0;
      header_write_pointer_q <= '0;
      header_read_pointer_q <= '0;
      header_count_q <= '0;
      open_q <= 1'b1;
      fill_q <= 1'b1;
      draining_q <= 1'b0;
      entered_q <= '0;
      exited_q <= '0;
    end else begin
      out_valid_q <= out_valid_next;
      skid_valid_q <= skid_valid_next;
      staging_count_q <= staging_count_next;
      staged_valid_q <= staged_valid_next;
      header_count_q <= header_count_next;
      draining_q <= draining_next;
      open_q <= !staging_busy_next && !(out_valid_next && !egress_ready);
      fill_q <= !draining_next && staging_room_next && header_room_next;
      if (stage_write) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (stage_read) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (header_push) begin
        header_write_pointer_q <= header_write_pointer_q + 1'b1;
      end
      if (header_pop) begin
        header_read_pointer_q <= header_read_pointer_q + 1'b1;
      end
      if (flit_valid) begin
        entered_q <= entered_q + 1'b1;
      end
      if (out_valid_q && egress_ready) begin
        exited_q <= exited_q + 1'b1;
      end
    end
  end

  // STAGING MACROS
  amc_ram_64x256 u_staging_low (
    .clk(clk),
    .chip_enable(write_slot || stage_read),
    .write_enable(write_slot),
    .address(write_slot ? write_pointer_q : read_pointer_q),
    .write_data(flit_data[HALF_BITS-1:0]),
    .read_data(staged_data[HALF_BITS-1:0])
  );

  amc_ram_64x256 u_staging_high (
    .clk(clk),
    .chip_enable(write_slot || stage_read),
    .write_enable(write_slot),
    .address(write_slot ? write_pointer_q : read_pointer_q),
    .write_data(flit_data[FLIT_BITS-1:HALF_BITS]),
    .read_data(staged_data[FLIT_BITS-1:HALF_BITS])
  );

  // STAGED FLIT MARKERS AND HEADERS
  assign flit_kept = {flit_header[START_BIT+1], flit_header[START_BIT-1:0]};

  // Markers and headers are written in the same slots as the macros.
  always_ff @(posedge clk) begin
    if (write_slot) begin
      first_q[write_pointer_q] <= flit_first;
    end
    if (stage_read) begin
      staged_first_q <= first_q[read_pointer_q];
    end
  end

  for (genvar entry = 0; entry < STAGED_HEADERS; entry++) begin : g_header
    logic header_clock;
    logic [KEPT_BITS-1:0] header_q;

    amc_clock_gate u_header_gate (
      .clk(clk),
      .enable(header_slot && header_write_pointer_q == HEADER_POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(header_clock)
    );

    always_ff @(posedge header_clock) begin
      header_q <= flit_kept;
    end

    assign header_entry[entry] = header_q;
  end

  always_comb begin
    staged_header = '0;
    if (staged_first_q) begin
      staged_header[START_BIT-1:0] = header_entry[header_read_pointer_q][START_BIT-1:0];
      staged_header[START_BIT] = 1'b1;
      staged_header[START_BIT+1] = header_entry[header_read_pointer_q][KEPT_BITS-1];
    end
  end

  // SKID REGISTER
  amc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data_q <= skid_from_staged ? staged_data : flit_data;
    skid_header_q <= skid_from_staged ? staged_header : flit_header;
  end

  // OUTPUT REGISTER
  amc_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (out_from_skid) begin
      out_data_q <= skid_data_q;
      out_header_q <= skid_header_q;
    end else if (out_from_staged) begin
      out_data_q <= staged_data;
      out_header_q <= staged_header;
    end else begin
      out_data_q <= flit_data;
      out_header_q <= flit_header;
    end
  end

  // OUTPUTS
  assign egress_valid = out_valid_q;
  assign egress_data = out_data_q;
  assign egress_header = out_header_q;
  assign port_open = open_q;
  assign port_fill = fill_q;
  assign port_entered = entered_q;
  assign port_exited = exited_q;
  assign port_exit = out_valid_q && egress_ready;

endmodule
