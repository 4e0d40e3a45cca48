// Simulation model of the 256x128 single-port SRAM.
module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int DEPTH = 256;

  logic [127:0] memory [DEPTH];

  // POWER-UP CONTENTS
  // With +macro_random_init=SEED the words and the read output start random, as in silicon.
  // The generator is seeded from SEED and the instance path, so a run repeats exactly and
  // no two instances start alike.
  logic [63:0] random_state;
  logic [255:0] random_bits;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      word[32*part +: 32] = random_state[63:32];
    end
    return word;
  endfunction

  initial begin
    int seed;
    string path;
    if ($value$plusargs("macro_random_init=%d", seed)) begin
      path = $sformatf("%m");
      random_state = 64'hcbf29ce484222325 ^ 64'(unsigned'(seed));
      foreach (path[index]) random_state = (random_state ^ 64'(path[index])) * 64'h100000001b3;
      if (random_state == 0) random_state = 64'h1;
      for (int address = 0; address < DEPTH; address++) begin
        random_bits = random_word();
        memory[address] = random_bits[127:0];
      end
      random_bits = random_word();
      rd_out = random_bits[127:0];
    end
  end

  // SINGLE-BIT UPSETS
  // With +macro_upset=SEED every write stores its word with one bit inverted, in bits 63:0 on
  // even rows and in bits 127:64 on odd rows. The two such macros of a bank row then never put
  // two errors into one SEC-DED codeword, which the bank's own layout decides.
  bit upset_on;
  logic [63:0] upset_state;
  logic [127:0] upset_mask;

  initial begin
    int seed;
    string path;
    upset_on = 1'b0;
    upset_state = 64'h1;
    if ($value$plusargs("macro_upset=%d", seed)) begin
      upset_on = 1'b1;
      path = $sformatf("%m");
      upset_state = 64'h9e3779b97f4a7c15 ^ 64'(unsigned'(seed));
      foreach (path[index]) upset_state = (upset_state ^ 64'(path[index])) * 64'h100000001b3;
      if (upset_state == 0) upset_state = 64'h1;
    end
  end

  function automatic logic [63:0] next_upset(logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  assign upset_mask = upset_on ? 128'(1) << {addr_in[0], upset_state[63:58]} : '0;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in ^ upset_mask;
      upset_state <= next_upset(upset_state);
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
