// Timeout sweep: one pointer per state macro looks for chunks to seal on idle read ports.
module amc_timeout_sweep (
  input  logic clk,
  input  logic rst_n,
  input  logic init_active,

  input  logic [11:0] config_timeout,
  input  logic [8:0] config_pressure,
  input  logic [8:0] free_count,
  input  logic flush_issued,

  // state macro read ports
  input  logic [3:0] port_free,
  output logic [3:0] read_request,
  output logic [4*7-1:0] read_word,
  input  logic [4*2-1:0] read_valid,         // open bit of both halves
  input  logic [4*2*12-1:0] read_time,       // open time of both halves

  // maintenance requests toward A0, one per half
  output logic [4*2-1:0] request_valid,
  output logic [4*7-1:0] request_word,
  output logic [3:0] request_flush,
  input  logic [4*2-1:0] request_taken,

  output logic [11:0] tick,
  output logic pressure_low,
  output logic stall
);

  localparam int FLUSH_DELAY = 5;
  localparam int STARVE_CYCLES = 16;
  localparam int SEAL_PATIENCE = 4;

  // TICK
  logic [3:0] prescaler;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
      tick <= '0;
    end else begin
      prescaler <= prescaler + 1'b1;
      if (prescaler == 4'hf) begin
        tick <= tick + 1'b1;
      end
    end
  end

  // POOL PRESSURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pressure_low <= 1'b0;
    end else begin
      pressure_low <= free_count < config_pressure;
    end
  end

  // FLUSH START
  // The pass starts a few cycles after the marker row leaves A0, so that the state
  // written by that row and the rows before it is visible to the sweep reads, a write
  // deferred behind a seal included.
  logic [FLUSH_DELAY-1:0] flush_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_delay <= '0;
    end else begin
      flush_delay <= {flush_delay[FLUSH_DELAY-2:0], flush_issued};
    end
  end

  // POINTERS
  // A read covers both halves of a word, so a pass is 128 reads per macro and
  // takes at most 128 x 17 cycles plus one forced idle per seal.
  logic [3:0] starving;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic [6:0] pointer;
    logic capture;                            // read word arrives
    logic evaluate;                           // captured word is judged
    logic flush_pass;                         // the read belongs to a flush pass
    logic [1:0] captured_open;
    logic [11:0] captured_time [2];
    logic [7:0] flush_remaining;
    logic [4:0] since_read;
    logic [2:0] request_wait;
    logic want;
    logic [1:0] seal;

    assign want = !init_active && !capture && !evaluate && request_valid[2*macro +: 2] == '0;
    assign read_request[macro] = want && port_free[macro];
    assign read_word[7*macro +: 7] = pointer;

    // The age must exceed the timeout, as in A1, so tick rounding never seals early.
    always_comb begin
      for (int half = 0; half < 2; half++) begin
        logic [11:0] age;
        age = tick - captured_time[half];
        seal[half] = captured_open[half]
                  && (flush_pass
                      || pressure_low
                      || (config_timeout != '0 && age > config_timeout));
      end
    end

    always_ff @(posedge clk) begin
      if (read_request[macro]) begin
        request_word[7*macro +: 7] <= pointer;
        flush_pass <= flush_remaining != '0;
      end
      if (capture) begin
        captured_open <= read_valid[2*macro +: 2];
        captured_time[0] <= read_time[24*macro +: 12];
        captured_time[1] <= read_time[24*macro + 12 +: 12];
      end
      if (evaluate) begin
        request_flush[macro] <= flush_pass;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
        capture <= 1'b0;
        evaluate <= 1'b0;
        request_valid[2*macro +: 2] <= '0;
        flush_remaining <= '0;
        since_read <= '0;
        request_wait <= '0;
      end else begin
        capture <= read_request[macro];
        evaluate <= capture;
        if (read_request[macro]) begin
          pointer <= pointer + 1'b1;
        end

        if (flush_delay[FLUSH_DELAY-1]) begin
          flush_remaining <= 8'd128;
        end else if (read_request[macro] && flush_remaining != '0) begin
          flush_remaining <= flush_remaining - 1'b1;
        end

        if (evaluate) begin
          request_valid[2*macro +: 2] <= seal;
        end else begin
          request_valid[2*macro +: 2] <= request_valid[2*macro +: 2] & ~request_taken[2*macro +: 2];
        end

        if (read_request[macro]) begin
          since_read <= '0;
        end else if (since_read != 5'(STARVE_CYCLES)) begin
          since_read <= since_read + 1'b1;
        end

        if (evaluate || request_taken[2*macro +: 2] != '0) begin
          request_wait <= '0;
        end else if (request_valid[2*macro +: 2] != '0 && request_wait != 3'(SEAL_PATIENCE)) begin
          request_wait <= request_wait + 1'b1;
        end
      end
    end

    // A seal that has waited a few cycles makes its macro starve, without waiting for the count. The
    // few cycles cover the turns of the other macros' seals and the seal before it on this macro.
    assign starving[macro] = (want && !port_free[macro] && since_read == 5'(STARVE_CYCLES))
                          || ((request_valid[2*macro +: 2] & ~request_taken[2*macro +: 2]) != '0
                              && request_wait == 3'(SEAL_PATIENCE));
  end

  // FORCED IDLE
  // A starving macro makes A0 leave the lanes idle from the next cycle until it is served. A read
  // is served in the first idle cycle. A seal can still wait there for a seal or deferred write in
  // flight on its macro and for the other macros' seals, which all clear within a few idle cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= |starving;
    end
  end

endmodule
