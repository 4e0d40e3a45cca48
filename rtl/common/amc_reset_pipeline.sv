// Registered copy of the synchronous reset.
module amc_reset_pipeline #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic [STAGES:0] stage;

  assign stage[0] = reset_n_in;

  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[index+1] <= stage[index];
    end
  end

  assign reset_n_out = stage[STAGES];

endmodule
