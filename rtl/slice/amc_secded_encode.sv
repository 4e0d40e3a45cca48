// Hsiao (72,64) encoder: check bits above the data word.
module amc_secded_encode (
  input  logic [63:0] data,
  output logic [71:0] codeword
);

  // HSIAO CHECK ROWS
  // 56 columns of weight 3 and 8 of weight 5, so every check bit covers 26 data bits.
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

  logic [7:0] check;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & CHECK_ROW[row]);
    end
  end

  assign codeword = {check, data};

endmodule
