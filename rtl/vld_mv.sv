// Motion-vector unit: above-row context, intra modes, vector prediction and record assembly.
module vld_mv
  import vld_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // UNIT COMMANDS
  input  logic         ucmd_valid,
  input  logic [4:0]   ucmd_op,
  input  logic [30:0]  ucmd_arg,
  input  logic [31:0]  ucmd_a,
  input  logic [31:0]  ucmd_b,
  input  logic [31:0]  ucmd_d,
  output logic         ucmd_ready_mv,

  // SYNTAX REGISTERS
  input  logic [31:0]  sr_mb_x,
  input  logic [31:0]  sr_mb_y,
  input  logic [31:0]  sr_pic_w,
  input  logic [31:0]  sr_mb_type,
  input  logic [31:0]  sr_cbp,
  input  logic [31:0]  sr_qp,
  input  logic [31:0]  sr_slice_xy,
  input  logic [31:0]  sr_mode,
  input  logic [31:0]  sr_f_code,
  input  logic [31:0]  sr_chroma_pred,

  // FRONT END
  input  logic         imode_valid,
  input  logic         imode_prev_flag,
  input  logic [2:0]   imode_rem,
  output logic [31:0]  above_counts,
  output logic         above_avail,
  output logic         left_avail,
  input  logic [31:0]  bottom_counts,
  input  logic [31:0]  unit_head,
  input  logic         unit_error,

  // TABLE ROWS 496 TO 511
  output logic         mv_tbl_req,
  output logic         mv_tbl_we,
  output logic [3:0]   mv_tbl_row,
  output logic [127:0] mv_tbl_wdata,
  input  logic [127:0] mv_tbl_rdata,
  input  logic         mv_tbl_gnt,

  // RECORDS
  output logic [95:0]  rec_data,
  output logic         rec_last,
  output logic         rec_valid,
  input  logic         rec_ready,

  output logic [15:0]  mb_count,
  output logic [15:0]  unit_count,
  output logic         ev_unsupported,
  output logic         ev_syntax_error
);

  localparam logic [1:0] KIND_INTRA   = 2'd0;
  localparam logic [1:0] KIND_INTRA4  = 2'd1;
  localparam logic [1:0] KIND_INTER   = 2'd2;

  localparam logic [2:0] MAIN_IDLE    = 3'd0;
  localparam logic [2:0] MAIN_VECTOR  = 3'd1;
  localparam logic [2:0] MAIN_RECORDS = 3'd2;
  localparam logic [2:0] MAIN_FLUSH   = 3'd3;
  localparam logic [2:0] MAIN_UNIT    = 3'd4;
  localparam logic [2:0] MAIN_RECORD  = 3'd5;

  localparam logic [2:0] LOAD_IDLE         = 3'd0;
  localparam logic [2:0] LOAD_READ         = 3'd1;
  localparam logic [2:0] LOAD_CAPTURE      = 3'd2;
  localparam logic [2:0] LOAD_ROW_WRITE    = 3'd3;
  localparam logic [2:0] LOAD_ROW_READ     = 3'd4;
  localparam logic [2:0] LOAD_ROW_CAPTURE  = 3'd5;
  localparam logic [2:0] LOAD_NEXT_READ    = 3'd6;
  localparam logic [2:0] LOAD_NEXT_CAPTURE = 3'd7;

  logic         reset_q;
  logic         h264;

  // COMMAND STATE
  logic [2:0]   main_state;
  logic         main_idle;
  logic         command_ready;
  logic         fire;
  logic         taken;
  logic         start_fire;
  logic         start_capture;
  logic         end_capture;
  logic         unit_capture;
  logic         end_fire;
  logic         unit_fire;
  logic         record_fire;
  logic         record_capture;
  logic         vector_fire;
  logic         skip_fire;
  logic         mpeg2_fire;
  logic         reset_fire;
  logic         mb_open;
  logic         end_decoded;
  logic [1:0]   end_status;
  logic [1:0]   unit_code;
  logic [1:0]   unit_code_merged;
  logic [1:0]   unit_sent_status;     // the unit-end record's status field

  // POSITION AND AVAILABILITY
  logic [46:0]  position;
  logic [46:0]  position_q;
  logic         h264_q;
  logic [8:0]   x_q;
  logic [8:0]   y_q;
  logic [8:0]   slice_x_q;
  logic [8:0]   slice_y_q;
  logic [9:0]   width_q;
  logic         above_row_later;
  logic         above_row_first;
  logic         next_avail_a;
  logic         next_avail_b;
  logic         next_avail_c;
  logic         next_avail_d;
  logic         avail_a;
  logic         avail_b;
  logic         avail_c;
  logic         avail_d;

  // CONTEXT LOADER
  logic [2:0]   load_state;
  logic         load_idle;
  logic         load_start;
  logic         loaded;
  logic [8:0]   load_x;
  logic [9:0]   load_x_next;
  logic [63:0]  load_b;
  logic [63:0]  load_c;
  logic [3:0]   next_upper;

  // CONTEXT MACROS
  logic         ctx_enable0;
  logic         ctx_enable1;
  logic         ctx_write0;
  logic         ctx_write1;
  logic [7:0]   ctx_addr0;
  logic [7:0]   ctx_addr1;
  logic [63:0]  ctx_wdata;
  logic [63:0]  ctx_rdata0;
  logic [63:0]  ctx_rdata1;
  logic         ctx_write_pending;
  logic [8:0]   ctx_write_x;

  // UPPER VECTOR BITS ROW
  logic [127:0] row;
  logic [3:0]   row_group;
  logic         row_valid;
  logic         row_dirty;

  // CURRENT MACROBLOCK NEIGHBOURS
  logic [63:0]  above_entry;
  logic [3:0]   above_upper;
  logic [63:0]  right_entry;
  logic [3:0]   right_upper;
  logic [63:0]  corner_entry;
  logic [3:0]   corner_upper;
  logic [1:0]   left_kind;
  logic [15:0]  left_modes;
  logic [1:0]   left_upper_reference;
  logic [31:0]  left_upper_vector;
  logic [1:0]   left_lower_reference;
  logic [31:0]  left_lower_vector;

  // CURRENT MACROBLOCK RESULTS
  logic [63:0]  modes;
  logic [1:0]   reference0;
  logic [31:0]  vector0;
  logic [1:0]   reference1;
  logic [31:0]  vector1;
  logic         two_partitions;
  logic [1:0]   vector_partition;
  logic [1:0]   vector_reference;
  logic         h264_done;
  logic [31:0]  h264_vector;
  logic         mpeg2_done;
  logic         clear_predictors;
  logic [15:0]  predictor_x;
  logic [15:0]  predictor_y;
  logic [1:0]   kind;
  logic [31:0]  bottom_vector;
  logic [1:0]   bottom_reference;

  // RECORDS
  logic [95:0]  header;
  logic [95:0]  header_q;
  logic         send_modes;
  logic [1:0]   vector_records;
  logic [1:0]   record_index;
  logic [1:0]   record_total;
  logic [1:0]   vector_index;
  logic [95:0]  unit_record;
  logic [1:0]   unit_status;
  logic [15:0]  unit_macroblocks;
  logic [95:0]  record;
  logic         record_last;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  assign h264 = sr_mode[0];

  // COMMAND READY
  // MBSTART waits until the context of MB_X is loaded, so the front end sees the above counts and
  // availability from the cycle after it completes. The sequencer issues a unit command only after
  // every earlier register write has landed, so the registered position already holds MB_X.
  assign main_idle = (main_state == MAIN_IDLE);
  assign load_idle = (load_state == LOAD_IDLE);

  always_comb begin
    case (ucmd_op)
      OP_MBSTART:  command_ready = main_idle & load_idle & (~h264_q | (loaded & (load_x == x_q)));
      OP_MBEND:    command_ready = main_idle & load_idle & ~imode_valid;
      OP_UNITEND:  command_ready = main_idle & load_idle;
      OP_MVD,
      OP_MVSKIP,
      OP_M2MV,
      OP_M2RESET,
      OP_RECORD:   command_ready = main_idle;
      default:     command_ready = 1'b1;
    endcase
  end

  // The sequencer holds a command until all three units are ready and drops its valid for at
  // least one cycle after it completes. A command is acted on once, then ready stays high.
  always_ff @(posedge clk) begin
    if (reset_q || !ucmd_valid) begin
      taken <= 1'b0;
    end else if (fire) begin
      taken <= 1'b1;
    end
  end

  assign ucmd_ready_mv = command_ready | taken;
  assign fire          = ucmd_valid & command_ready & ~taken;
  assign start_fire    = fire & (ucmd_op == OP_MBSTART);

  // Wide captures repeat every cycle that their command waits and keep the values of the cycle it
  // fires, so their enables leave out the slower ready terms. Each captures only in MAIN_IDLE, so a
  // waiting command rewrites no register that earlier records are still being sent from.
  assign start_capture  = ucmd_valid & ~taken & (ucmd_op == OP_MBSTART) & main_idle;
  assign end_capture    = ucmd_valid & ~taken & (ucmd_op == OP_MBEND) & main_idle;
  assign unit_capture   = ucmd_valid & ~taken & (ucmd_op == OP_UNITEND) & main_idle;
  assign record_capture = ucmd_valid & ~taken & (ucmd_op == OP_RECORD) & main_idle;
  assign end_fire       = fire & (ucmd_op == OP_MBEND);
  assign unit_fire      = fire & (ucmd_op == OP_UNITEND);
  assign vector_fire    = fire & (ucmd_op == OP_MVD);
  assign skip_fire      = fire & (ucmd_op == OP_MVSKIP);
  assign mpeg2_fire     = fire & (ucmd_op == OP_M2MV);
  assign reset_fire     = fire & (ucmd_op == OP_M2RESET);
  assign record_fire    = fire & (ucmd_op == OP_RECORD);

  // MBEND carries the status as flags [4] and [5], UNITEND as a code in [1:0]. The unit's error flag
  // (a read past its end or an invalid residual code) makes both a syntax error.
  assign end_status       = (ucmd_arg[5] || unit_error) ? 2'd2 : (ucmd_arg[4] ? 2'd1 : 2'd0);
  assign end_decoded      = (end_status == 2'd0);
  assign unit_code        = ucmd_arg[1] ? 2'd2 : ucmd_arg[1:0];
  assign unit_code_merged = unit_error ? 2'd2 : unit_code;
  assign unit_sent_status = (unit_code_merged > unit_status) ? unit_code_merged : unit_status;

  // POSITION
  assign position = {sr_mode[0], sr_pic_w[9:0], sr_slice_xy[24:16], sr_slice_xy[8:0], sr_mb_y[8:0],
                     sr_mb_x[8:0]};

  always_ff @(posedge clk) begin
    position_q <= position;
  end

  assign h264_q    = position_q[46];
  assign x_q       = position_q[8:0];
  assign y_q       = position_q[17:9];
  assign slice_x_q = position_q[26:18];
  assign slice_y_q = position_q[35:27];
  assign width_q   = position_q[45:36];

  // A neighbour is available when it lies in the picture and at or after the slice's first macroblock.
  assign above_row_later = (y_q > slice_y_q + 9'd1);
  assign above_row_first = (y_q == slice_y_q + 9'd1);

  assign next_avail_a = (x_q != 9'd0) &
                        ((y_q > slice_y_q) | ((y_q == slice_y_q) & (x_q > slice_x_q)));
  assign next_avail_b = (y_q != 9'd0) &
                        (above_row_later | (above_row_first & (x_q >= slice_x_q)));
  assign next_avail_c = (y_q != 9'd0) & ({1'b0, x_q} + 10'd1 < width_q) &
                        (above_row_later | (above_row_first & (x_q + 9'd1 >= slice_x_q)));
  assign next_avail_d = (y_q != 9'd0) & (x_q != 9'd0) &
                        (above_row_later | (above_row_first & (x_q > slice_x_q)));

  // CONTEXT LOADER
  // The loader follows MB_X between macroblocks, so MBSTART seldom waits for the context. It does
  // not start under a waiting MBEND or UNITEND, which use the same macro and table ports, nor in the
  // cycle of the context write that follows MBEND.
  assign load_start  = (load_state == LOAD_IDLE) & h264_q &
                       (main_idle | ((main_state == MAIN_RECORDS) & ~ctx_write_pending)) &
                       ~(ucmd_valid & ((ucmd_op == OP_MBEND) | (ucmd_op == OP_UNITEND))) &
                       (~loaded | (load_x != x_q));
  assign load_x_next = {1'b0, load_x} + 10'd1;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      load_state <= LOAD_IDLE;
      loaded     <= 1'b0;
      load_x     <= '0;
      row_valid  <= 1'b0;
      row_dirty  <= 1'b0;
      row_group  <= '0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_start) begin
            load_x     <= x_q;
            loaded     <= 1'b0;
            load_state <= LOAD_READ;
          end
        end
        LOAD_READ: begin
          load_state <= LOAD_CAPTURE;
        end
        LOAD_CAPTURE: begin
          if (!row_valid || row_group != load_x[8:5]) begin
            load_state <= row_dirty ? LOAD_ROW_WRITE : LOAD_ROW_READ;
          end else if (load_x[4:0] == 5'd31) begin
            load_state <= LOAD_NEXT_READ;
          end else begin
            load_state <= LOAD_IDLE;
            loaded     <= 1'b1;
          end
        end
        LOAD_ROW_WRITE: begin
          if (mv_tbl_gnt) begin
            row_dirty  <= 1'b0;
            load_state <= LOAD_ROW_READ;
          end
        end
        LOAD_ROW_READ: begin
          if (mv_tbl_gnt) begin
            load_state <= LOAD_ROW_CAPTURE;
          end
        end
        LOAD_ROW_CAPTURE: begin
          row_group <= load_x[8:5];
          row_valid <= 1'b1;
          row_dirty <= 1'b0;
          if (load_x[4:0] == 5'd31) begin
            load_state <= LOAD_NEXT_READ;
          end else begin
            load_state <= LOAD_IDLE;
            loaded     <= 1'b1;
          end
        end
        LOAD_NEXT_READ: begin
          if (mv_tbl_gnt) begin
            load_state <= LOAD_NEXT_CAPTURE;
          end
        end
        default: begin
          load_state <= LOAD_IDLE;
          loaded     <= 1'b1;
        end
      endcase

      // The row register writes back at a unit end; MBEND marks it dirty.
      if (main_state == MAIN_FLUSH && mv_tbl_gnt) begin
        row_dirty <= 1'b0;
      end
      if (main_state == MAIN_UNIT && rec_ready) begin
        row_valid <= 1'b0;
        loaded    <= 1'b0;
      end
      if (end_fire) begin
        loaded <= 1'b0;
        if (h264 && row_valid && row_group == sr_mb_x[8:5]) begin
          row_dirty <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_state == LOAD_CAPTURE) begin
      load_b <= load_x[0] ? ctx_rdata1 : ctx_rdata0;
      load_c <= load_x[0] ? ctx_rdata0 : ctx_rdata1;
    end
    if (load_state == LOAD_NEXT_CAPTURE) begin
      next_upper <= mv_tbl_rdata[3:0];
    end
  end

  // UPPER BITS ROW REGISTER
  always_ff @(posedge clk) begin
    if (load_state == LOAD_ROW_CAPTURE) begin
      row <= mv_tbl_rdata;
    end else if (end_fire && h264 && row_valid && row_group == sr_mb_x[8:5]) begin
      for (int column = 0; column < 32; column++) begin
        if (sr_mb_x[4:0] == column[4:0]) begin
          row[4*column +: 4] <= {bottom_vector[31:30], bottom_vector[15:14]};
        end
      end
    end
  end

  // TABLE PORT
  always_comb begin
    mv_tbl_req   = 1'b0;
    mv_tbl_we    = 1'b0;
    mv_tbl_row   = row_group;
    mv_tbl_wdata = row;
    case (load_state)
      LOAD_ROW_WRITE: begin
        mv_tbl_req = 1'b1;
        mv_tbl_we  = 1'b1;
      end
      LOAD_ROW_READ: begin
        mv_tbl_req = 1'b1;
        mv_tbl_row = load_x[8:5];
      end
      LOAD_NEXT_READ: begin
        mv_tbl_req = 1'b1;
        mv_tbl_row = load_x[8:5] + 4'd1;
      end
      default: begin
        if (main_state == MAIN_FLUSH) begin
          mv_tbl_req = 1'b1;
          mv_tbl_we  = 1'b1;
        end
      end
    endcase
  end

  // CONTEXT MACROS
  // Column x sits in u_mem[x mod 2] at row x / 2, so x and x + 1 are read in one cycle.
  always_comb begin
    ctx_enable0 = 1'b0;
    ctx_enable1 = 1'b0;
    ctx_write0  = 1'b0;
    ctx_write1  = 1'b0;
    ctx_addr0   = load_x[0] ? load_x_next[8:1] : load_x[8:1];
    ctx_addr1   = load_x[8:1];
    if (load_state == LOAD_READ) begin
      ctx_enable0 = 1'b1;
      ctx_enable1 = 1'b1;
    end else if (ctx_write_pending) begin
      ctx_addr0   = ctx_write_x[8:1];
      ctx_addr1   = ctx_write_x[8:1];
      ctx_enable0 = ~ctx_write_x[0];
      ctx_enable1 = ctx_write_x[0];
      ctx_write0  = ~ctx_write_x[0];
      ctx_write1  = ctx_write_x[0];
    end
  end

  vld_mv_context u_ctx (
    .clk     (clk),
    .enable0 (ctx_enable0),
    .write0  (ctx_write0),
    .addr0   (ctx_addr0),
    .wdata0  (ctx_wdata),
    .rdata0  (ctx_rdata0),
    .enable1 (ctx_enable1),
    .write1  (ctx_write1),
    .addr1   (ctx_addr1),
    .wdata1  (ctx_wdata),
    .rdata1  (ctx_rdata1)
  );

  // CONTEXT ENTRY OF THIS MACROBLOCK
  always_comb begin
    if (ucmd_arg[1]) begin
      kind = KIND_INTRA4;
    end else if (sr_mode[7]) begin
      kind = KIND_INTRA;
    end else begin
      kind = KIND_INTER;
    end
  end

  assign bottom_vector    = two_partitions ? vector1 : vector0;
  assign bottom_reference = two_partitions ? reference1 : reference0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ctx_write_pending <= 1'b0;
    end else begin
      ctx_write_pending <= end_fire & h264;
    end
  end

  always_ff @(posedge clk) begin
    if (end_capture) begin
      ctx_write_x           <= sr_mb_x[8:0];
      ctx_wdata[31:0]       <= bottom_counts;
      ctx_wdata[33:32]      <= kind;
      if (kind == KIND_INTER) begin
        ctx_wdata[47:34]    <= bottom_vector[13:0];
        ctx_wdata[61:48]    <= bottom_vector[29:16];
        ctx_wdata[63:62]    <= bottom_reference;
      end else begin
        ctx_wdata[37:34]    <= modes[43:40];
        ctx_wdata[41:38]    <= modes[47:44];
        ctx_wdata[45:42]    <= modes[59:56];
        ctx_wdata[49:46]    <= modes[63:60];
        ctx_wdata[63:50]    <= '0;
      end
    end
  end

  // NEIGHBOURS OF THE CURRENT MACROBLOCK
  // The above entry of a macroblock becomes the above-left one of the next, held at MBEND before the
  // context write overwrites it. It is used only when available, which implies the previous
  // macroblock was x - 1.
  always_ff @(posedge clk) begin
    if (end_capture) begin
      corner_entry <= above_entry;
      corner_upper <= above_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (start_capture) begin
      above_entry  <= load_b;
      above_upper  <= row[4*load_x[4:0] +: 4];
      right_entry  <= load_c;
      right_upper  <= (load_x[4:0] == 5'd31) ? next_upper : row[4*(load_x[4:0] + 5'd1) +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      avail_a <= 1'b0;
      avail_b <= 1'b0;
      avail_c <= 1'b0;
      avail_d <= 1'b0;
    end else if (start_capture) begin
      avail_a <= next_avail_a;
      avail_b <= next_avail_b;
      avail_c <= next_avail_c;
      avail_d <= next_avail_d;
    end
  end

  always_ff @(posedge clk) begin
    if (end_capture) begin
      left_kind            <= kind;
      left_modes           <= {modes[63:60], modes[55:52], modes[31:28], modes[23:20]};
      left_upper_reference <= reference0;
      left_upper_vector    <= vector0;
      left_lower_reference <= bottom_reference;
      left_lower_vector    <= bottom_vector;
    end
  end

  assign above_counts = above_entry[31:0];
  assign above_avail  = avail_b;
  assign left_avail   = avail_a;

  // INTRA MODES
  vld_intra_modes u_modes (
    .clk             (clk),
    .rst             (reset_q),
    .start           (start_capture),
    .imode_valid     (imode_valid),
    .imode_prev_flag (imode_prev_flag),
    .imode_rem       (imode_rem),
    .left_dc         (~avail_a | (sr_mode[8] & (left_kind == KIND_INTER))),
    .left_intra4x4   (left_kind == KIND_INTRA4),
    .left_modes      (left_modes),
    .above_dc        (~avail_b | (sr_mode[8] & (above_entry[33:32] == KIND_INTER))),
    .above_intra4x4  (above_entry[33:32] == KIND_INTRA4),
    .above_modes     (above_entry[49:34]),
    .modes           (modes)
  );

  // H.264 VECTORS
  vld_mv_h264 u_h264 (
    .clk                  (clk),
    .rst                  (reset_q),
    .start                (vector_fire | skip_fire),
    .partition            (skip_fire ? 2'd3 : ucmd_arg[1:0]),
    .reference_index      (ucmd_d[1:0]),
    .difference_x         (ucmd_a[15:0]),
    .difference_y         (ucmd_b[15:0]),
    .left_avail           (avail_a),
    .left_inter           (left_kind == KIND_INTER),
    .left_upper_reference (left_upper_reference),
    .left_upper_vector    (left_upper_vector),
    .left_lower_reference (left_lower_reference),
    .left_lower_vector    (left_lower_vector),
    .above_avail          (avail_b),
    .above_inter          (above_entry[33:32] == KIND_INTER),
    .above_reference      (above_entry[63:62]),
    .above_vector         ({above_upper[3:2], above_entry[61:48], above_upper[1:0], above_entry[47:34]}),
    .right_avail          (avail_c),
    .right_inter          (right_entry[33:32] == KIND_INTER),
    .right_reference      (right_entry[63:62]),
    .right_vector         ({right_upper[3:2], right_entry[61:48], right_upper[1:0], right_entry[47:34]}),
    .corner_avail         (avail_d),
    .corner_inter         (corner_entry[33:32] == KIND_INTER),
    .corner_reference     (corner_entry[63:62]),
    .corner_vector        ({corner_upper[3:2], corner_entry[61:48], corner_upper[1:0], corner_entry[47:34]}),
    .upper_reference      (reference0),
    .upper_vector         (vector0),
    .done                 (h264_done),
    .vector               (h264_vector)
  );

  // MPEG-2 VECTORS
  vld_mv_mpeg2 u_mpeg2 (
    .clk             (clk),
    .rst             (reset_q),
    .start           (mpeg2_fire),
    .component       (ucmd_arg[0]),
    .motion_code     (ucmd_a),
    .motion_residual (ucmd_b),
    .f_code          (sr_f_code[7:0]),
    .clear           (clear_predictors),
    .done            (mpeg2_done),
    .predictor_x     (predictor_x),
    .predictor_y     (predictor_y)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      clear_predictors <= 1'b0;
    end else begin
      clear_predictors <= reset_fire & ucmd_arg[0];
    end
  end

  // PARTITION RESULTS
  always_ff @(posedge clk) begin
    if (vector_fire || skip_fire) begin
      vector_partition <= skip_fire ? 2'd3 : ucmd_arg[1:0];
      vector_reference <= skip_fire ? 2'd0 : ucmd_d[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start_capture) begin
      reference0     <= '0;
      vector0        <= '0;
      reference1     <= '0;
      vector1        <= '0;
      two_partitions <= 1'b0;
    end else if (h264_done) begin
      if (vector_partition == 2'd2) begin
        reference1     <= vector_reference;
        vector1        <= h264_vector;
        two_partitions <= 1'b1;
      end else begin
        reference0 <= vector_reference;
        vector0    <= h264_vector;
      end
    end else if (end_capture && !h264) begin
      // An MPEG-2 vector is the predictor at MBEND, so a component without M2MV (motion_code 0) keeps it.
      vector0 <= {predictor_y, predictor_x};
    end
  end

  // HEADER RECORD
  always_comb begin
    header         = '0;
    header[95:92]  = REC_HEADER;
    header[91:83]  = sr_mb_x[8:0];
    header[82:74]  = sr_mb_y[8:0];
    header[73]     = h264;
    header[72]     = ucmd_arg[0];
    header[71]     = sr_mode[7];
    header[70:65]  = (h264 && ucmd_arg[0]) ? 6'd0 : sr_mb_type[5:0];
    header[64:59]  = sr_qp[5:0];
    header[58:47]  = h264 ? {6'd0, sr_cbp[5:0]} : sr_cbp[11:0];
    header[46:45]  = end_status;
    header[44:43]  = (h264 && sr_mode[7]) ? sr_chroma_pred[1:0] : 2'd0;
  end

  // MAIN STATE
  always_ff @(posedge clk) begin
    if (reset_q) begin
      main_state       <= MAIN_IDLE;
      mb_open          <= 1'b0;
      record_index     <= '0;
      record_total     <= '0;
      unit_status      <= '0;
      unit_macroblocks <= '0;
      mb_count         <= '0;
      unit_count       <= '0;
    end else begin
      case (main_state)
        MAIN_IDLE: begin
          if (vector_fire || skip_fire || mpeg2_fire) begin
            main_state <= MAIN_VECTOR;
          end
          if (start_fire) begin
            mb_open <= 1'b1;
          end
          if (end_fire) begin
            mb_open      <= 1'b0;
            main_state   <= MAIN_RECORDS;
            record_index <= '0;
            record_total <= end_decoded ? 2'(ucmd_arg[1]) + 2'(vector_records) : 2'd0;
            if (end_status > unit_status) begin
              unit_status <= end_status;
            end
            if (end_decoded) begin
              mb_count         <= mb_count + 16'd1;
              unit_macroblocks <= unit_macroblocks + 16'd1;
            end
          end
          if (unit_fire) begin
            main_state <= row_dirty ? MAIN_FLUSH : MAIN_UNIT;
          end
          if (record_fire) begin
            main_state <= MAIN_RECORD;
          end
        end
        MAIN_VECTOR: begin
          if (h264_done || mpeg2_done) begin
            main_state <= MAIN_IDLE;
          end
        end
        MAIN_RECORDS: begin
          if (rec_ready) begin
            record_index <= record_index + 2'd1;
            if (record_index == record_total) begin
              main_state <= MAIN_IDLE;
            end
          end
        end
        MAIN_RECORD: begin
          if (rec_ready) begin
            main_state <= MAIN_IDLE;
          end
        end
        MAIN_FLUSH: begin
          if (mv_tbl_gnt) begin
            main_state <= MAIN_UNIT;
          end
        end
        MAIN_UNIT: begin
          if (rec_ready) begin
            main_state       <= MAIN_IDLE;
            unit_status      <= '0;
            unit_macroblocks <= '0;
            unit_count       <= unit_count + 16'd1;
          end
        end
        default: begin
          main_state <= MAIN_IDLE;
        end
      endcase
    end
  end

  // One vector record for MPEG-2 and for single-partition H.264, two for 16x8. A macroblock with a
  // status other than 0 sends its header alone.
  assign vector_records = !ucmd_arg[2] ? 2'd0 : ((h264 && two_partitions) ? 2'd2 : 2'd1);

  // RECORD shares the header register with MBEND.
  assign record = {ucmd_arg[3:0], ucmd_d[27:0], ucmd_a, ucmd_b};

  always_ff @(posedge clk) begin
    if (end_capture) begin
      header_q   <= header;
      send_modes <= ucmd_arg[1];
    end else if (record_capture) begin
      header_q <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (record_capture) begin
      record_last <= ucmd_arg[4];
    end
  end

  always_ff @(posedge clk) begin
    if (unit_capture) begin
      unit_record          <= '0;
      unit_record[95:92]   <= REC_UNIT;
      unit_record[79:48]   <= unit_head;
      unit_record[47:46]   <= unit_sent_status;
      unit_record[15:0]    <= unit_macroblocks;
    end
  end

  // RECORD OUTPUT
  assign vector_index = send_modes ? record_index - 2'd2 : record_index - 2'd1;

  always_comb begin
    rec_valid = 1'b0;
    rec_last  = 1'b0;
    rec_data  = header_q;
    if (main_state == MAIN_RECORDS) begin
      rec_valid = 1'b1;
      rec_last  = (record_index == record_total);
      if (record_index == 2'd0) begin
        rec_data = header_q;
      end else if (send_modes && record_index == 2'd1) begin
        rec_data        = '0;
        rec_data[95:92] = REC_MODES;
        rec_data[63:0]  = modes;
      end else begin
        rec_data          = '0;
        rec_data[95:92]   = REC_VECTOR;
        rec_data[91:88]   = {3'd0, vector_index[0]};
        rec_data[87:84]   = vector_index[0] ? {2'd0, reference1} : {2'd0, reference0};
        rec_data[83:68]   = vector_index[0] ? vector1[15:0] : vector0[15:0];
        rec_data[67:52]   = vector_index[0] ? vector1[31:16] : vector0[31:16];
      end
    end else if (main_state == MAIN_UNIT) begin
      rec_valid = 1'b1;
      rec_last  = 1'b1;
      rec_data  = unit_record;
    end else if (main_state == MAIN_RECORD) begin
      rec_valid = 1'b1;
      rec_last  = record_last;
    end
  end

  // EVENTS
  // SYNTAX_ERROR follows the status as sent, with the unit's error flag merged.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ev_unsupported  <= 1'b0;
      ev_syntax_error <= 1'b0;
    end else begin
      ev_unsupported  <= (end_fire & (end_status == 2'd1)) | (unit_fire & (unit_sent_status == 2'd1));
      ev_syntax_error <= (end_fire & (end_status == 2'd2)) | (unit_fire & (unit_sent_status == 2'd2));
    end
  end

endmodule
