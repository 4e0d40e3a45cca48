// Hsiao (72,64) decoder: corrects a single-bit error and returns the syndrome.
module amc_secded_decode (
  input  logic [71:0] codeword,
  output logic [63:0] data,
  output logic [7:0] syndrome
);

  // HSIAO CHECK ROWS
  localparam logic [63:0] CHECK_ROW [8] = '{
    64'hf1000000001fffff,
    64'he300000fffe0003f,
    64'hc7003ff003e007c1,
    64'h8f0fc0f03c207842,
    64'h1f71c711c4438884,
    64'h3eb65926488c9108,
    64'h7cdaaa4a91152210,
    64'hf8ed348d221a4420
  };

  // SYNDROME
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = ^(codeword[63:0] & CHECK_ROW[row]) ^ codeword[64+row];
    end
  end

  // CORRECTION
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      logic [7:0] column;
      for (int row = 0; row < 8; row++) begin
        column[row] = CHECK_ROW[row][bit_index];
      end
      data[bit_index] = codeword[bit_index] ^ (syndrome == column);
    end
  end

endmodule
