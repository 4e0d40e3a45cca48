// Eviction reader: takes sealed chunks in order, reads and corrects their rows and forms flits.
module amc_eviction_reader #(
  parameter int JOBS = amc_pkg::FLIT_CREDITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // head of the sealed list
  input  logic sealed_ready,
  input  logic [7:0] sealed_chunk,
  input  logic [9:0] sealed_destination,
  input  logic [2:0] sealed_count,
  output logic sealed_take,

  // chunk return to its free list
  input  logic free_ready,
  output logic free_valid,
  output logic [7:0] free_chunk,

  // bank reads
  output logic [3:0] bank_read,
  output logic [7:0] bank_row,
  input  logic [3:0] bank_ready,
  output logic [3:0] bank_taken,
  input  logic [4*288-1:0] bank_data,

  input  logic credit_return,

  // seal notice, toward the port register
  output logic notice_valid,
  output logic [9:0] notice_destination,
  output logic [2:0] notice_length,

  // flit, toward the port register
  output logic flit_valid,
  output logic flit_first,
  output logic flit_last,
  output logic flit_poison,
  output logic [511:0] flit_data
);

  localparam int CREDIT_BITS = $clog2(amc_pkg::FLIT_CREDITS + 1);
  localparam int JOB_BITS = $clog2(JOBS);

  // CREDITS
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_taken;

  // SECOND HALF OF A LONG CHUNK
  logic second_pending;
  logic [7:0] second_chunk;
  logic second_full;                          // four messages

  // FLIT JOBS
  // A shift queue, so the head that steers the read correction comes straight from flops.
  typedef struct packed {
    logic [7:0] chunk;
    logic [1:0] bank;                         // bank of the first slot of the flit
    logic pair;                               // second slot holds a message
    logic first;
    logic last;
  } job_t;

  job_t job [JOBS];
  logic [JOB_BITS:0] job_count;
  logic job_push;
  job_t job_new;
  logic job_pop;

  // START AND SECOND HALF
  logic long_chunk;
  logic [1:0] first_bank;
  logic [1:0] second_bank;
  logic start;

  assign long_chunk = sealed_count > 3'd2;
  assign first_bank = sealed_chunk[7:6];
  assign second_bank = second_chunk[7:6] + 2'd2;

  always_comb begin
    bank_read = '0;
    start = 1'b0;
    if (second_pending) begin
      bank_read[second_bank] = 1'b1;
      bank_read[second_bank + 2'd1] = second_full;
    end else begin
      start = sealed_ready && credits >= (long_chunk ? CREDIT_BITS'(2) : CREDIT_BITS'(1));
      if (start) begin
        bank_read[first_bank] = 1'b1;
        bank_read[first_bank + 2'd1] = sealed_count != 3'd1;
      end
    end
  end

  assign sealed_take = start;
  assign bank_row = second_pending ? second_chunk : sealed_chunk;
  assign credits_taken = start ? (long_chunk ? CREDIT_BITS'(2) : CREDIT_BITS'(1)) : '0;

  assign notice_valid = start;
  assign notice_destination = sealed_destination;
  assign notice_length = sealed_count;

  assign job_push = start || second_pending;
  assign job_new.chunk = bank_row;
  assign job_new.bank = second_pending ? second_bank : first_bank;
  assign job_new.pair = second_pending ? second_full : sealed_count != 3'd1;
  assign job_new.first = !second_pending;
  assign job_new.last = second_pending || !long_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(amc_pkg::FLIT_CREDITS);
      second_pending <= 1'b0;
    end else begin
      credits <= credits - credits_taken + CREDIT_BITS'(credit_return);
      second_pending <= start && long_chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_chunk <= sealed_chunk;
      second_full <= sealed_count == 3'd4;
    end
  end

  // JOB QUEUE
  // The head's bank choice is also kept one-hot, a cycle ahead, because it steers
  // every bit of the read correction.
  logic [1:0] next_head_bank;
  logic next_head_pair;
  logic [3:0] head_select;
  logic [3:0] pair_select;

  always_comb begin
    next_head_bank = job[0].bank;
    next_head_pair = job[0].pair;
    if (job_pop) begin
      next_head_bank = job[1].bank;
      next_head_pair = job[1].pair;
    end
    if (job_push && job_count - (JOB_BITS+1)'(job_pop) == '0) begin
      next_head_bank = job_new.bank;
      next_head_pair = job_new.pair;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < JOBS; entry++) begin
      if (job_pop && entry + 1 < JOBS) begin
        job[entry] <= job[entry + 1];
      end
      if (job_push && (JOB_BITS+1)'(entry) == job_count - (JOB_BITS+1)'(job_pop)) begin
        job[entry] <= job_new;
      end
    end
    head_select <= 4'(1) << next_head_bank;
    pair_select <= next_head_pair ? 4'(1) << (next_head_bank + 2'd1) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count <= '0;
    end else begin
      job_count <= job_count + (JOB_BITS+1)'(job_push) - (JOB_BITS+1)'(job_pop);
    end
  end

  // READ AND CORRECTION
  logic [1:0] head_bank;
  logic [1:0] pair_bank;
  logic head_pair;
  logic [287:0] slot_word [2];
  logic [255:0] slot_data [2];
  logic [31:0] slot_syndrome [2];

  assign head_bank = job[0].bank;
  assign pair_bank = head_bank + 2'd1;
  assign head_pair = job[0].pair;
  // The chunk returns to its free list with its last flit, once every read of it is done.
  assign job_pop = job_count != '0
                && bank_ready[head_bank]
                && (!head_pair || bank_ready[pair_bank])
                && (!job[0].last || free_ready);
  assign free_valid = job_pop && job[0].last;
  assign free_chunk = job[0].chunk;

  always_comb begin
    bank_taken = '0;
    bank_taken[head_bank] = job_pop;
    bank_taken[pair_bank] = job_pop && head_pair;
  end

  always_comb begin
    slot_word[0] = '0;
    slot_word[1] = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (head_select[bank]) begin
        slot_word[0] = slot_word[0] | bank_data[288*bank +: 288];
      end
      if (pair_select[bank]) begin
        slot_word[1] = slot_word[1] | bank_data[288*bank +: 288];
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar word = 0; word < 4; word++) begin : g_word
      amc_secded_decode u_decode (
        .codeword(slot_word[slot][72*word +: 72]),
        .data(slot_data[slot][64*word +: 64]),
        .syndrome(slot_syndrome[slot][8*word +: 8])
      );
    end
  end

  // CORRECTED FLIT
  logic corrected_valid;
  logic corrected_first;
  logic corrected_last;
  logic [63:0] corrected_syndrome;
  logic [511:0] corrected_data;
  logic corrected_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= job_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      corrected_first <= job[0].first;
      corrected_last <= job[0].last;
      corrected_syndrome <= {slot_syndrome[1], slot_syndrome[0]};
    end
  end

  amc_clock_gate u_corrected_gate (
    .clk(clk),
    .enable(job_pop),
    .test_enable(scan_en),
    .gated_clk(corrected_clock)
  );

  always_ff @(posedge corrected_clock) begin
    corrected_data <= {slot_data[1], slot_data[0]};
  end

  // ERROR FLAG
  // A nonzero syndrome of even weight is an uncorrectable double error.
  logic [7:0] word_double;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      word_double[word] = (corrected_syndrome[8*word +: 8] != '0) && !(^corrected_syndrome[8*word +: 8]);
    end
  end

  assign flit_valid = corrected_valid;
  assign flit_first = corrected_first;
  assign flit_last = corrected_last;
  assign flit_poison = |word_double;
  assign flit_data = corrected_data;

  // CREDIT AND JOB CHECKS
  // Every flit holds a credit until it has left the job queue, so the queue cannot overflow.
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
      assert (int'(credits) + int'(credit_return) - int'(credits_taken) <= amc_pkg::FLIT_CREDITS)
        else $error("flit credit returned beyond the limit");
      assert (!job_push || job_count != (JOB_BITS+1)'(JOBS) || job_pop)
        else $error("eviction job queue overflow");
    end
  end

endmodule
