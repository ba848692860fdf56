// H.264 CAVLC residual decoder for one 4:2:0 macroblock, one symbol a cycle.
module vld_cavlc (
  input  logic         clk,
  input  logic         rst,

  // COMMAND
  input  logic         start,
  input  logic         intra16,
  input  logic [5:0]   cbp,
  output logic         done,

  // WINDOW
  input  logic [31:0]  bits,
  input  logic         ready,
  output logic         advance,
  output logic [5:0]   advance_length,
  output logic         long_step,       // a step of a long level code, which the window takes in place of the length
  output logic [4:0]   long_length,

  // MACROBLOCK CONTEXT
  input  logic         mb_start,
  input  logic         mb_end,
  input  logic [31:0]  above_counts,
  input  logic         above_avail,
  input  logic         left_avail,
  output logic [31:0]  bottom_counts,

  // COEFFICIENTS
  output logic         coef_valid,
  output logic [9:0]   coef_index,
  output logic [15:0]  coef_value,

  // STATUS
  output logic         syntax_error     // an invalid code or a value beyond the block, one cycle later
);

  typedef enum logic [2:0] {
    IDLE,
    TOKEN,
    LEVEL,
    ZEROS,
    RUN,
    LEVEL_LONG
  } state_t;

  typedef enum logic [2:0] {
    KIND_START,
    KIND_DC16,
    KIND_LUMA,
    KIND_CHROMA_DC,
    KIND_CHROMA_AC,
    KIND_DONE
  } kind_t;

  state_t       state;
  kind_t        kind;
  logic         component;
  logic [3:0]   index;
  logic [2:0]   token_table;
  logic         intra16_held;
  logic [5:0]   cbp_held;

  logic [4:0]   total;
  logic [1:0]   ones;
  logic [4:0]   level_index;
  logic [2:0]   suffix_length;
  logic [3:0]   zeros_left;
  logic [3:0]   position;
  logic [4:0]   emit_index;
  logic [15:0]  levels [16];          // levelCode of each level, highest frequency first

  logic [3:0]   luma_count   [16];
  logic [3:0]   chroma_count [8];    // component * 4 + block
  logic [3:0]   luma_left    [4];    // by row
  logic [3:0]   chroma_left  [4];    // component * 2 + row

  // BLOCK WALK
  logic [7:0]   first_block;
  logic [7:0]   follow_block;
  logic [2:0]   first_table;
  logic [2:0]   follow_table;
  logic [63:0]  luma_flat;
  logic [31:0]  chroma_flat;
  logic [15:0]  luma_left_flat;
  logic [15:0]  chroma_left_flat;
  kind_t        next_kind;
  logic         next_component;
  logic [3:0]   next_index;
  logic [2:0]   next_table;

  // DECODE
  logic [4:0]   token_total;
  logic [1:0]   token_ones;
  logic [4:0]   token_length;
  logic [3:0]   total_zeros;
  logic [3:0]   zeros_length;
  logic [3:0]   run;
  logic [3:0]   run_length;
  logic         token_invalid;
  logic [31:0]  after_token;

  logic [4:0]   prefix;
  logic [4:0]   suffix_size;
  logic [31:0]  after_prefix;
  logic [13:0]  suffix;
  logic [15:0]  level_code;
  logic [15:0]  level_offset;
  logic [15:0]  level_base;
  logic [15:0]  emit_code;
  logic [15:0]  emit_magnitude;
  logic [2:0]   suffix_effective;
  logic [15:0]  threshold;            // levelCode that raises suffixLength
  logic [2:0]   suffix_next;

  logic         long_start;           // 18 zeros: a prefix of 18 or 19, read in two steps
  logic         long_19;
  logic [15:0]  long_suffix;
  logic [16:0]  long_code;
  logic         long_fault;
  logic [2:0]   long_suffix_next;

  logic [4:0]   max_coefficients;
  logic         ac_block;
  logic         block_end;
  logic         emit;
  logic [3:0]   emit_position;
  logic [15:0]  emit_value;
  logic [3:0]   zeros_position;
  logic [3:0]   run_position;
  logic         fault;

  // TABLES
  vld_cavlc_tables u_tables (
    .bits          (bits),
    .token_table   (token_table),
    .total         (total),
    .chroma_dc     (kind == KIND_CHROMA_DC),
    .zeros_left    (zeros_left),
    .token_total   (token_total),
    .token_ones    (token_ones),
    .token_length  (token_length),
    .token_invalid (token_invalid),
    .total_zeros   (total_zeros),
    .zeros_length  (zeros_length),
    .run           (run),
    .run_length    (run_length)
  );

  // NEXT BLOCK
  // Blocks follow the residual() order for 4:2:0 (Intra16x16 DC, luma by 8x8 group, chroma DC, chroma AC).
  // The result is {kind, component, index}.
  function automatic logic [7:0] walk(input kind_t from_kind, input logic from_component,
                                      input logic [3:0] from_index, input logic [5:0] pattern,
                                      input logic from_intra16);
    kind_t      to_kind;
    logic       to_component;
    logic [3:0] to_index;
    logic [2:0] group;
    logic       found;
    to_kind      = KIND_DONE;
    to_component = 1'b0;
    to_index     = 4'd0;
    found        = 1'b0;
    case (from_kind)
      KIND_START: group = 3'd0;
      KIND_DC16:  group = 3'd0;
      KIND_LUMA:  group = {1'b0, from_index[3:2]} + 3'd1;
      default:    group = 3'd4;
    endcase
    for (int g = 3; g >= 0; g--) begin
      if (3'(g) >= group && pattern[g]) begin
        found    = 1'b1;
        to_index = {2'(g), 2'd0};
      end
    end
    if (found) begin
      to_kind = KIND_LUMA;
    end else if (pattern[5:4] != 2'd0) begin
      to_kind = KIND_CHROMA_DC;
    end
    case (from_kind)
      KIND_START: begin
        if (from_intra16) begin
          to_kind  = KIND_DC16;
          to_index = 4'd0;
        end
      end
      KIND_LUMA: begin
        if (from_index[1:0] != 2'd3) begin
          to_kind  = KIND_LUMA;
          to_index = from_index + 4'd1;
        end
      end
      KIND_CHROMA_DC: begin
        to_index = 4'd0;
        if (!from_component) begin
          to_kind      = KIND_CHROMA_DC;
          to_component = 1'b1;
        end else if (pattern[5]) begin
          to_kind = KIND_CHROMA_AC;
        end else begin
          to_kind = KIND_DONE;
        end
      end
      KIND_CHROMA_AC: begin
        if (from_index[1:0] != 2'd3) begin
          to_kind      = KIND_CHROMA_AC;
          to_component = from_component;
          to_index     = from_index + 4'd1;
        end else if (!from_component) begin
          to_kind      = KIND_CHROMA_AC;
          to_component = 1'b1;
          to_index     = 4'd0;
        end else begin
          to_kind  = KIND_DONE;
          to_index = 4'd0;
        end
      end
      default: begin
      end
    endcase
    walk = {to_kind, to_component, to_index};
  endfunction

  // NC OF A BLOCK
  // Luma block b sits at x = {b[2], b[0]} and y = {b[3], b[1]} in 4x4 units.
  // Counts of blocks that the coded block pattern left out stay at 0 from MBSTART.
  function automatic logic [2:0] table_of(input kind_t block_kind, input logic block_component,
                                          input logic [3:0] block_index, input logic [63:0] luma,
                                          input logic [31:0] chroma, input logic [15:0] luma_side,
                                          input logic [15:0] chroma_side, input logic [31:0] above,
                                          input logic above_ok, input logic left_ok);
    logic [1:0] x;
    logic [1:0] y;
    logic [1:0] x_left;
    logic [1:0] y_up;
    logic [3:0] count_a;
    logic [3:0] count_b;
    logic       avail_a;
    logic       avail_b;
    logic [4:0] nc;
    x       = {block_index[2], block_index[0]};
    y       = {block_index[3], block_index[1]};
    x_left  = x - 2'd1;
    y_up    = y - 2'd1;
    count_a = 4'd0;
    count_b = 4'd0;
    avail_a = 1'b0;
    avail_b = 1'b0;
    if (block_kind == KIND_CHROMA_AC) begin
      x = {1'b0, block_index[0]};
      y = {1'b0, block_index[1]};
      if (x[0]) begin
        count_a = chroma[4*{block_component, block_index[1:0] - 2'd1} +: 4];
        avail_a = 1'b1;
      end else begin
        count_a = chroma_side[4*{block_component, y[0]} +: 4];
        avail_a = left_ok;
      end
      if (y[0]) begin
        count_b = chroma[4*{block_component, block_index[1:0] - 2'd2} +: 4];
        avail_b = 1'b1;
      end else begin
        count_b = above[16 + 8*block_component + 4*x[0] +: 4];
        avail_b = above_ok;
      end
    end else begin
      if (x != 2'd0) begin
        count_a = luma[4*{y[1], x_left[1], y[0], x_left[0]} +: 4];
        avail_a = 1'b1;
      end else begin
        count_a = luma_side[4*y +: 4];
        avail_a = left_ok;
      end
      if (y != 2'd0) begin
        count_b = luma[4*{y_up[1], x[1], y_up[0], x[0]} +: 4];
        avail_b = 1'b1;
      end else begin
        count_b = above[4*x +: 4];
        avail_b = above_ok;
      end
    end
    if (avail_a && avail_b) begin
      nc = ({1'b0, count_a} + {1'b0, count_b} + 5'd1) >> 1;
    end else if (avail_a) begin
      nc = {1'b0, count_a};
    end else if (avail_b) begin
      nc = {1'b0, count_b};
    end else begin
      nc = 5'd0;
    end
    if (block_kind == KIND_CHROMA_DC) begin
      table_of = 3'd4;
    end else if (nc < 5'd2) begin
      table_of = 3'd0;
    end else if (nc < 5'd4) begin
      table_of = 3'd1;
    end else if (nc < 5'd8) begin
      table_of = 3'd2;
    end else begin
      table_of = 3'd3;
    end
  endfunction

  // The first block of a macroblock is found from the command itself and the following blocks from
  // the current one, so start only picks between the two at the end of the path.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      luma_flat[4*i +: 4] = luma_count[i];
    end
    for (int i = 0; i < 8; i++) begin
      chroma_flat[4*i +: 4] = chroma_count[i];
    end
    for (int i = 0; i < 4; i++) begin
      luma_left_flat[4*i +: 4]   = luma_left[i];
      chroma_left_flat[4*i +: 4] = chroma_left[i];
    end
  end

  assign first_block  = walk(KIND_START, 1'b0, 4'd0, cbp, intra16);
  assign follow_block = walk(kind, component, index, cbp_held, intra16_held);
  assign first_table  = table_of(kind_t'(first_block[7:5]), first_block[4], first_block[3:0], luma_flat,
                                 chroma_flat, luma_left_flat, chroma_left_flat, above_counts, above_avail,
                                 left_avail);
  assign follow_table = table_of(kind_t'(follow_block[7:5]), follow_block[4], follow_block[3:0], luma_flat,
                                 chroma_flat, luma_left_flat, chroma_left_flat, above_counts, above_avail,
                                 left_avail);

  assign next_kind      = start ? kind_t'(first_block[7:5]) : kind_t'(follow_block[7:5]);
  assign next_component = start ? first_block[4] : follow_block[4];
  assign next_index     = start ? first_block[3:0] : follow_block[3:0];
  assign next_table     = start ? first_table : follow_table;

  // BLOCK GEOMETRY
  always_comb begin
    ac_block = 1'b0;
    case (kind)
      KIND_DC16:      max_coefficients = 5'd16;
      KIND_CHROMA_DC: max_coefficients = 5'd4;
      KIND_CHROMA_AC: max_coefficients = 5'd15;
      default:        max_coefficients = intra16_held ? 5'd15 : 5'd16;
    endcase
    if (kind == KIND_CHROMA_AC || (kind == KIND_LUMA && intra16_held)) begin
      ac_block = 1'b1;
    end
  end

  // LEVEL DECODE
  // level_prefix up to 17 fits the 32-bit window (codes of 32 bits and levels up to 14,816).
  // Longer codes take a second step, below.
  always_comb begin
    prefix = 5'd18;
    for (int i = 0; i <= 17; i++) begin
      if (bits[14+i]) begin
        prefix = 5'(17 - i);
      end
    end
    if (prefix == 5'd14 && suffix_length == 3'd0) begin
      suffix_size = 5'd4;
    end else if (prefix >= 5'd15) begin
      suffix_size = prefix - 5'd3;
    end else begin
      suffix_size = {2'd0, suffix_length};
    end
    after_prefix = bits << (prefix + 5'd1);
    suffix       = after_prefix[31:18] >> (5'd14 - suffix_size);
    level_offset = 16'd0;
    if (prefix >= 5'd15 && suffix_length == 3'd0) begin
      level_offset = level_offset | 16'd15;
    end
    if (prefix == 5'd16) begin
      level_offset = level_offset | 16'd4096;
    end
    if (prefix >= 5'd17) begin
      level_offset = level_offset | 16'd12288;
    end
    if (level_index == {3'd0, ones} && ones != 2'd3) begin
      level_offset = level_offset + 16'd2;
    end
    level_base = ({12'd0, (prefix > 5'd15) ? 4'd15 : prefix[3:0]} << suffix_length) + level_offset;
    level_code = level_base + {2'd0, suffix};
    suffix_effective = (suffix_length == 3'd0) ? 3'd1 : suffix_length;
    threshold        = 16'd3 << suffix_effective;
    if (level_code >= threshold && suffix_effective < 3'd6) begin
      suffix_next = suffix_effective + 3'd1;
    end else begin
      suffix_next = suffix_effective;
    end
  end

  // LONG LEVEL DECODE
  // The first step drops the 18 leading zeros. In the second the window starts with 1 for prefix 18 (15-bit
  // suffix) or 01 for prefix 19 (16-bit suffix). A prefix of 20 or more is decoded on as 19 and flagged.
  // Only a prefix of 19 can leave the 16-bit range: levelCode 65,534 and above 65,535 give levels beyond
  // -32,768 to 32,767.
  assign long_start = (bits[31:14] == 18'd0);
  assign long_19    = !bits[31];

  always_comb begin
    long_suffix = long_19 ? bits[29:14] : {1'b0, bits[30:16]};
    long_code   = ({13'd0, 4'd15} << suffix_length) + {1'b0, long_suffix};
    long_code   = long_code + (long_19 ? 17'd61440 : 17'd28672);
    if (suffix_length == 3'd0) begin
      long_code = long_code + 17'd15;
    end
    if (level_index == {3'd0, ones} && ones != 2'd3) begin
      long_code = long_code + 17'd2;
    end
    long_fault = (long_19 && !bits[30]) || long_code[16] || (long_code[15:0] == 16'hFFFE);
    if (suffix_effective < 3'd6) begin
      long_suffix_next = suffix_effective + 3'd1;
    end else begin
      long_suffix_next = suffix_effective;
    end
  end

  // LEVEL VALUE
  // Levels are held as levelCode and turned into values when they are sent, which keeps the
  // adders out of the decode cycle. The magnitude is levelCode / 2 + 1, negative for an odd code.
  assign emit_magnitude = (emit_code >> 1) + 16'd1;
  assign emit_value     = emit_code[0] ? -emit_magnitude : emit_magnitude;

  // LONG STEPS
  // The window takes a long code's steps from their own length, which keeps them out of the adder of the
  // other lengths. The first step moves 18 bits, the second 16 for prefix 18 and 18 for prefix 19.
  assign long_step   = ready && ((state == LEVEL && long_start) || state == LEVEL_LONG);
  assign long_length = (state == LEVEL_LONG && !long_19) ? 5'd16 : 5'd18;

  // CONTROL
  assign after_token    = bits << token_length;
  assign zeros_position = 4'(total + {1'b0, total_zeros} - 5'd1);
  assign run_position   = position - 4'd1 - run;

  always_comb begin
    advance        = 1'b0;
    advance_length = 6'd0;
    block_end      = 1'b0;
    emit           = 1'b0;
    emit_position  = 4'd0;
    emit_code      = levels[0];
    case (state)
      TOKEN: begin
        if (ready) begin
          advance        = 1'b1;
          advance_length = {1'b0, token_length} + {4'd0, token_ones};
          block_end      = (token_total == 5'd0);
        end
      end
      LEVEL: begin
        if (ready) begin
          advance        = 1'b1;
          advance_length = {1'b0, prefix} + 6'd1 + {1'b0, suffix_size};
        end
      end
      ZEROS: begin
        if (total == max_coefficients) begin
          emit          = 1'b1;
          emit_position = 4'(total - 5'd1);
          block_end     = (total == 5'd1);
        end else if (ready) begin
          advance        = 1'b1;
          advance_length = {2'd0, zeros_length};
          emit           = 1'b1;
          emit_position  = zeros_position;
          block_end      = (total == 5'd1);
        end
      end
      RUN: begin
        emit_code = levels[emit_index[3:0]];
        if (zeros_left == 4'd0) begin
          emit          = 1'b1;
          emit_position = position - 4'd1;
          block_end     = (emit_index == total - 5'd1);
        end else if (ready) begin
          advance        = 1'b1;
          advance_length = {2'd0, run_length};
          emit           = 1'b1;
          emit_position  = run_position;
          block_end      = (emit_index == total - 5'd1);
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      kind  <= KIND_DONE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start || block_end) begin
        kind        <= next_kind;
        component   <= next_component;
        index       <= next_index;
        token_table <= next_table;
        if (next_kind == KIND_DONE) begin
          state <= IDLE;
          done  <= 1'b1;
        end else begin
          state <= TOKEN;
        end
      end else begin
        case (state)
          TOKEN: begin
            if (ready) begin
              state <= (token_total > {3'd0, token_ones}) ? LEVEL : ZEROS;
            end
          end
          LEVEL: begin
            if (ready && long_start) begin
              state <= LEVEL_LONG;
            end else if (ready && level_index + 5'd1 == total) begin
              state <= ZEROS;
            end
          end
          LEVEL_LONG: begin
            if (ready) begin
              state <= (level_index + 5'd1 == total) ? ZEROS : LEVEL;
            end
          end
          ZEROS: begin
            if (emit) begin
              state <= RUN;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      intra16_held <= intra16;
      cbp_held     <= cbp;
    end
  end

  // BLOCK STATE
  always_ff @(posedge clk) begin
    case (state)
      TOKEN: begin
        if (ready) begin
          total         <= token_total;
          ones          <= token_ones;
          level_index   <= {3'd0, token_ones};
          suffix_length <= (token_total > 5'd10 && token_ones != 2'd3) ? 3'd1 : 3'd0;
          for (int j = 0; j < 3; j++) begin
            if (2'(j) < token_ones) begin
              levels[j] <= after_token[31-j] ? 16'd1 : 16'd0;
            end
          end
        end
      end
      LEVEL: begin
        if (ready && !long_start) begin
          levels[level_index[3:0]] <= level_code;
          level_index              <= level_index + 5'd1;
          suffix_length            <= suffix_next;
        end
      end
      LEVEL_LONG: begin
        if (ready) begin
          levels[level_index[3:0]] <= long_code[15:0];
          level_index              <= level_index + 5'd1;
          suffix_length            <= long_suffix_next;
        end
      end
      ZEROS: begin
        if (emit) begin
          zeros_left <= (total == max_coefficients) ? 4'd0 : total_zeros;
          position   <= emit_position;
          emit_index <= 5'd1;
        end
      end
      RUN: begin
        if (emit) begin
          zeros_left <= (run > zeros_left) ? 4'd0 : zeros_left - run;
          position   <= emit_position;
          emit_index <= emit_index + 5'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // SYNTAX ERRORS
  // The block decodes on after a fault as it would otherwise, and the unit's error flag stops the rest.
  // TotalCoeff and total_zeros beyond the block are possible only in blocks of 15 coefficients.
  always_comb begin
    fault = 1'b0;
    case (state)
      TOKEN: begin
        fault = ready && token_invalid;
      end
      LEVEL_LONG: begin
        fault = ready && long_fault;
      end
      ZEROS: begin
        fault = (total > max_coefficients)
             || (total != max_coefficients && ready
                 && (zeros_length == 4'd0 || {1'b0, total_zeros} > max_coefficients - total));
      end
      RUN: begin
        fault = (zeros_left != 4'd0) && ready && (run_length == 4'd0 || run > zeros_left);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      syntax_error <= 1'b0;
    end else begin
      syntax_error <= fault;
    end
  end

  // COEFFICIENT OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
      coef_index <= 10'd0;
      coef_value <= 16'd0;
    end else begin
      coef_valid <= emit;
      if (emit) begin
        coef_value <= emit_value;
        case (kind)
          KIND_DC16:      coef_index <= {2'd0, emit_position, 4'd0};
          KIND_CHROMA_DC: coef_index <= {3'b010, component, emit_position[1:0], 4'd0};
          KIND_CHROMA_AC: coef_index <= {3'b010, component, index[1:0], emit_position + 4'd1};
          default:        coef_index <= {2'b00, index, emit_position + {3'd0, ac_block}};
        endcase
      end else begin
        coef_value <= 16'd0;
        coef_index <= 10'd0;
      end
    end
  end

  // COUNTS
  // Totals are kept saturated at 15, which selects the same coeff_token table as 16.
  always_ff @(posedge clk) begin
    if (rst || mb_start) begin
      for (int i = 0; i < 16; i++) begin
        luma_count[i] <= 4'd0;
      end
      for (int i = 0; i < 8; i++) begin
        chroma_count[i] <= 4'd0;
      end
    end else if (state == TOKEN && ready) begin
      if (kind == KIND_LUMA) begin
        luma_count[index] <= (token_total[4]) ? 4'd15 : token_total[3:0];
      end
      if (kind == KIND_CHROMA_AC) begin
        chroma_count[{component, index[1:0]}] <= token_total[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        luma_left[i]   <= 4'd0;
        chroma_left[i] <= 4'd0;
      end
    end else if (mb_end) begin
      luma_left[0]   <= luma_count[5];
      luma_left[1]   <= luma_count[7];
      luma_left[2]   <= luma_count[13];
      luma_left[3]   <= luma_count[15];
      chroma_left[0] <= chroma_count[1];
      chroma_left[1] <= chroma_count[3];
      chroma_left[2] <= chroma_count[5];
      chroma_left[3] <= chroma_count[7];
    end
  end

  assign bottom_counts = {chroma_count[7], chroma_count[6], chroma_count[3], chroma_count[2],
                          luma_count[15], luma_count[14], luma_count[11], luma_count[10]};

  // CHECKS
  // The window adds the length in every cycle, so a step that waits for the window must give 0.
  // Judged only once a reset has been seen, because the state before the first reset is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (advance || advance_length == 6'd0);
    end
  end
`endif

endmodule
