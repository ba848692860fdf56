// Pipelined copy of an active-high synchronous reset.
module vld_reset_reg #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= reset_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign reset_out = stage[STAGES-1];

endmodule
