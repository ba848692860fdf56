// MPEG-2 block decoder: intra DC, run and level pairs through the table engine, escape and end of block.
module vld_mpeg2_block (
  input  logic         clk,
  input  logic         rst,

  // COMMAND
  input  logic         start,
  input  logic [6:0]   operand,         // block in [3:0], intra in [4], component in [6:5]
  input  logic [31:0]  mode,
  input  logic [31:0]  table_dct,
  input  logic [31:0]  table_dc,
  input  logic         dc_reset,
  output logic         done,

  // WINDOW
  input  logic [31:0]  bits,
  input  logic         ready,
  output logic         advance,
  output logic [5:0]   advance_length,

  // TABLE READS
  output logic         tbl_rd_en,
  output logic [8:0]   tbl_rd_row,
  input  logic [127:0] tbl_rd_data,
  input  logic         tbl_rd_stall,

  // COEFFICIENTS
  output logic         coef_valid,
  output logic [9:0]   coef_index,
  output logic [15:0]  coef_value,

  // STATUS
  output logic         syntax_error     // an invalid code or a value out of range, one cycle later
);

  typedef enum logic [2:0] {
    IDLE,
    DC_LOOKUP,
    DC_DATA,
    DC_DIFFERENTIAL,
    COEF_LOOKUP,
    COEF_DATA,
    ESCAPE
  } state_t;

  state_t       state;
  logic [3:0]   block;
  logic [1:0]   component;
  logic         intra;
  logic         first;
  logic         nested;
  logic [11:0]  descriptor;
  logic [2:0]   entry;
  logic [6:0]   scan;
  logic [3:0]   dc_size;
  logic [11:0]  predictor [3];

  logic [8:0]   row;
  logic [2:0]   entry_now;
  logic         leaf;
  logic [3:0]   leaf_length;
  logic [10:0]  leaf_value;
  logic [11:0]  node_descriptor;
  logic [3:0]   node_length;

  logic [11:0]  coef_descriptor;
  logic [11:0]  start_dc_descriptor;
  logic [4:0]   run;
  logic [5:0]   level;
  logic [31:0]  after_code;

  logic [15:0]  differential_bits;
  logic [11:0]  differential;
  logic [12:0]  dc_sum;
  logic [11:0]  dc_value;
  logic [11:0]  reset_value;
  logic         dc_pending;
  logic [11:0]  dc_held;
  logic         dc_negative;
  logic         dc_high;

  logic         emit;
  logic [6:0]   emit_scan;
  logic [15:0]  emit_value;
  logic         finish;
  logic [11:0]  escape_level;
  logic         fault;
  logic         escape_fault;

  // TABLE ACCESS
  vld_lookup u_lookup (
    .bits            (bits),
    .descriptor      (descriptor),
    .row             (row),
    .entry           (entry_now),
    .row_data        (tbl_rd_data),
    .held_entry      (entry),
    .leaf            (leaf),
    .leaf_length     (leaf_length),
    .leaf_value      (leaf_value),
    .node_descriptor (node_descriptor),
    .node_length     (node_length)
  );

  // intra_vlc_format selects B.15 for intra blocks.
  assign coef_descriptor     = (intra && mode[3]) ? table_dct[23:12] : table_dct[11:0];
  assign start_dc_descriptor = (operand[6:5] == 2'd0) ? table_dc[11:0] : table_dc[23:12];

  assign run          = leaf_value[10:6];
  assign level        = leaf_value[5:0];
  assign after_code   = bits << leaf_length;
  assign escape_level = bits[25:14];

  // DC DIFFERENTIAL
  // A differential whose first bit is 0 is negative, and 2^size - 1 is taken off its value.
  assign differential_bits = (dc_size == 4'd0) ? 16'd0 : 16'(bits >> (6'd32 - {2'd0, dc_size}));

  always_comb begin
    if (dc_size == 4'd0) begin
      differential = 12'd0;
    end else if (differential_bits[dc_size - 4'd1]) begin
      differential = differential_bits[11:0];
    end else begin
      differential = differential_bits[11:0] - ((12'd1 << dc_size) - 12'd1);
    end
  end

  always_comb begin
    case (component)
      2'd0:    dc_sum = {1'b0, predictor[0]} + {differential[11], differential};
      2'd1:    dc_sum = {1'b0, predictor[1]} + {differential[11], differential};
      default: dc_sum = {1'b0, predictor[2]} + {differential[11], differential};
    endcase
  end

  assign dc_value = dc_sum[11:0];

  assign reset_value = 12'd128 << mode[6:5];

  // CONTROL
  always_comb begin
    advance        = 1'b0;
    advance_length = 6'd0;
    tbl_rd_en      = 1'b0;
    tbl_rd_row     = row;
    emit           = 1'b0;
    emit_scan      = scan;
    emit_value     = 16'd0;
    finish         = 1'b0;
    case (state)
      DC_LOOKUP: begin
        tbl_rd_en = ready;
      end
      DC_DATA: begin
        advance        = 1'b1;
        advance_length = leaf ? {2'd0, leaf_length} : {2'd0, node_length};
      end
      DC_DIFFERENTIAL: begin
        if (ready) begin
          advance        = 1'b1;
          advance_length = {2'd0, dc_size};
        end
      end
      COEF_LOOKUP: begin
        // The DC value is sent from its predictor in the first lookup cycle of an intra block.
        if (dc_pending) begin
          emit       = (dc_held != 12'd0);
          emit_scan  = 7'd0;
          emit_value = {{4{dc_held[11]}}, dc_held};
        end
        if (ready) begin
          if (first && !intra && !nested && bits[31]) begin
            advance        = 1'b1;
            advance_length = 6'd2;
            emit           = 1'b1;
            emit_value     = bits[30] ? 16'hFFFF : 16'd1;
          end else begin
            tbl_rd_en = 1'b1;
          end
        end
      end
      COEF_DATA: begin
        advance = 1'b1;
        if (!leaf) begin
          advance_length = {2'd0, node_length};
        end else if (level == 6'd0) begin
          advance_length = {2'd0, leaf_length};
          finish         = (run == 5'd0);
        end else begin
          advance_length = {2'd0, leaf_length} + 6'd1;
          emit           = 1'b1;
          emit_scan      = scan + {2'd0, run};
          emit_value     = after_code[31] ? -{10'd0, level} : {10'd0, level};
        end
      end
      ESCAPE: begin
        if (ready) begin
          advance        = 1'b1;
          advance_length = 6'd18;
          emit           = 1'b1;
          emit_scan      = scan + {1'b0, bits[31:26]};
          emit_value     = {{4{escape_level[11]}}, escape_level};
        end
      end
      default: begin
      end
    endcase
  end

  // STATE
  // The window does not move between a lookup and its data cycle, so the data cycle needs no ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= finish;
      case (state)
        IDLE: begin
          if (start) begin
            state <= operand[4] ? DC_LOOKUP : COEF_LOOKUP;
          end
        end
        DC_LOOKUP: begin
          if (ready && !tbl_rd_stall) begin
            state <= DC_DATA;
          end
        end
        DC_DATA: begin
          state <= leaf ? DC_DIFFERENTIAL : DC_LOOKUP;
        end
        DC_DIFFERENTIAL: begin
          if (ready) begin
            state <= COEF_LOOKUP;
          end
        end
        COEF_LOOKUP: begin
          if (tbl_rd_en && !tbl_rd_stall) begin
            state <= COEF_DATA;
          end
        end
        COEF_DATA: begin
          if (finish) begin
            state <= IDLE;
          end else if (leaf && level == 6'd0 && run == 5'd1) begin
            state <= ESCAPE;
          end else begin
            state <= COEF_LOOKUP;
          end
        end
        ESCAPE: begin
          if (ready) begin
            state <= COEF_LOOKUP;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        dc_pending <= 1'b0;
        block      <= operand[3:0];
        component  <= operand[6:5];
        intra      <= operand[4];
        first      <= 1'b1;
        nested     <= 1'b0;
        scan       <= operand[4] ? 7'd1 : 7'd0;
        descriptor <= operand[4] ? start_dc_descriptor : table_dct[11:0];
      end
      DC_LOOKUP: begin
        entry <= entry_now;
      end
      DC_DATA: begin
        if (leaf) begin
          dc_size <= leaf_value[3:0];
        end else begin
          descriptor <= node_descriptor;
        end
      end
      DC_DIFFERENTIAL: begin
        descriptor  <= coef_descriptor;
        dc_pending  <= ready;
        dc_held     <= dc_value;
        dc_negative <= dc_sum[12];
      end
      COEF_LOOKUP: begin
        entry      <= entry_now;
        dc_pending <= 1'b0;
        if (emit) begin
          scan  <= 7'd1;
          first <= 1'b0;
        end
      end
      COEF_DATA: begin
        if (!leaf) begin
          descriptor <= node_descriptor;
          nested     <= 1'b1;
        end else begin
          descriptor <= coef_descriptor;
          nested     <= 1'b0;
          if (emit) begin
            scan  <= emit_scan + 7'd1;
            first <= 1'b0;
          end
        end
      end
      ESCAPE: begin
        if (emit) begin
          scan  <= emit_scan + 7'd1;
          first <= 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // SYNTAX ERRORS
  // A code without a table entry reads as its entry, end of block in the DCT tables, and the block decodes
  // on after every fault as it would otherwise. The unit's error flag stops the rest. The DC value is checked
  // from its register in the first lookup cycle, against 0 to 2^(8 + intra_dc_precision) - 1.
  always_comb begin
    case (mode[6:5])
      2'd0:    dc_high = (dc_held[11:8] != 4'd0);
      2'd1:    dc_high = (dc_held[11:9] != 3'd0);
      2'd2:    dc_high = (dc_held[11:10] != 2'd0);
      default: dc_high = dc_held[11];
    endcase
  end

  always_comb begin
    fault = 1'b0;
    case (state)
      DC_DATA, COEF_DATA: begin
        fault = leaf && (leaf_length == 4'd0);
      end
      COEF_LOOKUP: begin
        fault = dc_pending && (dc_negative || dc_high);
      end
      default: begin
      end
    endcase
    if (emit && emit_scan[6]) begin
      fault = 1'b1;
    end
  end

  // An escape level of 0 or -2048 is found in the coefficient register, which keeps the check off the
  // window's bits. No other value sent has its low 11 bits clear before a fault: the first non-intra
  // coefficient is 1 or -1, a table level is 1 to 40 and a DC value of 0 is not sent.
  assign escape_fault = coef_valid && (coef_value[10:0] == 11'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      syntax_error <= 1'b0;
    end else begin
      syntax_error <= fault || escape_fault;
    end
  end

  // DC PREDICTORS
  always_ff @(posedge clk) begin
    if (rst || dc_reset) begin
      for (int i = 0; i < 3; i++) begin
        predictor[i] <= reset_value;
      end
    end else if (state == DC_DIFFERENTIAL && ready) begin
      case (component)
        2'd0:    predictor[0] <= dc_value;
        2'd1:    predictor[1] <= dc_value;
        default: predictor[2] <= dc_value;
      endcase
    end
  end

  // COEFFICIENT OUTPUT
  // Zeros are never written. Positions are block * 64 + scan index.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
      coef_index <= 10'd0;
      coef_value <= 16'd0;
    end else begin
      coef_valid <= emit;
      if (emit) begin
        coef_index <= {block, emit_scan[5:0]};
        coef_value <= emit_value;
      end else begin
        coef_index <= 10'd0;
        coef_value <= 16'd0;
      end
    end
  end

endmodule
