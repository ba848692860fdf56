// Shared Exp-Golomb decoder for ue, se, te and me fields.
module vld_expgolomb (
  input  logic [31:0] bits,            // next bits, first in bit 31
  input  logic        second,          // second cycle of a long code
  input  logic [4:0]  held_zeros,      // leading zeros taken in the first cycle
  input  logic        signed_map,      // se
  input  logic        truncated_one,   // te with a range of 1
  input  logic        mapped,          // me
  input  logic        inter,           // me inter column
  output logic [4:0]  zeros,           // leading zeros, 31 for 31 or more
  output logic        done,            // the field completes this cycle
  output logic [5:0]  length,          // bits taken this cycle
  output logic [31:0] value
);

  logic [4:0]  count;
  logic [31:0] code;                 // code number plus one
  logic [30:0] half;
  logic [11:0] cbp_pair;             // intra column, inter column

  // LEADING ZEROS
  always_comb begin
    count = 5'd31;
    for (int i = 1; i <= 31; i++) begin
      if (bits[i]) begin
        count = 5'(31 - i);
      end
    end
  end

  assign zeros = count;

  // CODE NUMBER PLUS ONE
  // Codes of up to 9 bits are taken in the first cycle. Otherwise the first cycle takes the leading
  // zeros and the second the marker bit and the info bits, so codes of up to 63 bits are decoded.
  // me always takes the second cycle. The maps work on the code number plus one.
  always_comb begin
    if (second) begin
      code = bits >> (5'd31 - held_zeros);
    end else begin
      code = {23'd0, bits[31:23] >> (5'd8 - {count[3:0], 1'b0})};
    end
  end

  assign half = code[31:1];
  assign done = second || truncated_one || (count <= 5'd4 && !mapped);

  always_comb begin
    if (truncated_one) begin
      length = 6'd1;
    end else if (second) begin
      length = {1'b0, held_zeros} + 6'd1;
    end else if (done) begin
      length = {count, 1'b1};
    end else begin
      length = {1'b0, count};
    end
  end

  // MAPPING
  always_comb begin
    if (truncated_one) begin
      value = {31'd0, !bits[31]};
    end else if (signed_map) begin
      value = code[0] ? -{1'b0, half} : {1'b0, half};
    end else if (mapped) begin
      value = {26'd0, inter ? cbp_pair[5:0] : cbp_pair[11:6]};
    end else begin
      value = code - 32'd1;
    end
  end

  // CODED BLOCK PATTERN
  // ITU-T H.264 Table 9-4 for ChromaArrayType 1 and 2, by code number plus one.
  // Code numbers above 47 give 0.
  always_comb begin
    case (code[31:6] == 26'd0 ? code[5:0] : 6'd0)
      6'd1:  cbp_pair = {6'd47, 6'd0};
      6'd2:  cbp_pair = {6'd31, 6'd16};
      6'd3:  cbp_pair = {6'd15, 6'd1};
      6'd4:  cbp_pair = {6'd0, 6'd2};
      6'd5:  cbp_pair = {6'd23, 6'd4};
      6'd6:  cbp_pair = {6'd27, 6'd8};
      6'd7:  cbp_pair = {6'd29, 6'd32};
      6'd8:  cbp_pair = {6'd30, 6'd3};
      6'd9:  cbp_pair = {6'd7, 6'd5};
      6'd10: cbp_pair = {6'd11, 6'd10};
      6'd11: cbp_pair = {6'd13, 6'd12};
      6'd12: cbp_pair = {6'd14, 6'd15};
      6'd13: cbp_pair = {6'd39, 6'd47};
      6'd14: cbp_pair = {6'd43, 6'd7};
      6'd15: cbp_pair = {6'd45, 6'd11};
      6'd16: cbp_pair = {6'd46, 6'd13};
      6'd17: cbp_pair = {6'd16, 6'd14};
      6'd18: cbp_pair = {6'd3, 6'd6};
      6'd19: cbp_pair = {6'd5, 6'd9};
      6'd20: cbp_pair = {6'd10, 6'd31};
      6'd21: cbp_pair = {6'd12, 6'd35};
      6'd22: cbp_pair = {6'd19, 6'd37};
      6'd23: cbp_pair = {6'd21, 6'd42};
      6'd24: cbp_pair = {6'd26, 6'd44};
      6'd25: cbp_pair = {6'd28, 6'd33};
      6'd26: cbp_pair = {6'd35, 6'd34};
      6'd27: cbp_pair = {6'd37, 6'd36};
      6'd28: cbp_pair = {6'd42, 6'd40};
      6'd29: cbp_pair = {6'd44, 6'd39};
      6'd30: cbp_pair = {6'd1, 6'd43};
      6'd31: cbp_pair = {6'd2, 6'd45};
      6'd32: cbp_pair = {6'd4, 6'd46};
      6'd33: cbp_pair = {6'd8, 6'd17};
      6'd34: cbp_pair = {6'd17, 6'd18};
      6'd35: cbp_pair = {6'd18, 6'd20};
      6'd36: cbp_pair = {6'd20, 6'd24};
      6'd37: cbp_pair = {6'd24, 6'd19};
      6'd38: cbp_pair = {6'd6, 6'd21};
      6'd39: cbp_pair = {6'd9, 6'd26};
      6'd40: cbp_pair = {6'd22, 6'd28};
      6'd41: cbp_pair = {6'd25, 6'd23};
      6'd42: cbp_pair = {6'd32, 6'd27};
      6'd43: cbp_pair = {6'd33, 6'd29};
      6'd44: cbp_pair = {6'd34, 6'd30};
      6'd45: cbp_pair = {6'd36, 6'd22};
      6'd46: cbp_pair = {6'd40, 6'd25};
      6'd47: cbp_pair = {6'd38, 6'd38};
      6'd48: cbp_pair = {6'd41, 6'd41};
      default: cbp_pair = {6'd0, 6'd0};
    endcase
  end

endmodule
