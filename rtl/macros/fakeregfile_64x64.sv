// Simulation model of the 64x64 two-port register file.
module fakeregfile_64x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int DEPTH = 64;
  logic [63:0] memory [DEPTH];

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
        memory[address] = random_bits[63:0];
      end
      random_bits = random_word();
      rdata_out = random_bits[63:0];
    end
  end

  // WRITE PIPELINE
  // A write is committed two edges after it is taken, after that edge's read,
  // so reads in the write cycle and the two cycles after it return the old word.
  logic        first_valid;
  logic [5:0]  first_address;
  logic [63:0] first_data;
  logic [63:0] first_mask;
  logic        second_valid;
  logic [5:0]  second_address;
  logic [63:0] second_data;
  logic [63:0] second_mask;

  always_ff @(posedge wclk) begin
    first_valid <= wen_in;
    first_address <= waddr_in;
    first_data <= wdata_in;
    first_mask <= wmask_in;
    second_valid <= first_valid;
    second_address <= first_address;
    second_data <= first_data;
    second_mask <= first_mask;
    if (second_valid) begin
      memory[second_address] <= (memory[second_address] & ~second_mask) | (second_data & second_mask);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
