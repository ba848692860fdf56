// Shared constants of the VLD: operations, flow codes and register numbers.
package vld_pkg;

  // OPERATIONS
  localparam logic [4:0] OP_NOP      = 5'd0;
  localparam logic [4:0] OP_GETU     = 5'd1;
  localparam logic [4:0] OP_PEEK     = 5'd2;
  localparam logic [4:0] OP_SKIP     = 5'd3;
  localparam logic [4:0] OP_UE       = 5'd4;
  localparam logic [4:0] OP_SE       = 5'd5;
  localparam logic [4:0] OP_TE       = 5'd6;
  localparam logic [4:0] OP_ME       = 5'd7;
  localparam logic [4:0] OP_VLC      = 5'd8;
  localparam logic [4:0] OP_ALIGN    = 5'd9;
  localparam logic [4:0] OP_MORE     = 5'd10;
  localparam logic [4:0] OP_EOU      = 5'd11;
  localparam logic [4:0] OP_NEXTUNIT = 5'd12;
  localparam logic [4:0] OP_ALU      = 5'd13;
  localparam logic [4:0] OP_LOOP     = 5'd14;
  localparam logic [4:0] OP_MBSTART  = 5'd15;
  localparam logic [4:0] OP_MBEND    = 5'd16;
  localparam logic [4:0] OP_UNITEND  = 5'd17;
  localparam logic [4:0] OP_RESID    = 5'd18;
  localparam logic [4:0] OP_M2BLK    = 5'd19;
  localparam logic [4:0] OP_IMODES   = 5'd20;
  localparam logic [4:0] OP_MVD      = 5'd21;
  localparam logic [4:0] OP_MVSKIP   = 5'd22;
  localparam logic [4:0] OP_M2MV     = 5'd23;
  localparam logic [4:0] OP_M2RESET  = 5'd24;
  localparam logic [4:0] OP_TSTAGE   = 5'd25;
  localparam logic [4:0] OP_TWRITE   = 5'd26;
  localparam logic [4:0] OP_RECORD   = 5'd27;
  localparam logic [4:0] OP_PCM      = 5'd28;

  // FLOW
  localparam logic [3:0] FLOW_NEXT = 4'd0;
  localparam logic [3:0] FLOW_JUMP = 4'd1;
  localparam logic [3:0] FLOW_BZ   = 4'd2;
  localparam logic [3:0] FLOW_BNZ  = 4'd3;
  localparam logic [3:0] FLOW_BNEG = 4'd4;
  localparam logic [3:0] FLOW_DISP = 4'd5;
  localparam logic [3:0] FLOW_CALL = 4'd6;
  localparam logic [3:0] FLOW_RET  = 4'd7;

  // ALU OPERATIONS
  localparam logic [3:0] ALU_ADD  = 4'd0;
  localparam logic [3:0] ALU_SUB  = 4'd1;
  localparam logic [3:0] ALU_AND  = 4'd2;
  localparam logic [3:0] ALU_OR   = 4'd3;
  localparam logic [3:0] ALU_XOR  = 4'd4;
  localparam logic [3:0] ALU_SHL  = 4'd5;
  localparam logic [3:0] ALU_SHR  = 4'd6;
  localparam logic [3:0] ALU_SAR  = 4'd7;
  localparam logic [3:0] ALU_MOV  = 4'd8;
  localparam logic [3:0] ALU_SLT  = 4'd9;
  localparam logic [3:0] ALU_SEQ  = 4'd10;
  localparam logic [3:0] ALU_MIN  = 4'd11;
  localparam logic [3:0] ALU_MAX  = 4'd12;
  localparam logic [3:0] ALU_SLTU = 4'd13;

  // SYNTAX REGISTERS READ BY THE UNITS
  localparam int REG_MB_X        = 16;
  localparam int REG_MB_Y        = 17;
  localparam int REG_PIC_W       = 18;
  localparam int REG_MB_TYPE     = 19;
  localparam int REG_CBP         = 20;
  localparam int REG_QP          = 21;
  localparam int REG_SLICE_XY    = 22;
  localparam int REG_MODE        = 23;
  localparam int REG_F_CODE      = 24;
  localparam int REG_TBL_DCT     = 25;
  localparam int REG_TBL_DC      = 26;
  localparam int REG_CHROMA_PRED = 27;
  localparam int REG_NUM_REF     = 28;

  // RECORD KINDS
  localparam logic [3:0] REC_HEADER = 4'd1;
  localparam logic [3:0] REC_MODES  = 4'd2;
  localparam logic [3:0] REC_VECTOR = 4'd3;
  localparam logic [3:0] REC_UNIT   = 4'd15;

endpackage
