// Simulation model of the 2048x39 single-port SRAM.
module fakeram7_2048x39 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  localparam int DEPTH = 2048;

  logic [38:0] memory [DEPTH];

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
        memory[address] = random_bits[38:0];
      end
      random_bits = random_word();
      rd_out = random_bits[38:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
