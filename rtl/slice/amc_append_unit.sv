// Append unit: A0 issues from the head row, A1 forms the destination state, A2 writes it.
module amc_append_unit #(
  parameter int LANES = amc_pkg::LANES,
  parameter int BANK_DEPTH = 3 * LANES + 2,
  parameter int DESCRIPTOR_DEPTH = 3 * LANES + 6,
  parameter int ROWS = amc_pkg::INPUT_ROWS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_active,
  input  logic [6:0] init_index,
  input  logic scan_en,

  // head row
  input  logic [LANES-1:0] head_pending,
  input  logic [10*LANES-1:0] head_destination,
  input  logic [ROWS-1:0] head_select,
  output logic [LANES-1:0] issue,
  input  logic flush_issued,
  output logic [ROWS*LANES-1:0] payload_select,
  input  logic [256*LANES-1:0] payload,

  // configuration
  input  logic [11:0] config_timeout,
  input  logic [8:0] config_pressure,
  input  logic [3:0] config_inject,

  // pool allocator
  input  logic [7:0] prefetch_count,
  output logic [LANES-1:0] open_valid,
  output logic [2*LANES-1:0] open_list,
  input  logic [8*LANES-1:0] open_chunk,
  input  logic [$clog2(DESCRIPTOR_DEPTH+1)-1:0] descriptor_occupancy_next,
  input  logic [8:0] free_count,
  output logic [LANES-1:0] seal_valid,
  output logic [8*LANES-1:0] seal_chunk,
  output logic [10*LANES-1:0] seal_destination,
  output logic [3*LANES-1:0] seal_count,

  // data banks
  input  logic [4*$clog2(BANK_DEPTH+1)-1:0] bank_occupancy_next,
  output logic [4*LANES-1:0] write_select,    // lane i writes bank b at [LANES*b + i]
  output logic [8*LANES-1:0] write_row,
  output logic [288*LANES-1:0] write_data
);

  localparam int BANK_COUNT_BITS = $clog2(BANK_DEPTH+1);
  localparam int HISTORY = 5;                 // forwarding stages A2 to A6

  // DESTINATION STATE
  // Bit 0 open, bits 8:1 chunk, bits 10:9 messages in the chunk (1 to 3),
  // bits 22:11 open time in ticks, bits 31:23 spare and zero.
  function automatic logic [31:0] state_word(input logic [7:0] chunk, input logic [1:0] fill, input logic [11:0] open_time);
    return {9'd0, open_time, fill, chunk, 1'b1};
  endfunction

  // SWEEP
  logic [3:0] port_free;
  logic [3:0] sweep_read;
  logic [4*7-1:0] sweep_word;
  logic [4*2-1:0] sweep_valid;
  logic [4*2*12-1:0] sweep_time;
  logic [4*2-1:0] request_valid;
  logic [4*7-1:0] request_word;
  logic [3:0] request_flush;
  logic [4*2-1:0] request_taken;
  logic [11:0] tick;
  logic pressure_low;
  logic stall;

  // STATE MACROS
  logic [3:0] read_enable;
  logic [6:0] read_address [4];
  logic [63:0] read_data [4];
  logic [3:0] write_enable;
  logic [6:0] write_address [4];
  logic [63:0] write_word [4];
  logic [63:0] write_mask [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_state
    amc_regfile_128x64 u_state (
      .clk(clk),
      .read_enable(read_enable[macro]),
      .read_address(read_address[macro]),
      .read_data(read_data[macro]),
      .write_enable(write_enable[macro] || init_active),
      .write_address(init_active ? init_index : write_address[macro]),
      .write_data(init_active ? 64'd0 : write_word[macro]),
      .write_mask(init_active ? {64{1'b1}} : write_mask[macro])
    );

    assign sweep_valid[2*macro +: 2] = {read_data[macro][32], read_data[macro][0]};
    assign sweep_time[24*macro +: 24] = {read_data[macro][43 +: 12], read_data[macro][11 +: 12]};
  end

  // PIPELINE REGISTERS
  logic [LANES-1:0] a1_valid;
  logic [LANES-1:0] a1_read;                  // the state macro was read in A0
  logic [9:0] a1_destination [LANES];
  logic [1:0] a1_list [LANES];
  logic [ROWS-1:0] a1_row [LANES];            // one-hot row of the payload
  logic [LANES-1:0] a1_match_lower [LANES];
  logic [LANES-1:0] a1_match_history [LANES][HISTORY];
  logic [HISTORY-1:0] a1_match_seal [LANES];  // seal slot results of the history stages
  logic [LANES-1:0] a1_seal_same;             // the seal in A1 has the lane's destination

  logic [LANES-1:0] a2_valid;
  logic [LANES-1:0] a2_write;
  logic [LANES-1:0] a2_seal;
  logic [9:0] a2_destination [LANES];
  logic [31:0] a2_state [LANES];
  logic [7:0] a2_chunk [LANES];
  logic [1:0] a2_slot [LANES];
  logic [3:0] a2_bank_select [LANES];
  logic [2:0] a2_count [LANES];
  logic [287:0] a2_codeword [LANES];

  // Results kept after the write, index 0 is A2.
  logic [LANES-1:0] history_valid [HISTORY];
  logic [9:0] history_destination [HISTORY][LANES];
  logic [31:0] history_state [HISTORY][LANES];

  logic [LANES-1:0] kept_valid [HISTORY-1];
  logic [9:0] kept_destination [HISTORY-1][LANES];
  logic [31:0] kept_state [HISTORY-1][LANES];

  // SEAL SLOT
  // Sweep seals have a slot of their own beside the lanes, with its own results kept for forwarding.
  logic m1_valid;
  logic m1_flush;
  logic [9:0] m1_destination;
  logic [LANES-1:0] m1_match_history [HISTORY];
  logic [HISTORY-1:0] m1_match_seal;

  logic m2_valid;
  logic m2_seal;
  logic [9:0] m2_destination;
  logic [31:0] m2_state;
  logic [7:0] m2_chunk;
  logic [2:0] m2_count;

  logic seal_history_valid [HISTORY];
  logic [9:0] seal_history_destination [HISTORY];
  logic [31:0] seal_history_state [HISTORY];

  logic seal_kept_valid [HISTORY-1];
  logic [9:0] seal_kept_destination [HISTORY-1];
  logic [31:0] seal_kept_state [HISTORY-1];

  always_comb begin
    seal_history_valid[0] = m2_valid;
    seal_history_destination[0] = m2_destination;
    seal_history_state[0] = m2_state;
    for (int stage = 1; stage < HISTORY; stage++) begin
      seal_history_valid[stage] = seal_kept_valid[stage-1];
      seal_history_destination[stage] = seal_kept_destination[stage-1];
      seal_history_state[stage] = seal_kept_state[stage-1];
    end
  end

  always_comb begin
    history_valid[0] = a2_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      history_destination[0][lane] = a2_destination[lane];
      history_state[0][lane] = a2_state[lane];
    end
    for (int stage = 1; stage < HISTORY; stage++) begin
      history_valid[stage] = kept_valid[stage-1];
      history_destination[stage] = kept_destination[stage-1];
      history_state[stage] = kept_state[stage-1];
    end
  end

  // A0 CANDIDATES
  logic [9:0] lane_destination [LANES];
  logic [1:0] lane_macro [LANES];
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] lane_same [LANES];        // lower lane with the same destination
  logic [LANES-1:0] lane_history [LANES][HISTORY];
  logic [HISTORY-1:0] lane_seal_history [LANES];
  logic [LANES-1:0] recent;                   // state comes from forwarding, no read
  logic [LANES-1:0] lane_reads;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_destination[lane] = head_destination[10*lane +: 10];
      lane_macro[lane] = lane_destination[lane][1:0];
      candidate[lane] = head_pending[lane] && !stall && !init_active;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        lane_same[lane][other] = other < lane && lane_destination[other] == lane_destination[lane];
        lane_history[lane][0][other] = a1_valid[other] && a1_destination[other] == lane_destination[lane];
        for (int stage = 1; stage < HISTORY; stage++) begin
          lane_history[lane][stage][other] = history_valid[stage-1][other]
                                          && history_destination[stage-1][other] == lane_destination[lane];
        end
      end
      lane_seal_history[lane][0] = m1_valid && m1_destination == lane_destination[lane];
      for (int stage = 1; stage < HISTORY; stage++) begin
        lane_seal_history[lane][stage] = seal_history_valid[stage-1]
                                      && seal_history_destination[stage-1] == lane_destination[lane];
      end
      recent[lane] = |(lane_same[lane] & candidate) || lane_seal_history[lane] != '0;
      for (int stage = 0; stage < HISTORY; stage++) begin
        recent[lane] = recent[lane] || lane_history[lane][stage] != '0;
      end
      lane_reads[lane] = candidate[lane] && !recent[lane];
    end
  end

  // A0 RESOURCES
  // Each operation reserves a descriptor-queue entry, and each message a write entry in
  // every bank and a prefetched chunk. The queue levels with A2 counted in are registered
  // a cycle ahead to keep A0 short, and every A2 operation counts as a seal.
  localparam int LEVEL_BITS = $clog2(BANK_DEPTH + DESCRIPTOR_DEPTH + 2 * LANES + 3);

  logic [3:0] list_available;
  logic [LEVEL_BITS-1:0] bank_level;
  logic [LEVEL_BITS-1:0] descriptor_level;
  logic [LEVEL_BITS-1:0] a1_messages;
  logic [LEVEL_BITS-1:0] a1_operations;
  logic [LEVEL_BITS-1:0] bank_peak_next;
  logic [1:0] list_turn;

  always_comb begin
    for (int list = 0; list < 4; list++) begin
      logic reserved;
      reserved = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (a1_valid[lane] && a1_list[lane] == 2'(list)) begin
          reserved = 1'b1;
        end
      end
      list_available[list] = prefetch_count[2*list +: 2] > {1'b0, reserved};
    end

    a1_messages = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      a1_messages = a1_messages + LEVEL_BITS'(a1_valid[lane]);
    end
    a1_operations = a1_messages + LEVEL_BITS'(m1_valid);

    bank_peak_next = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (LEVEL_BITS'(bank_occupancy_next[BANK_COUNT_BITS*bank +: BANK_COUNT_BITS]) > bank_peak_next) begin
        bank_peak_next = LEVEL_BITS'(bank_occupancy_next[BANK_COUNT_BITS*bank +: BANK_COUNT_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_level <= '0;
      descriptor_level <= '0;
    end else begin
      bank_level <= bank_peak_next + a1_messages;
      descriptor_level <= LEVEL_BITS'(descriptor_occupancy_next) + a1_operations;
    end
  end

  // A0 ISSUE
  logic [LANES-1:0] lane_issue;
  logic [1:0] lane_list [LANES];
  logic [2:0] issued_count;

  always_comb begin
    logic blocked;
    logic [3:0] lists_taken;
    blocked = 1'b0;
    lists_taken = '0;
    issued_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic conflict;
      logic list_found;
      lane_issue[lane] = 1'b0;
      lane_list[lane] = '0;
      conflict = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        if (lane_issue[lower] && lane_macro[lower] == lane_macro[lane] && lane_destination[lower] != lane_destination[lane]) begin
          conflict = 1'b1;
        end
      end
      list_found = 1'b0;
      for (int step = 0; step < 4; step++) begin
        logic [1:0] list;
        list = list_turn + 2'(step);
        if (!list_found && list_available[list] && !lists_taken[list]) begin
          list_found = 1'b1;
          lane_list[lane] = list;
        end
      end
      if (head_pending[lane]) begin
        if (!blocked
            && candidate[lane]
            && !conflict
            && list_found
            && int'(bank_level) + int'(a1_messages) + int'(issued_count) + 1 <= BANK_DEPTH
            && int'(descriptor_level) + int'(a1_operations) + int'(issued_count) + 1 <= DESCRIPTOR_DEPTH - 1) begin
          lane_issue[lane] = 1'b1;
          lists_taken[lane_list[lane]] = 1'b1;
          issued_count = issued_count + 1'b1;
        end else begin
          blocked = 1'b1;
        end
      end
    end
  end

  assign issue = lane_issue;

  // A0 SEAL DISPATCH
  // A sweep seal reads its state macro when no lane does. Its state write may meet a lane's write to
  // another destination of that macro, which then waits a cycle in the macro's deferred write, so a
  // macro takes a new seal only when neither a seal nor a deferred write is in flight on it. A lane
  // on the seal's own destination sees the seal before its append. Each group of lanes on one
  // destination seals at most one chunk, so with fewer groups than lanes a seal output is left free
  // for the seal in A2.
  logic [3:0] macro_read;
  logic [3:0] macro_pending;
  logic [1:0] maintenance_turn;
  logic maintenance_selected;
  logic [1:0] maintenance_macro;
  logic maintenance_half;
  logic [9:0] maintenance_destination;
  logic maintenance_issue;
  logic [LANES-1:0] maintenance_same;
  logic [3:0] deferred_valid;

  always_comb begin
    int groups;
    macro_read = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_reads[lane]) begin
        macro_read[lane_macro[lane]] = 1'b1;
      end
    end
    for (int macro = 0; macro < 4; macro++) begin
      macro_pending[macro] = deferred_valid[macro]
                          || (m1_valid && m1_destination[1:0] == 2'(macro))
                          || (m2_valid && m2_destination[1:0] == 2'(macro));
    end

    maintenance_selected = 1'b0;
    maintenance_macro = '0;
    for (int step = 0; step < 4; step++) begin
      logic [1:0] macro;
      macro = maintenance_turn + 2'(step);
      if (!maintenance_selected && request_valid[2*macro +: 2] != '0 && !macro_read[macro] && !macro_pending[macro]) begin
        maintenance_selected = 1'b1;
        maintenance_macro = macro;
      end
    end
    maintenance_half = !request_valid[2*maintenance_macro];
    maintenance_destination = {maintenance_half, request_word[7*maintenance_macro +: 7], maintenance_macro};

    groups = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_issue[lane] && (lane_same[lane] & lane_issue) == '0) begin
        groups = groups + 1;
      end
      maintenance_same[lane] = lane_issue[lane] && lane_destination[lane] == maintenance_destination;
    end

    maintenance_issue = maintenance_selected
                     && !init_active
                     && groups < LANES
                     && int'(descriptor_level) + int'(a1_operations) + int'(issued_count) + 1 <= DESCRIPTOR_DEPTH - 1;

    request_taken = '0;
    request_taken[{maintenance_macro, maintenance_half}] = maintenance_issue;
  end

  // A0 READ PORTS
  // A macro with a pending seal is read at the seal's word whenever no lane reads it, whether or not the
  // seal is selected, which keeps the selection out of the address path. The sweep never reads such a
  // macro, because it waits for its seal.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      logic sealing;
      sealing = request_valid[2*macro +: 2] != '0;
      port_free[macro] = !macro_read[macro] && !init_active;
      read_enable[macro] = macro_read[macro] || sealing || sweep_read[macro];
      read_address[macro] = sealing ? request_word[7*macro +: 7] : sweep_word[7*macro +: 7];
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_reads[lane] && lane_macro[lane] == 2'(macro)) begin
          read_address[macro] = lane_destination[lane][8:2];
        end
      end
    end
  end

  // A0 TO A1
  logic [LANES-1:0] maintenance_history [HISTORY];
  logic [HISTORY-1:0] maintenance_seal_history;

  always_comb begin
    for (int other = 0; other < LANES; other++) begin
      maintenance_history[0][other] = a1_valid[other] && a1_destination[other] == maintenance_destination;
      for (int stage = 1; stage < HISTORY; stage++) begin
        maintenance_history[stage][other] = history_valid[stage-1][other]
                                         && history_destination[stage-1][other] == maintenance_destination;
      end
    end
    maintenance_seal_history[0] = m1_valid && m1_destination == maintenance_destination;
    for (int stage = 1; stage < HISTORY; stage++) begin
      maintenance_seal_history[stage] = seal_history_valid[stage-1]
                                     && seal_history_destination[stage-1] == maintenance_destination;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= '0;
      m1_valid <= 1'b0;
      list_turn <= '0;
      maintenance_turn <= '0;
    end else begin
      a1_valid <= lane_issue;
      m1_valid <= maintenance_issue;
      list_turn <= list_turn + 1'b1;
      if (maintenance_issue) begin
        maintenance_turn <= maintenance_macro + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      a1_read[lane] <= !recent[lane];
      a1_destination[lane] <= lane_destination[lane];
      a1_list[lane] <= lane_list[lane];
      a1_row[lane] <= head_select;
      a1_match_lower[lane] <= lane_issue[lane] ? lane_same[lane] & lane_issue : '0;
      a1_match_history[lane] <= lane_history[lane];
      a1_match_seal[lane] <= lane_seal_history[lane];
      a1_seal_same[lane] <= maintenance_issue && maintenance_same[lane];
    end
    m1_flush <= request_flush[maintenance_macro];
    m1_destination <= maintenance_destination;
    m1_match_history <= maintenance_history;
    m1_match_seal <= maintenance_seal_history;
  end

  // A1 FORWARDING AND NEW STATE
  // Lanes of one cycle on one destination start from the same forwarded word and count
  // the lower lanes ahead of them, so no lane waits for the state formed below it.
  logic [31:0] next_state [LANES];
  logic [LANES-1:0] a1_hit;
  logic [LANES-1:0] a1_write;
  logic [LANES-1:0] a1_seal;
  logic [7:0] a1_chunk [LANES];
  logic [1:0] a1_slot [LANES];
  logic [2:0] a1_count [LANES];
  logic [1:0] ahead [LANES];                  // lower lanes on the same destination

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ahead[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        ahead[lane] = ahead[lane] + 2'(a1_match_lower[lane][lower]);
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_a1
    logic [63:0] word;
    logic [31:0] state;
    logic [31:0] forwarded;                   // the same without the macro word
    logic open;
    logic sealed;                             // the seal slot closes the chunk first
    logic [7:0] chunk;
    logic [1:0] fill;
    logic [11:0] open_time;
    logic [11:0] age;
    logic [7:0] group_chunk [4];              // chunk opened by the lane at each place in the group
    logic [2:0] place;                        // slot counted from the current chunk's start
    logic [1:0] opener;

    assign word = read_data[a1_destination[lane][1:0]];

    // newest result first, and within a stage the lanes, higher lane first, ahead of the seal slot
    always_comb begin
      forwarded = '0;
      a1_hit[lane] = 1'b0;
      for (int stage = HISTORY - 1; stage >= 0; stage--) begin
        if (a1_match_seal[lane][stage]) begin
          forwarded = seal_history_state[stage];
          a1_hit[lane] = 1'b1;
        end
        for (int other = 0; other < LANES; other++) begin
          if (a1_match_history[lane][stage][other]) begin
            forwarded = history_state[stage][other];
            a1_hit[lane] = 1'b1;
          end
        end
      end
      state = a1_hit[lane] ? forwarded : a1_destination[lane][9] ? word[63:32] : word[31:0];
    end

    assign chunk = state[8:1];
    assign fill = state[10:9];
    assign open_time = state[22:11];
    assign age = tick - open_time;
    // A seal on the lane's destination is dispatched only while no lane reads that macro, so the lane's
    // state then comes from the history alone, and the seal's decision is taken from there.
    assign sealed = a1_seal_same[lane] && forwarded[0]
                 && (m1_flush || pressure_low || (config_timeout != '0 && tick - forwarded[22:11] > config_timeout));
    assign open = state[0] && !sealed;

    always_comb begin
      group_chunk = '{default: '0};
      group_chunk[ahead[lane]] = open_chunk[8*lane +: 8];
      for (int lower = 0; lower < lane; lower++) begin
        if (a1_match_lower[lane][lower]) begin
          group_chunk[ahead[lower]] = open_chunk[8*lower +: 8];
        end
      end
    end

    assign place = open ? 3'(fill) + 3'(ahead[lane]) : 3'(ahead[lane]);
    assign opener = open ? 2'd0 - fill : 2'd0;

    always_comb begin
      open_valid[lane] = 1'b0;
      a1_write[lane] = 1'b0;
      a1_seal[lane] = 1'b0;
      a1_chunk[lane] = chunk;
      a1_slot[lane] = '0;
      a1_count[lane] = {1'b0, fill};
      next_state[lane] = state;
      if (a1_valid[lane]) begin
        a1_write[lane] = 1'b1;
        if (open && place < 3'd4) begin
          a1_slot[lane] = place[1:0];
          if (place == 3'd3) begin
            a1_seal[lane] = 1'b1;
            a1_count[lane] = 3'd4;
            next_state[lane] = '0;
          end else begin
            next_state[lane] = state_word(chunk, place[1:0] + 2'd1, open_time);
          end
        end else begin
          // a new chunk, opened by this lane or by a lower lane of the group
          a1_slot[lane] = place[1:0];
          a1_chunk[lane] = group_chunk[opener];
          open_valid[lane] = place[1:0] == 2'd0;
          next_state[lane] = state_word(group_chunk[opener], place[1:0] + 2'd1, tick);
        end
      end
    end

    assign open_list[2*lane +: 2] = a1_list[lane];
  end

  // A1 SEAL SLOT
  // The age must exceed the timeout, so tick rounding never seals early.
  logic [63:0] m1_word;
  logic [31:0] m1_state;
  logic m1_seal;

  assign m1_word = read_data[m1_destination[1:0]];

  always_comb begin
    m1_state = m1_destination[9] ? m1_word[63:32] : m1_word[31:0];
    for (int stage = HISTORY - 1; stage >= 0; stage--) begin
      if (m1_match_seal[stage]) begin
        m1_state = seal_history_state[stage];
      end
      for (int other = 0; other < LANES; other++) begin
        if (m1_match_history[stage][other]) begin
          m1_state = history_state[stage][other];
        end
      end
    end
    m1_seal = m1_state[0] && (m1_flush || pressure_low || (config_timeout != '0 && tick - m1_state[22:11] > config_timeout));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2_seal <= m1_seal;
    m2_destination <= m1_destination;
    m2_state <= m1_seal ? '0 : m1_state;
    m2_chunk <= m1_state[8:1];
    m2_count <= {1'b0, m1_state[10:9]};
  end

  // A1 ENCODE
  logic [287:0] codeword [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_encode
    logic [255:0] lane_payload;

    assign lane_payload = payload[256*lane +: 256];
    assign payload_select[ROWS*lane +: ROWS] = a1_row[lane];

    for (genvar word = 0; word < 4; word++) begin : g_word
      amc_secded_encode u_encode (
        .data(lane_payload[64*word +: 64]),
        .codeword(codeword[lane][72*word +: 72])
      );
    end
  end

  // A1 TO A2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= '0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_a2
    logic codeword_clock;
    logic [287:0] stored_codeword;

    always_ff @(posedge clk) begin
      a2_write[lane] <= a1_write[lane];
      a2_seal[lane] <= a1_seal[lane];
      a2_destination[lane] <= a1_destination[lane];
      a2_state[lane] <= next_state[lane];
      a2_chunk[lane] <= a1_chunk[lane];
      a2_slot[lane] <= a1_slot[lane];
      for (int bank = 0; bank < 4; bank++) begin
        a2_bank_select[lane][bank] <= a1_valid[lane] && a1_slot[lane] + a1_chunk[lane][7:6] == 2'(bank);
      end
      a2_count[lane] <= a1_count[lane];
    end

    amc_clock_gate u_codeword_gate (
      .clk(clk),
      .enable(a1_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(codeword_clock)
    );

    always_ff @(posedge codeword_clock) begin
      stored_codeword <= codeword[lane];
    end

    assign a2_codeword[lane] = stored_codeword;
  end

  // A2 STATE WRITE
  // Lanes of one cycle on one macro carry one destination, so the highest lane holds the newest state.
  // A seal's write goes first, and a lane's write to another destination of the macro waits in the
  // deferred write for the next cycle. A deferred write goes ahead of a lane's write in turn, unless
  // the lane writes the same destination. So no write waits more than one cycle, and every state read
  // from a macro that is still short of its write is taken from the history instead.
  logic [3:0] deferred_next;
  logic [7:0] deferred_index [4];             // half and word
  logic [31:0] deferred_state [4];
  logic [3:0] seal_write;
  logic [3:0] lane_write;
  logic [7:0] lane_index [4];
  logic [31:0] lane_state [4];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      logic [7:0] index;
      logic [31:0] state;

      lane_write[macro] = 1'b0;
      lane_index[macro] = '0;
      lane_state[macro] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (a2_valid[lane] && a2_write[lane] && a2_destination[lane][1:0] == 2'(macro)) begin
          lane_write[macro] = 1'b1;
          lane_index[macro] = {a2_destination[lane][9], a2_destination[lane][8:2]};
          lane_state[macro] = a2_state[lane];
        end
      end
      seal_write[macro] = m2_valid && m2_seal && m2_destination[1:0] == 2'(macro)
                       && !(lane_write[macro] && lane_index[macro] == {m2_destination[9], m2_destination[8:2]});

      deferred_next[macro] = 1'b0;
      write_enable[macro] = 1'b1;
      index = lane_index[macro];
      state = lane_state[macro];
      if (seal_write[macro]) begin
        index = {m2_destination[9], m2_destination[8:2]};
        state = m2_state;
        deferred_next[macro] = lane_write[macro];
      end else if (deferred_valid[macro] && !(lane_write[macro] && lane_index[macro] == deferred_index[macro])) begin
        index = deferred_index[macro];
        state = deferred_state[macro];
        deferred_next[macro] = lane_write[macro];
      end else begin
        write_enable[macro] = lane_write[macro];
      end
      write_address[macro] = index[6:0];
      write_word[macro] = {state, state};
      write_mask[macro] = index[7] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid <= '0;
    end else begin
      deferred_valid <= init_active ? '0 : deferred_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (deferred_next[macro]) begin
        deferred_index[macro] <= lane_index[macro];
        deferred_state[macro] <= lane_state[macro];
      end
    end
  end

  // A2 BANK WRITES AND SEALS
  // The seal slot takes the seal output of the lowest lane that seals nothing.
  logic seal_placed;

  always_comb begin
    seal_placed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [287:0] data;
      data = a2_codeword[lane];
      if (config_inject[0] && a2_slot[lane] == config_inject[3:2]) begin
        data[0] = !data[0];
        data[1] = data[1] ^ config_inject[1];
      end
      for (int bank = 0; bank < 4; bank++) begin
        write_select[LANES*bank + lane] = a2_bank_select[lane][bank];
      end
      write_row[8*lane +: 8] = a2_chunk[lane];
      write_data[288*lane +: 288] = data;
      seal_valid[lane] = a2_valid[lane] && a2_seal[lane];
      seal_chunk[8*lane +: 8] = a2_chunk[lane];
      seal_destination[10*lane +: 10] = a2_destination[lane];
      seal_count[3*lane +: 3] = a2_count[lane];
      if (!seal_valid[lane] && !seal_placed && m2_valid && m2_seal) begin
        seal_placed = 1'b1;
        seal_valid[lane] = 1'b1;
        seal_chunk[8*lane +: 8] = m2_chunk;
        seal_destination[10*lane +: 10] = m2_destination;
        seal_count[3*lane +: 3] = m2_count;
      end
    end
  end

  // A3 TO A5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < HISTORY - 1; stage++) begin
        kept_valid[stage] <= '0;
        seal_kept_valid[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 0; stage < HISTORY - 1; stage++) begin
        kept_valid[stage] <= history_valid[stage];
        seal_kept_valid[stage] <= seal_history_valid[stage];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < HISTORY - 1; stage++) begin
      kept_destination[stage] <= history_destination[stage];
      kept_state[stage] <= history_state[stage];
      seal_kept_destination[stage] <= seal_history_destination[stage];
      seal_kept_state[stage] <= seal_history_state[stage];
    end
  end

  // TIMEOUT SWEEP
  amc_timeout_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .config_timeout(config_timeout),
    .config_pressure(config_pressure),
    .free_count(free_count),
    .flush_issued(flush_issued),
    .port_free(port_free),
    .read_request(sweep_read),
    .read_word(sweep_word),
    .read_valid(sweep_valid),
    .read_time(sweep_time),
    .request_valid(request_valid),
    .request_word(request_word),
    .request_flush(request_flush),
    .request_taken(request_taken),
    .tick(tick),
    .pressure_low(pressure_low),
    .stall(stall)
  );

  // CHECKS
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
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!a1_valid[lane] || a1_read[lane] || a1_hit[lane] || ahead[lane] != '0)
          else $error("lane %0d skipped its state read without a forwarded result", lane);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(a1_valid[lane] && a1_seal_same[lane]) || a1_hit[lane])
          else $error("lane %0d met a seal on its destination without a forwarded result", lane);
      end
      assert (!(m2_valid && m2_seal) || seal_placed)
        else $error("sweep seal found no free seal output");
      for (int macro = 0; macro < 4; macro++) begin
        assert (!(seal_write[macro] && deferred_valid[macro]))
          else $error("sweep seal met a deferred write on macro %0d", macro);
      end
    end
  end

endmodule
