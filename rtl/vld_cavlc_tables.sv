// Logic tables of H.264 CAVLC: coeff_token, total_zeros and run_before.
module vld_cavlc_tables (
  input  logic [31:0] bits,          // next bits, first in bit 31
  input  logic [2:0]  token_table,   // 0 to 3 by nC range, 4 for chroma DC
  input  logic [4:0]  total,         // TotalCoeff, 1 to 15
  input  logic        chroma_dc,
  input  logic [3:0]  zeros_left,    // 1 to 15
  output logic [4:0]  token_total,
  output logic [1:0]  token_ones,
  output logic [4:0]  token_length,
  output logic        token_invalid, // no code matched
  output logic [3:0]  total_zeros,
  output logic [3:0]  zeros_length,
  output logic [3:0]  run,
  output logic [3:0]  run_length
);

  // COEFF_TOKEN
  // ITU-T H.264 Table 9-5, entry 4 * TotalCoeff + TrailingOnes, a length of 0 marks no code

  // 0 <= nC < 2

  localparam logic [339:0] TOKEN_LENGTH_0 = {
    5'd1, 5'd0, 5'd0, 5'd0, 5'd6, 5'd2, 5'd0, 5'd0, 5'd8, 5'd6, 5'd3, 5'd0,
    5'd9, 5'd8, 5'd7, 5'd5, 5'd10, 5'd9, 5'd8, 5'd6, 5'd11, 5'd10, 5'd9, 5'd7,
    5'd13, 5'd11, 5'd10, 5'd8, 5'd13, 5'd13, 5'd11, 5'd9, 5'd13, 5'd13, 5'd13, 5'd10,
    5'd14, 5'd14, 5'd13, 5'd11, 5'd14, 5'd14, 5'd14, 5'd13, 5'd15, 5'd15, 5'd14, 5'd14,
    5'd15, 5'd15, 5'd15, 5'd14, 5'd16, 5'd15, 5'd15, 5'd15, 5'd16, 5'd16, 5'd16, 5'd15,
    5'd16, 5'd16, 5'd16, 5'd16, 5'd16, 5'd16, 5'd16, 5'd16
  };

  localparam logic [407:0] TOKEN_CODE_0 = {
    6'd1, 6'd0, 6'd0, 6'd0, 6'd5, 6'd1, 6'd0, 6'd0, 6'd7, 6'd4, 6'd1, 6'd0,
    6'd7, 6'd6, 6'd5, 6'd3, 6'd7, 6'd6, 6'd5, 6'd3, 6'd7, 6'd6, 6'd5, 6'd4,
    6'd15, 6'd6, 6'd5, 6'd4, 6'd11, 6'd14, 6'd5, 6'd4, 6'd8, 6'd10, 6'd13, 6'd4,
    6'd15, 6'd14, 6'd9, 6'd4, 6'd11, 6'd10, 6'd13, 6'd12, 6'd15, 6'd14, 6'd9, 6'd12,
    6'd11, 6'd10, 6'd13, 6'd8, 6'd15, 6'd1, 6'd9, 6'd12, 6'd11, 6'd14, 6'd13, 6'd8,
    6'd7, 6'd10, 6'd9, 6'd12, 6'd4, 6'd6, 6'd5, 6'd8
  };

  // 2 <= nC < 4

  localparam logic [339:0] TOKEN_LENGTH_1 = {
    5'd2, 5'd0, 5'd0, 5'd0, 5'd6, 5'd2, 5'd0, 5'd0, 5'd6, 5'd5, 5'd3, 5'd0,
    5'd7, 5'd6, 5'd6, 5'd4, 5'd8, 5'd6, 5'd6, 5'd4, 5'd8, 5'd7, 5'd7, 5'd5,
    5'd9, 5'd8, 5'd8, 5'd6, 5'd11, 5'd9, 5'd9, 5'd6, 5'd11, 5'd11, 5'd11, 5'd7,
    5'd12, 5'd11, 5'd11, 5'd9, 5'd12, 5'd12, 5'd12, 5'd11, 5'd12, 5'd12, 5'd12, 5'd11,
    5'd13, 5'd13, 5'd13, 5'd12, 5'd13, 5'd13, 5'd13, 5'd13, 5'd13, 5'd14, 5'd13, 5'd13,
    5'd14, 5'd14, 5'd14, 5'd13, 5'd14, 5'd14, 5'd14, 5'd14
  };

  localparam logic [407:0] TOKEN_CODE_1 = {
    6'd3, 6'd0, 6'd0, 6'd0, 6'd11, 6'd2, 6'd0, 6'd0, 6'd7, 6'd7, 6'd3, 6'd0,
    6'd7, 6'd10, 6'd9, 6'd5, 6'd7, 6'd6, 6'd5, 6'd4, 6'd4, 6'd6, 6'd5, 6'd6,
    6'd7, 6'd6, 6'd5, 6'd8, 6'd15, 6'd6, 6'd5, 6'd4, 6'd11, 6'd14, 6'd13, 6'd4,
    6'd15, 6'd10, 6'd9, 6'd4, 6'd11, 6'd14, 6'd13, 6'd12, 6'd8, 6'd10, 6'd9, 6'd8,
    6'd15, 6'd14, 6'd13, 6'd12, 6'd11, 6'd10, 6'd9, 6'd12, 6'd7, 6'd11, 6'd6, 6'd8,
    6'd9, 6'd8, 6'd10, 6'd1, 6'd7, 6'd6, 6'd5, 6'd4
  };

  // 4 <= nC < 8

  localparam logic [339:0] TOKEN_LENGTH_2 = {
    5'd4, 5'd0, 5'd0, 5'd0, 5'd6, 5'd4, 5'd0, 5'd0, 5'd6, 5'd5, 5'd4, 5'd0,
    5'd6, 5'd5, 5'd5, 5'd4, 5'd7, 5'd5, 5'd5, 5'd4, 5'd7, 5'd5, 5'd5, 5'd4,
    5'd7, 5'd6, 5'd6, 5'd4, 5'd7, 5'd6, 5'd6, 5'd4, 5'd8, 5'd7, 5'd7, 5'd5,
    5'd8, 5'd8, 5'd7, 5'd6, 5'd9, 5'd8, 5'd8, 5'd7, 5'd9, 5'd9, 5'd8, 5'd8,
    5'd9, 5'd9, 5'd9, 5'd8, 5'd10, 5'd9, 5'd9, 5'd9, 5'd10, 5'd10, 5'd10, 5'd10,
    5'd10, 5'd10, 5'd10, 5'd10, 5'd10, 5'd10, 5'd10, 5'd10
  };

  localparam logic [407:0] TOKEN_CODE_2 = {
    6'd15, 6'd0, 6'd0, 6'd0, 6'd15, 6'd14, 6'd0, 6'd0, 6'd11, 6'd15, 6'd13, 6'd0,
    6'd8, 6'd12, 6'd14, 6'd12, 6'd15, 6'd10, 6'd11, 6'd11, 6'd11, 6'd8, 6'd9, 6'd10,
    6'd9, 6'd14, 6'd13, 6'd9, 6'd8, 6'd10, 6'd9, 6'd8, 6'd15, 6'd14, 6'd13, 6'd13,
    6'd11, 6'd14, 6'd10, 6'd12, 6'd15, 6'd10, 6'd13, 6'd12, 6'd11, 6'd14, 6'd9, 6'd12,
    6'd8, 6'd10, 6'd13, 6'd8, 6'd13, 6'd7, 6'd9, 6'd12, 6'd9, 6'd12, 6'd11, 6'd10,
    6'd5, 6'd8, 6'd7, 6'd6, 6'd1, 6'd4, 6'd3, 6'd2
  };

  // 8 <= nC

  localparam logic [339:0] TOKEN_LENGTH_3 = {
    5'd6, 5'd0, 5'd0, 5'd0, 5'd6, 5'd6, 5'd0, 5'd0, 5'd6, 5'd6, 5'd6, 5'd0,
    5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6,
    5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6,
    5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6,
    5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6,
    5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6, 5'd6
  };

  localparam logic [407:0] TOKEN_CODE_3 = {
    6'd3, 6'd0, 6'd0, 6'd0, 6'd0, 6'd1, 6'd0, 6'd0, 6'd4, 6'd5, 6'd6, 6'd0,
    6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17, 6'd18, 6'd19,
    6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31,
    6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd39, 6'd40, 6'd41, 6'd42, 6'd43,
    6'd44, 6'd45, 6'd46, 6'd47, 6'd48, 6'd49, 6'd50, 6'd51, 6'd52, 6'd53, 6'd54, 6'd55,
    6'd56, 6'd57, 6'd58, 6'd59, 6'd60, 6'd61, 6'd62, 6'd63
  };

  // nC = -1

  localparam logic [99:0] CHROMA_TOKEN_LENGTH = {
    5'd2, 5'd0, 5'd0, 5'd0, 5'd6, 5'd1, 5'd0, 5'd0, 5'd6, 5'd6, 5'd3, 5'd0,
    5'd6, 5'd7, 5'd7, 5'd6, 5'd6, 5'd8, 5'd8, 5'd7
  };

  localparam logic [119:0] CHROMA_TOKEN_CODE = {
    6'd1, 6'd0, 6'd0, 6'd0, 6'd7, 6'd1, 6'd0, 6'd0, 6'd4, 6'd6, 6'd1, 6'd0,
    6'd3, 6'd3, 6'd2, 6'd5, 6'd2, 6'd3, 6'd2, 6'd0
  };

  // TOTAL_ZEROS
  // Tables 9-7 and 9-8, entry 16 * (TotalCoeff - 1) + total_zeros

  localparam logic [959:0] ZEROS_LENGTH = {
    4'd1, 4'd3, 4'd3, 4'd4, 4'd4, 4'd5, 4'd5, 4'd6, 4'd6, 4'd7, 4'd7, 4'd8, 4'd8, 4'd9, 4'd9, 4'd9,
    4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd4, 4'd4, 4'd4, 4'd4, 4'd5, 4'd5, 4'd6, 4'd6, 4'd6, 4'd6, 4'd0,
    4'd4, 4'd3, 4'd3, 4'd3, 4'd4, 4'd4, 4'd3, 4'd3, 4'd4, 4'd5, 4'd5, 4'd6, 4'd5, 4'd6, 4'd0, 4'd0,
    4'd5, 4'd3, 4'd4, 4'd4, 4'd3, 4'd3, 4'd3, 4'd4, 4'd3, 4'd4, 4'd5, 4'd5, 4'd5, 4'd0, 4'd0, 4'd0,
    4'd4, 4'd4, 4'd4, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd4, 4'd5, 4'd4, 4'd5, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd6, 4'd5, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd4, 4'd3, 4'd6, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd6, 4'd5, 4'd3, 4'd3, 4'd3, 4'd2, 4'd3, 4'd4, 4'd3, 4'd6, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd6, 4'd4, 4'd5, 4'd3, 4'd2, 4'd2, 4'd3, 4'd3, 4'd6, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd6, 4'd6, 4'd4, 4'd2, 4'd2, 4'd3, 4'd2, 4'd5, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd5, 4'd5, 4'd3, 4'd2, 4'd2, 4'd2, 4'd4, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd4, 4'd4, 4'd3, 4'd3, 4'd1, 4'd3, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd4, 4'd4, 4'd2, 4'd1, 4'd3, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd3, 4'd3, 4'd1, 4'd2, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd2, 4'd2, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0
  };

  localparam logic [959:0] ZEROS_CODE = {
    4'd1, 4'd3, 4'd2, 4'd3, 4'd2, 4'd3, 4'd2, 4'd3, 4'd2, 4'd3, 4'd2, 4'd3, 4'd2, 4'd3, 4'd2, 4'd1,
    4'd7, 4'd6, 4'd5, 4'd4, 4'd3, 4'd5, 4'd4, 4'd3, 4'd2, 4'd3, 4'd2, 4'd3, 4'd2, 4'd1, 4'd0, 4'd0,
    4'd5, 4'd7, 4'd6, 4'd5, 4'd4, 4'd3, 4'd4, 4'd3, 4'd2, 4'd3, 4'd2, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0,
    4'd3, 4'd7, 4'd5, 4'd4, 4'd6, 4'd5, 4'd4, 4'd3, 4'd3, 4'd2, 4'd2, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd5, 4'd4, 4'd3, 4'd7, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd1, 4'd1, 4'd7, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd1, 4'd1, 4'd5, 4'd4, 4'd3, 4'd3, 4'd2, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd1, 4'd1, 4'd1, 4'd3, 4'd3, 4'd2, 4'd2, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd1, 4'd0, 4'd1, 4'd3, 4'd2, 4'd1, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd1, 4'd0, 4'd1, 4'd3, 4'd2, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd1, 4'd1, 4'd2, 4'd1, 4'd3, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd1, 4'd1, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd1, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0
  };

  // Table 9-9, chroma DC of 4:2:0, entry 4 * (TotalCoeff - 1) + total_zeros

  localparam logic [47:0] CHROMA_ZEROS_LENGTH = {
    4'd1, 4'd2, 4'd3, 4'd3, 4'd1, 4'd2, 4'd2, 4'd0, 4'd1, 4'd1, 4'd0, 4'd0
  };

  localparam logic [47:0] CHROMA_ZEROS_CODE = {
    4'd1, 4'd1, 4'd1, 4'd0, 4'd1, 4'd1, 4'd0, 4'd0, 4'd1, 4'd0, 4'd0, 4'd0
  };

  // RUN_BEFORE
  // Table 9-10, entry 16 * (min(zerosLeft, 7) - 1) + run_before

  localparam logic [447:0] RUN_LENGTH = {
    4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd1, 4'd2, 4'd2, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd2, 4'd2, 4'd2, 4'd2, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd2, 4'd2, 4'd2, 4'd3, 4'd3, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd2, 4'd2, 4'd3, 4'd3, 4'd3, 4'd3, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd2, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd0
  };

  localparam logic [447:0] RUN_CODE = {
    4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd3, 4'd2, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd3, 4'd2, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd3, 4'd2, 4'd3, 4'd2, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd3, 4'd0, 4'd1, 4'd3, 4'd2, 4'd5, 4'd4, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd7, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd0
  };

  logic [15:0] head;
  logic [11:0] token [5];
  logic [2:0]  run_row;

  assign head = bits[31:16];

  function automatic logic code_match(input logic [15:0] value, input logic [4:0] length, input logic [5:0] code);
    code_match = (length != 5'd0) && ((value >> (5'd16 - length)) == {10'd0, code});
  endfunction

  // COEFF_TOKEN DECODE
  // The codes are prefix-free, so at most one entry matches and the results are ORed.
  // An invalid code reads as 16 bits with no coefficients.
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      token[c] = 12'd0;
    end
    for (int i = 0; i < 68; i++) begin
      if (code_match(head, TOKEN_LENGTH_0[(67-i)*5 +: 5], TOKEN_CODE_0[(67-i)*6 +: 6])) begin
        token[0] = token[0] | {5'(i / 4), 2'(i % 4), TOKEN_LENGTH_0[(67-i)*5 +: 5]};
      end
      if (code_match(head, TOKEN_LENGTH_1[(67-i)*5 +: 5], TOKEN_CODE_1[(67-i)*6 +: 6])) begin
        token[1] = token[1] | {5'(i / 4), 2'(i % 4), TOKEN_LENGTH_1[(67-i)*5 +: 5]};
      end
      if (code_match(head, TOKEN_LENGTH_2[(67-i)*5 +: 5], TOKEN_CODE_2[(67-i)*6 +: 6])) begin
        token[2] = token[2] | {5'(i / 4), 2'(i % 4), TOKEN_LENGTH_2[(67-i)*5 +: 5]};
      end
      if (code_match(head, TOKEN_LENGTH_3[(67-i)*5 +: 5], TOKEN_CODE_3[(67-i)*6 +: 6])) begin
        token[3] = token[3] | {5'(i / 4), 2'(i % 4), TOKEN_LENGTH_3[(67-i)*5 +: 5]};
      end
    end
    for (int i = 0; i < 20; i++) begin
      if (code_match(head, CHROMA_TOKEN_LENGTH[(19-i)*5 +: 5], CHROMA_TOKEN_CODE[(19-i)*6 +: 6])) begin
        token[4] = token[4] | {5'(i / 4), 2'(i % 4), CHROMA_TOKEN_LENGTH[(19-i)*5 +: 5]};
      end
    end
  end

  always_comb begin
    case (token_table)
      3'd0:    {token_total, token_ones, token_length} = token[0];
      3'd1:    {token_total, token_ones, token_length} = token[1];
      3'd2:    {token_total, token_ones, token_length} = token[2];
      3'd3:    {token_total, token_ones, token_length} = token[3];
      default: {token_total, token_ones, token_length} = token[4];
    endcase
    token_invalid = (token_length == 5'd0);
    if (token_invalid) begin
      token_length = 5'd16;
    end
  end

  // TOTAL_ZEROS DECODE
  always_comb begin
    total_zeros  = 4'd0;
    zeros_length = 4'd0;
    for (int t = 0; t < 15; t++) begin
      for (int z = 0; z < 16; z++) begin
        if (!chroma_dc && total == 5'(t + 1)
            && code_match(head, {1'b0, ZEROS_LENGTH[(239-16*t-z)*4 +: 4]}, {2'd0, ZEROS_CODE[(239-16*t-z)*4 +: 4]})) begin
          total_zeros  = total_zeros | 4'(z);
          zeros_length = zeros_length | ZEROS_LENGTH[(239-16*t-z)*4 +: 4];
        end
      end
    end
    for (int t = 0; t < 3; t++) begin
      for (int z = 0; z < 4; z++) begin
        if (chroma_dc && total == 5'(t + 1)
            && code_match(head, {1'b0, CHROMA_ZEROS_LENGTH[(11-4*t-z)*4 +: 4]}, {2'd0, CHROMA_ZEROS_CODE[(11-4*t-z)*4 +: 4]})) begin
          total_zeros  = total_zeros | 4'(z);
          zeros_length = zeros_length | CHROMA_ZEROS_LENGTH[(11-4*t-z)*4 +: 4];
        end
      end
    end
  end

  // RUN_BEFORE DECODE
  assign run_row = (zeros_left > 4'd6) ? 3'd6 : 3'(zeros_left - 4'd1);

  always_comb begin
    run        = 4'd0;
    run_length = 4'd0;
    for (int r = 0; r < 7; r++) begin
      for (int k = 0; k < 16; k++) begin
        if (run_row == 3'(r) && code_match(head, {1'b0, RUN_LENGTH[(111-16*r-k)*4 +: 4]}, {2'd0, RUN_CODE[(111-16*r-k)*4 +: 4]})) begin
          run        = run | 4'(k);
          run_length = run_length | RUN_LENGTH[(111-16*r-k)*4 +: 4];
        end
      end
    end
  end

endmodule
