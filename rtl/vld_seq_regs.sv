// Sequencer register file: 32 registers of 32 bits with two write ports and three read ports.
module vld_seq_regs (
  input  logic        clk,
  input  logic        rst,

  // WRITE PORTS, NEVER TO THE SAME REGISTER
  input  logic        alu_we,
  input  logic [4:0]  alu_addr,
  input  logic [31:0] alu_data,
  input  logic        field_we,
  input  logic [4:0]  field_addr,
  input  logic [31:0] field_data,

  // READ PORTS
  input  logic [4:0]  ra,
  input  logic [4:0]  rb,
  input  logic [4:0]  rd,
  output logic [31:0] ra_data,
  output logic [31:0] rb_data,
  output logic [31:0] rd_data,

  // SYNTAX REGISTERS 16 TO 28
  output logic [12:0][31:0] syntax
);

  logic [31:0] value [32];

  // R0 reads as 0 and has no flops.
  assign value[0] = '0;

  for (genvar r = 1; r < 32; r++) begin : g_reg
    logic [31:0] data;

    always_ff @(posedge clk) begin
      if (rst) begin
        data <= '0;
      end else if (alu_we && alu_addr == 5'(r)) begin
        data <= alu_data;
      end else if (field_we && field_addr == 5'(r)) begin
        data <= field_data;
      end
    end

    assign value[r] = data;
  end

  assign ra_data = value[ra];
  assign rb_data = value[rb];
  assign rd_data = value[rd];

  for (genvar s = 0; s < 13; s++) begin : g_syntax
    assign syntax[s] = value[16+s];
  end

endmodule
