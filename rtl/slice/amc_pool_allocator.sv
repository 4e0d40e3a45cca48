// Pool allocator: free lists with prefetched chunks, the sealed list and the descriptor store.
module amc_pool_allocator #(
  parameter int LANES = amc_pkg::LANES,
  parameter int DESCRIPTOR_DEPTH = 3 * LANES + 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_active,
  input  logic [5:0] init_index,

  // chunk allocation in A1
  output logic [7:0] prefetch_count,          // 2 bits per list
  input  logic [LANES-1:0] open_valid,
  input  logic [2*LANES-1:0] open_list,
  output logic [8*LANES-1:0] open_chunk,
  output logic [$clog2(DESCRIPTOR_DEPTH+1)-1:0] descriptor_occupancy_next,
  output logic [8:0] free_count,

  // seals from A2, lane order
  input  logic [LANES-1:0] seal_valid,
  input  logic [8*LANES-1:0] seal_chunk,
  input  logic [10*LANES-1:0] seal_destination,
  input  logic [3*LANES-1:0] seal_count,

  // sealed list head toward the reader
  output logic sealed_ready,
  output logic [7:0] sealed_chunk,
  output logic [9:0] sealed_destination,
  output logic [2:0] sealed_count,
  input  logic sealed_take,

  // chunk return from the reader
  output logic free_ready,
  input  logic free_valid,
  input  logic [7:0] free_chunk
);

  localparam int QUEUE_BITS = $clog2(DESCRIPTOR_DEPTH+1);
  localparam int PUSHES = LANES + 1;

  // DESCRIPTOR WORD
  // A sealed chunk's descriptor holds its destination, message count and the next
  // sealed chunk. A free chunk's descriptor holds the next free chunk of its list.
  localparam logic [63:0] SEALED_MASK = 64'h0000_0000_001f_ffff;
  localparam logic [63:0] FREE_MASK = 64'h0000_0000_07e0_0000;

  typedef struct packed {
    logic [1:0] macro;
    logic [5:0] word;
    logic free_link;                          // 1 free link, 0 sealed descriptor
    logic [20:0] data;                        // {link, count, destination} or free link
  } descriptor_write_t;

  // WRITE QUEUE
  descriptor_write_t queue [DESCRIPTOR_DEPTH];
  logic [QUEUE_BITS-1:0] queue_count;
  descriptor_write_t written [2];             // written one and two cycles ago
  logic [1:0] written_valid;

  descriptor_write_t push_entry [PUSHES];
  logic [PUSHES-1:0] push_valid;
  descriptor_write_t seal_push_entry [LANES];
  logic [LANES-1:0] seal_push_valid;
  descriptor_write_t spill_entry;

  // FORWARDING
  // A regfile read taken in the cycle of a write or in the two cycles after it
  // returns the old word, so reads take the newest queued or recent write first.
  function automatic logic [21:0] forward(input logic [1:0] macro, input logic [5:0] word, input logic free_link,
                                          input descriptor_write_t entries [DESCRIPTOR_DEPTH], input logic [QUEUE_BITS-1:0] count,
                                          input descriptor_write_t recent [2], input logic [1:0] recent_valid);
    logic [21:0] result;
    result = '0;
    for (int age = 1; age >= 0; age--) begin
      if (recent_valid[age] && recent[age].macro == macro && recent[age].word == word && recent[age].free_link == free_link) begin
        result = {1'b1, recent[age].data};
      end
    end
    for (int entry = 0; entry < DESCRIPTOR_DEPTH; entry++) begin
      if (QUEUE_BITS'(entry) < count && entries[entry].macro == macro && entries[entry].word == word && entries[entry].free_link == free_link) begin
        result = {1'b1, entries[entry].data};
      end
    end
    return result;
  endfunction

  // DESCRIPTOR MACROS
  logic [3:0] read_enable;
  logic [5:0] read_address [4];
  logic [63:0] read_data [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic write_enable;
    logic [5:0] write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    always_comb begin
      if (init_active) begin
        write_enable = 1'b1;
        write_address = init_index;
        write_data = {37'd0, init_index + 6'd1, 21'd0};
        write_mask = FREE_MASK;
      end else begin
        write_enable = queue_count != '0 && queue[0].macro == 2'(macro);
        write_address = queue[0].word;
        write_data = queue[0].free_link ? {37'd0, queue[0].data[5:0], 21'd0} : {43'd0, queue[0].data};
        write_mask = queue[0].free_link ? FREE_MASK : SEALED_MASK;
      end
    end

    amc_regfile_64x64 u_descriptors (
      .clk(clk),
      .read_enable(read_enable[macro]),
      .read_address(read_address[macro]),
      .read_data(read_data[macro]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask(write_mask)
    );
  end

  // SEALED LIST
  // The tail's own descriptor stays in flops and is written, with its link, when
  // the next chunk is sealed, so every seal costs one queued write.
  logic list_empty;
  logic [7:0] head;
  logic [7:0] tail;
  logic [9:0] tail_destination;
  logic [2:0] tail_count;
  logic info_valid;                           // descriptor of a head that is not the tail
  logic [9:0] info_destination;
  logic [2:0] info_count;
  logic [7:0] info_link;
  logic info_pending;
  logic [1:0] info_macro;
  logic [21:0] info_forward;

  logic head_is_tail;
  logic info_read;

  assign head_is_tail = head == tail;
  assign sealed_ready = !list_empty && (head_is_tail || info_valid);
  assign sealed_chunk = head;
  assign sealed_destination = head_is_tail ? tail_destination : info_destination;
  assign sealed_count = head_is_tail ? tail_count : info_count;
  assign info_read = sealed_take && !head_is_tail && info_link != tail;

  logic list_empty_next;
  logic [7:0] head_next;
  logic [7:0] tail_next;
  logic [9:0] tail_destination_next;
  logic [2:0] tail_count_next;
  logic info_valid_next;
  logic [9:0] info_destination_next;
  logic [2:0] info_count_next;
  logic [7:0] info_link_next;

  always_comb begin
    list_empty_next = list_empty;
    head_next = head;
    tail_next = tail;
    tail_destination_next = tail_destination;
    tail_count_next = tail_count;
    info_valid_next = info_valid;
    info_destination_next = info_destination;
    info_count_next = info_count;
    info_link_next = info_link;
    seal_push_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      seal_push_entry[lane] = '0;
    end

    // reader takes the head
    if (sealed_take) begin
      if (head_is_tail) begin
        list_empty_next = 1'b1;
      end else begin
        head_next = info_link;
        info_valid_next = 1'b0;
      end
    end

    // descriptor read for the new head
    if (info_pending) begin
      info_valid_next = 1'b1;
      {info_link_next, info_count_next, info_destination_next} = info_forward[21] ? info_forward[20:0] : read_data[info_macro][20:0];
    end

    // seals join at the tail in lane order
    for (int lane = 0; lane < LANES; lane++) begin
      if (seal_valid[lane]) begin
        if (list_empty_next) begin
          list_empty_next = 1'b0;
          head_next = seal_chunk[8*lane +: 8];
        end else begin
          seal_push_valid[lane] = 1'b1;
          seal_push_entry[lane].macro = tail_next[7:6];
          seal_push_entry[lane].word = tail_next[5:0];
          seal_push_entry[lane].data = {seal_chunk[8*lane +: 8], tail_count_next, tail_destination_next};
          if (tail_next == head_next) begin
            info_valid_next = 1'b1;
            info_destination_next = tail_destination_next;
            info_count_next = tail_count_next;
            info_link_next = seal_chunk[8*lane +: 8];
          end
        end
        tail_next = seal_chunk[8*lane +: 8];
        tail_destination_next = seal_destination[10*lane +: 10];
        tail_count_next = seal_count[3*lane +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_empty <= 1'b1;
      info_valid <= 1'b0;
      info_pending <= 1'b0;
    end else begin
      list_empty <= list_empty_next;
      info_valid <= info_valid_next;
      info_pending <= info_read;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
    tail <= tail_next;
    tail_destination <= tail_destination_next;
    tail_count <= tail_count_next;
    info_destination <= info_destination_next;
    info_count <= info_count_next;
    info_link <= info_link_next;
    if (info_read) begin
      info_macro <= info_link[7:6];
      info_forward <= forward(info_link[7:6], info_link[5:0], 1'b0, queue, queue_count, written, written_valid);
    end
  end

  // CHUNK RETURN
  logic return_valid;
  logic [7:0] return_chunk;
  logic return_accept;

  assign free_ready = !return_valid || return_accept;

  // FREE LISTS
  // A returned chunk goes straight into the prefetch flops when they have room and
  // is pushed onto the list head otherwise. A push waits while a refill read of its
  // list is in flight, because the head is changing.
  logic [5:0] prefetch [4][2];
  logic [1:0] prefetch_held [4];
  logic [5:0] list_head [4];
  logic [6:0] list_length [4];
  logic [3:0] refill_pending;
  logic [21:0] refill_forward [4];

  logic [3:0] consume;
  logic [3:0] return_to_prefetch;
  logic [3:0] spill;
  logic [3:0] refill;

  always_comb begin
    for (int list = 0; list < 4; list++) begin
      consume[list] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (open_valid[lane] && open_list[2*lane +: 2] == 2'(list)) begin
          consume[list] = 1'b1;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      open_chunk[8*lane +: 8] = {open_list[2*lane +: 2], prefetch[open_list[2*lane +: 2]][0]};
    end
  end

  always_comb begin
    return_accept = 1'b0;
    for (int list = 0; list < 4; list++) begin
      logic here;
      logic [1:0] promised;
      here = return_valid && return_chunk[7:6] == 2'(list);
      promised = prefetch_held[list] + 2'(refill_pending[list]);
      return_to_prefetch[list] = here && promised < 2'd2;
      spill[list] = here && promised == 2'd2 && !refill_pending[list];
      refill[list] = !refill_pending[list]
                  && list_length[list] != '0
                  && !spill[list]
                  && prefetch_held[list] + 2'(return_to_prefetch[list]) < 2'd2
                  && !(info_read && info_link[7:6] == 2'(list));
      return_accept = return_accept || return_to_prefetch[list] || spill[list];
    end
  end

  for (genvar list = 0; list < 4; list++) begin : g_list
    logic [5:0] prefetch_next [2];
    logic [1:0] held_next;
    logic [5:0] refill_link;

    assign refill_link = refill_forward[list][21] ? refill_forward[list][5:0] : read_data[list][26:21];

    always_comb begin
      prefetch_next = prefetch[list];
      held_next = prefetch_held[list];
      if (consume[list]) begin
        prefetch_next[0] = prefetch[list][1];
        held_next = held_next - 1'b1;
      end
      if (refill_pending[list]) begin
        prefetch_next[held_next[0]] = list_head[list];
        held_next = held_next + 1'b1;
      end
      if (return_to_prefetch[list]) begin
        prefetch_next[held_next[0]] = return_chunk[5:0];
        held_next = held_next + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefetch[list][0] <= 6'd0;
        prefetch[list][1] <= 6'd1;
        prefetch_held[list] <= 2'd2;
        list_head[list] <= 6'd2;
        list_length[list] <= 7'd62;
        refill_pending[list] <= 1'b0;
      end else begin
        prefetch[list] <= prefetch_next;
        prefetch_held[list] <= held_next;
        refill_pending[list] <= refill[list];
        if (refill_pending[list]) begin
          list_head[list] <= refill_link;
          list_length[list] <= list_length[list] - 1'b1;
        end else if (spill[list]) begin
          list_head[list] <= return_chunk[5:0];
          list_length[list] <= list_length[list] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (refill[list]) begin
        refill_forward[list] <= forward(2'(list), list_head[list], 1'b1, queue, queue_count, written, written_valid);
      end
    end

    assign prefetch_count[2*list +: 2] = prefetch_held[list];
  end

  always_comb begin
    spill_entry = '0;
    spill_entry.macro = return_chunk[7:6];
    spill_entry.word = return_chunk[5:0];
    spill_entry.free_link = 1'b1;
    spill_entry.data = {15'd0, list_head[return_chunk[7:6]]};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      push_valid[lane] = seal_push_valid[lane];
      push_entry[lane] = seal_push_entry[lane];
    end
    push_valid[LANES] = |spill;
    push_entry[LANES] = spill_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= free_valid || (return_valid && !return_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      return_chunk <= free_chunk;
    end
  end

  // READ PORTS
  // The reader's descriptor read goes first, a refill of the same list waits a cycle.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      read_enable[macro] = refill[macro] || (info_read && info_link[7:6] == 2'(macro));
      read_address[macro] = refill[macro] ? list_head[macro] : info_link[5:0];
    end
  end

  // FREE COUNT
  // Openings are counted a cycle late, off the A1 path. The level only steers
  // pressure sealing, which tolerates the lag.
  logic [LANES-1:0] opened;
  logic [8:0] opened_count;

  always_comb begin
    opened_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      opened_count = opened_count + 9'(opened[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened <= '0;
      free_count <= 9'd256;
    end else begin
      opened <= open_valid;
      free_count <= free_count + 9'(free_valid) - opened_count;
    end
  end

  // QUEUE UPDATE
  logic [QUEUE_BITS-1:0] kept;
  logic [QUEUE_BITS-1:0] push_slot [PUSHES];
  logic [QUEUE_BITS-1:0] pushed;

  always_comb begin
    kept = queue_count - QUEUE_BITS'(queue_count != '0);
    pushed = '0;
    for (int source = 0; source < PUSHES; source++) begin
      push_slot[source] = kept + pushed;
      pushed = pushed + QUEUE_BITS'(push_valid[source]);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DESCRIPTOR_DEPTH; entry++) begin
      if (entry + 1 < DESCRIPTOR_DEPTH && queue_count != '0) begin
        queue[entry] <= queue[entry + 1];
      end
      for (int source = 0; source < PUSHES; source++) begin
        if (push_valid[source] && push_slot[source] == QUEUE_BITS'(entry)) begin
          queue[entry] <= push_entry[source];
        end
      end
    end
    written[0] <= queue[0];
    written[1] <= written[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      written_valid <= '0;
    end else begin
      queue_count <= descriptor_occupancy_next;
      written_valid <= {written_valid[0], queue_count != '0 && !init_active};
    end
  end

  assign descriptor_occupancy_next = kept + pushed;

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
      assert (int'(kept) + int'(pushed) <= DESCRIPTOR_DEPTH)
        else $error("descriptor write queue overflow");
      assert (!free_valid || free_ready)
        else $error("chunk returned while the return register is full");
      for (int list = 0; list < 4; list++) begin
        assert (!consume[list] || prefetch_held[list] != '0)
          else $error("chunk taken from an empty prefetch of list %0d", list);
      end
    end
  end

endmodule
