// Sequencer ALU.
module vld_seq_alu
  import vld_pkg::*;
(
  input  logic [3:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  logic [31:0] sum;
  logic [32:0] difference;
  logic [63:0] extended;
  logic        less_signed;
  logic        less_unsigned;

  assign sum        = a + b;
  assign difference = {1'b0, a} - {1'b0, b};
  assign extended   = {{32{a[31]}}, a} >> b[4:0];

  // COMPARES
  // With equal signs the difference cannot overflow, so its sign gives the signed order.
  assign less_unsigned = difference[32];
  assign less_signed   = (a[31] != b[31]) ? a[31] : difference[31];

  always_comb begin
    case (op)
      ALU_ADD:  result = sum;
      ALU_SUB:  result = difference[31:0];
      ALU_AND:  result = a & b;
      ALU_OR:   result = a | b;
      ALU_XOR:  result = a ^ b;
      ALU_SHL:  result = a << b[4:0];
      ALU_SHR:  result = a >> b[4:0];
      ALU_SAR:  result = extended[31:0];
      ALU_MOV:  result = b;
      ALU_SLT:  result = {31'd0, less_signed};
      ALU_SEQ:  result = {31'd0, a == b};
      ALU_MIN:  result = less_signed ? a : b;
      ALU_MAX:  result = less_signed ? b : a;
      ALU_SLTU: result = {31'd0, less_unsigned};
      default:  result = '0;
    endcase
  end

endmodule
