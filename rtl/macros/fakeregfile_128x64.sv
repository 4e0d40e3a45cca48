// Simulation model of the 128x64 two-port register file.
module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int DEPTH = 128;
  logic [63:0] memory [DEPTH];

  // WRITE PIPELINE
  // A write is committed two edges after it is taken, after that edge's read,
  // so reads in the write cycle and the two cycles after it return the old word.
  logic        first_valid;
  logic [6:0]  first_address;
  logic [63:0] first_data;
  logic [63:0] first_mask;
  logic        second_valid;
  logic [6:0]  second_address;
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
