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

  localparam logic [1:0] KIND_INTRA   = 2'd1;
  localparam logic [1:0] KIND_INTER   = 2'd2;
  localparam logic [1:0] KIND_PCM     = 2'd3;

  localparam logic [2:0] MAIN_IDLE    = 3'd0;
  localparam logic [2:0] MAIN_VECTOR  = 3'd1;
  localparam logic [2:0] MAIN_RECORDS = 3'd2;
  localparam logic [2:0] MAIN_UNIT    = 3'd4;
  localparam logic [2:0] MAIN_RECORD  = 3'd5;

  localparam logic [1:0] LOAD_IDLE    = 2'd0;
  localparam logic [1:0] LOAD_READ    = 2'd1;
  localparam logic [1:0] LOAD_CAPTURE = 2'd2;

  logic         reset_q;
  logic         h264;

  // COMMAND STATE
  logic [2:0]   main_state;
  logic         main_idle;
  logic         settled;
  logic         command_ready;
  logic         fire;
  logic         taken;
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
  logic [1:0]   load_state;
  logic         load_idle;
  logic         load_start;
  logic         loaded;
  logic [8:0]   load_x;
  logic [9:0]   load_x_next;
  logic [255:0] load_entry;
  logic [255:0] load_next_entry;
  logic [31:0]  load_b_counts;
  logic [1:0]   load_b_kind;
  logic [15:0]  load_b_modes;
  logic [127:0] load_b_vectors;
  logic [7:0]   load_b_references;
  logic [1:0]   load_c_kind;
  logic [31:0]  load_c_vector;
  logic [3:0]   load_c_reference;

  // CONTEXT MACROS
  logic         ctx_enable0;
  logic         ctx_enable1;
  logic         ctx_write0;
  logic         ctx_write1;
  logic [7:0]   ctx_addr0;
  logic [7:0]   ctx_addr1;
  logic [255:0] ctx_wdata;
  logic [255:0] ctx_rdata0;
  logic [255:0] ctx_rdata1;
  logic         ctx_write_pending;
  logic [8:0]   ctx_write_x;
  logic [31:0]  ctx_counts;
  logic [1:0]   ctx_kind;
  logic         ctx_intra4x4;
  logic         ctx_inter;

  // NEIGHBOUR MACROBLOCKS
  logic [1:0]   above_kind;
  logic [15:0]  above_modes;
  logic [127:0] above_vectors;
  logic [7:0]   above_references;
  logic [1:0]   right_kind;
  logic [31:0]  right_vector;
  logic [3:0]   right_reference;
  logic [1:0]   corner_kind;
  logic [31:0]  corner_vector;
  logic [3:0]   corner_reference;
  logic [1:0]   left_kind;
  logic [15:0]  left_modes;
  logic [127:0] left_vectors;
  logic [7:0]   left_references;

  // CURRENT MACROBLOCK
  logic [1:0]   kind;
  logic [63:0]  modes;
  logic [15:0]  bottom_modes;
  logic [15:0]  right_modes;
  logic [511:0] vectors;
  logic [15:0]  references;
  logic         h264_predicted;
  logic         h264_busy;
  logic         mpeg2_done;
  logic         clear_predictors;
  logic [15:0]  predictor_x;
  logic [15:0]  predictor_y;

  // PARTITION LIST
  logic [6:0]   partitions [16];
  logic [4:0]   partition_count;
  logic [6:0]   partition_entry;
  logic         partition_write;
  logic         partition_shift;
  logic [2:0]   entry_shape;
  logic [1:0]   entry_part;
  logic [1:0]   entry_sub_part;
  logic [3:0]   entry_block;

  // RECORDS
  logic [95:0]  header;
  logic [95:0]  header_q;
  logic         send_modes;
  logic [4:0]   vector_records;
  logic [4:0]   record_index;
  logic [4:0]   record_total;
  logic         single_record;
  logic [31:0]  single_vector;
  logic [31:0]  record_vector;
  logic [3:0]   record_reference;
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
  // every earlier register write has landed, so the registered position already holds MB_X. A vector
  // command may start while the previous one writes its sum, but MBSTART and MBEND wait for the sum.
  assign main_idle = (main_state == MAIN_IDLE);
  assign settled   = main_idle & ~h264_busy;
  assign load_idle = (load_state == LOAD_IDLE);

  always_comb begin
    case (ucmd_op)
      OP_MBSTART:  command_ready = settled & load_idle & (~h264_q | (loaded & (load_x == x_q)));
      OP_MBEND:    command_ready = settled & load_idle & ~imode_valid;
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

  // Wide captures repeat every cycle that their command waits and keep the values of the cycle it
  // fires, so their enables leave out the slower ready terms. Each captures only in MAIN_IDLE, so a
  // waiting command rewrites no register that earlier records are still being sent from.
  assign start_capture  = ucmd_valid & ~taken & (ucmd_op == OP_MBSTART) & settled;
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
  // not start under a waiting MBEND or UNITEND, nor in the cycle of the context write that follows MBEND.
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
        default: begin
          load_state <= LOAD_IDLE;
          loaded     <= 1'b1;
        end
      endcase

      if (main_state == MAIN_UNIT && rec_ready) begin
        loaded <= 1'b0;
      end
      if (end_fire) begin
        loaded <= 1'b0;
      end
    end
  end

  // Entry x is the above neighbour B, and entry x + 1 the above-right neighbour C.
  assign load_entry      = load_x[0] ? ctx_rdata1 : ctx_rdata0;
  assign load_next_entry = load_x[0] ? ctx_rdata0 : ctx_rdata1;

  always_ff @(posedge clk) begin
    if (load_state == LOAD_CAPTURE) begin
      load_b_counts     <= load_entry[31:0];
      load_b_kind       <= load_entry[33:32];
      load_b_modes      <= load_entry[49:34];
      load_b_vectors    <= load_entry[191:64];
      load_b_references <= load_entry[199:192];
      load_c_kind       <= load_next_entry[33:32];
      load_c_vector     <= load_next_entry[95:64];
      load_c_reference  <= load_next_entry[195:192];
    end
  end

  // CONTEXT MACROS
  // Column x sits in bank x mod 2 at row x / 2, so x and x + 1 are read in one cycle.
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

  vld_mv_context u_context (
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
    if (ucmd_arg[6]) begin
      kind = KIND_PCM;
    end else if (sr_mode[7]) begin
      kind = KIND_INTRA;
    end else begin
      kind = KIND_INTER;
    end
  end

  assign bottom_modes = {modes[63:60], modes[59:56], modes[47:44], modes[43:40]};
  assign right_modes  = {modes[63:60], modes[55:52], modes[31:28], modes[23:20]};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ctx_write_pending <= 1'b0;
    end else begin
      ctx_write_pending <= end_fire & h264;
    end
  end

  // The vectors, reference indices and modes hold still from MBEND to the write, so only the values from
  // outside the unit are captured.
  always_ff @(posedge clk) begin
    if (end_capture) begin
      ctx_write_x  <= sr_mb_x[8:0];
      ctx_counts   <= bottom_counts;
      ctx_kind     <= kind;
      ctx_intra4x4 <= ucmd_arg[1];
      ctx_inter    <= (kind == KIND_INTER);
    end
  end

  always_comb begin
    ctx_wdata          = '0;
    ctx_wdata[31:0]    = ctx_counts;
    ctx_wdata[33:32]   = ctx_kind;
    ctx_wdata[49:34]   = ctx_intra4x4 ? bottom_modes : 16'h2222;
    ctx_wdata[191:64]  = vectors[511:384] & {128{ctx_inter}};
    ctx_wdata[199:192] = references[15:8] & {8{ctx_inter}};
  end

  // NEIGHBOURS OF THE CURRENT MACROBLOCK
  // The above entry of a macroblock becomes the above-left one of the next, held at MBEND before the
  // context write overwrites it. It is used only when available, which implies the previous
  // macroblock was x - 1.
  always_ff @(posedge clk) begin
    if (end_capture) begin
      corner_kind      <= above_kind;
      corner_vector    <= above_vectors[127:96];
      corner_reference <= above_references[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (start_capture) begin
      above_counts     <= load_b_counts;
      above_kind       <= load_b_kind;
      above_modes      <= load_b_modes;
      above_vectors    <= load_b_vectors;
      above_references <= load_b_references;
      right_kind       <= load_c_kind;
      right_vector     <= load_c_vector;
      right_reference  <= load_c_reference;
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
      left_kind       <= kind;
      left_modes      <= ucmd_arg[1] ? right_modes : 16'h2222;
      left_vectors    <= {vectors[511:480], vectors[383:352], vectors[255:224], vectors[127:96]};
      left_references <= {references[15:12], references[7:4]};
    end
  end

  assign above_avail = avail_b;
  assign left_avail  = avail_a;

  // INTRA MODES
  // Entries and left registers hold mode 2 for every macroblock other than Intra 4x4, so any intra
  // neighbour passes its modes.
  vld_intra_modes u_modes (
    .clk             (clk),
    .rst             (reset_q),
    .start           (start_capture),
    .imode_valid     (imode_valid),
    .imode_prev_flag (imode_prev_flag),
    .imode_rem       (imode_rem),
    .left_dc         (~avail_a | (sr_mode[8] & (left_kind == KIND_INTER))),
    .left_intra4x4   (left_kind == KIND_INTRA),
    .left_modes      (left_modes),
    .above_dc        (~avail_b | (sr_mode[8] & (above_kind == KIND_INTER))),
    .above_intra4x4  (above_kind == KIND_INTRA),
    .above_modes     (above_modes),
    .modes           (modes)
  );

  // H.264 VECTORS
  vld_mv_h264 u_h264 (
    .clk              (clk),
    .rst              (reset_q),
    .start            (vector_fire | skip_fire),
    .skip             (skip_fire),
    .layout           (ucmd_arg[7:0]),
    .reference_index  (ucmd_d[3:0]),
    .difference_x     (ucmd_a[15:0]),
    .difference_y     (ucmd_b[15:0]),
    .clear            (start_capture),
    .left_avail       (avail_a),
    .left_inter       (left_kind == KIND_INTER),
    .left_vectors     (left_vectors),
    .left_references  (left_references),
    .above_avail      (avail_b),
    .above_inter      (above_kind == KIND_INTER),
    .above_vectors    (above_vectors),
    .above_references (above_references),
    .right_avail      (avail_c),
    .right_inter      (right_kind == KIND_INTER),
    .right_vector     (right_vector),
    .right_reference  (right_reference),
    .corner_avail     (avail_d),
    .corner_inter     (corner_kind == KIND_INTER),
    .corner_vector    (corner_vector),
    .corner_reference (corner_reference),
    .predicted        (h264_predicted),
    .busy             (h264_busy),
    .vectors          (vectors),
    .references       (references)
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

  // PARTITION LIST
  // Each entry is the record's shape code, mbPartIdx and subMbPartIdx, with the indices that the shape
  // leaves unused set to zero. A P_Skip is one 16x16 entry.
  always_comb begin
    partition_entry = '0;
    if (vector_fire) begin
      case (ucmd_arg[1:0])
        2'd0: begin
        end
        2'd1,
        2'd2: begin
          partition_entry[6:4] = {1'b0, ucmd_arg[1:0]};
          partition_entry[2]   = ucmd_arg[2];
        end
        default: begin
          partition_entry[6:4] = 3'd3 + {1'b0, ucmd_arg[5:4]};
          partition_entry[3:2] = ucmd_arg[3:2];
          partition_entry[0]   = (ucmd_arg[5:4] != 2'd0) & ucmd_arg[6];
          partition_entry[1]   = (ucmd_arg[5:4] == 2'd3) & ucmd_arg[7];
        end
      endcase
    end
  end

  assign partition_write = (vector_fire | skip_fire) & ~partition_count[4];

  always_ff @(posedge clk) begin
    if (reset_q || start_capture) begin
      partition_count <= '0;
    end else if (partition_write) begin
      partition_count <= partition_count + 5'd1;
    end
  end

  // The list moves up one entry as each vector record leaves, so the record in flight is always entry 0
  // and the record path has no list select.
  assign partition_shift = (main_state == MAIN_RECORDS) & rec_ready & (record_index != 5'd0) &
                           ~(send_modes & (record_index == 5'd1));

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (partition_shift) begin
        partitions[i] <= partitions[(i + 1) % 16];
      end else if (partition_write && partition_count[3:0] == 4'(i)) begin
        partitions[i] <= partition_entry;
      end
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
          if (end_fire) begin
            main_state   <= MAIN_RECORDS;
            record_index <= '0;
            record_total <= end_decoded ? 5'(ucmd_arg[1]) + vector_records : 5'd0;
            if (end_status > unit_status) begin
              unit_status <= end_status;
            end
            if (end_decoded) begin
              mb_count         <= mb_count + 16'd1;
              unit_macroblocks <= unit_macroblocks + 16'd1;
            end
          end
          if (unit_fire) begin
            main_state <= MAIN_UNIT;
          end
          if (record_fire) begin
            main_state <= MAIN_RECORD;
          end
        end
        MAIN_VECTOR: begin
          if (h264_predicted || mpeg2_done) begin
            main_state <= MAIN_IDLE;
          end
        end
        MAIN_RECORDS: begin
          if (rec_ready) begin
            record_index <= record_index + 5'd1;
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

  // One vector record for each MVD or MVSKIP of an H.264 macroblock, and one for MPEG-2 or for an
  // H.264 macroblock with the vectors flag and no vector command. A macroblock with a status other
  // than 0 sends its header alone.
  assign vector_records = !ucmd_arg[2] ? 5'd0 :
                          ((h264 && partition_count != 5'd0) ? partition_count : 5'd1);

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

  // An MPEG-2 vector is the predictor at MBEND, so a component without M2MV (motion_code 0) keeps it.
  always_ff @(posedge clk) begin
    if (end_capture) begin
      single_record <= (partition_count == 5'd0);
      single_vector <= h264 ? 32'd0 : {predictor_y, predictor_x};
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

  // VECTOR RECORD
  // The vector and reference index of a partition are those of its upper-left 4x4 block.
  assign entry_shape    = partitions[0][6:4];
  assign entry_part     = partitions[0][3:2];
  assign entry_sub_part = partitions[0][1:0];

  always_comb begin
    case (entry_shape)
      3'd1:    entry_block = {entry_part[0], 3'b000};
      3'd2:    entry_block = {2'b00, entry_part[0], 1'b0};
      3'd3:    entry_block = {entry_part[1], 1'b0, entry_part[0], 1'b0};
      3'd4:    entry_block = {entry_part[1], entry_sub_part[0], entry_part[0], 1'b0};
      3'd5:    entry_block = {entry_part[1], 1'b0, entry_part[0], entry_sub_part[0]};
      3'd6:    entry_block = {entry_part[1], entry_sub_part[1], entry_part[0], entry_sub_part[0]};
      default: entry_block = 4'd0;
    endcase
  end

  assign record_vector    = single_record ? single_vector : vectors[32*entry_block +: 32];
  assign record_reference = single_record ? 4'd0 : references[4*{entry_block[3], entry_block[1]} +: 4];

  // RECORD OUTPUT
  always_comb begin
    rec_valid = 1'b0;
    rec_last  = 1'b0;
    rec_data  = header_q;
    if (main_state == MAIN_RECORDS) begin
      rec_valid = 1'b1;
      rec_last  = (record_index == record_total);
      if (record_index == 5'd0) begin
        rec_data = header_q;
      end else if (send_modes && record_index == 5'd1) begin
        rec_data        = '0;
        rec_data[95:92] = REC_MODES;
        rec_data[63:0]  = modes;
      end else begin
        rec_data          = '0;
        rec_data[95:92]   = REC_VECTOR;
        rec_data[91:88]   = single_record ? 4'd0 : {2'd0, entry_part};
        rec_data[87:84]   = record_reference;
        rec_data[83:68]   = record_vector[15:0];
        rec_data[67:52]   = record_vector[31:16];
        rec_data[51:50]   = single_record ? 2'd0 : entry_sub_part;
        rec_data[49:47]   = single_record ? 3'd0 : entry_shape;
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
