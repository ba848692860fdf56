// Front end: stream FIFO, bit window, field decode and the CAVLC and MPEG-2 block decoders.
module vld_frontend
  import vld_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         run_permit,
  input  logic         sleep_req,

  // STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // FRONT-END COMMANDS
  input  logic         fe_cmd_valid,
  output logic         fe_cmd_ready,
  input  logic [4:0]   fe_cmd_op,
  input  logic [31:0]  fe_cmd_arg,
  output logic         fe_res_valid,
  output logic [31:0]  fe_res_data,

  // UNIT COMMANDS
  input  logic         ucmd_valid,
  input  logic [4:0]   ucmd_op,
  input  logic [30:0]  ucmd_arg,
  input  logic [31:0]  ucmd_a,
  input  logic [31:0]  ucmd_b,
  output logic         ucmd_ready_fe,

  // SYNTAX REGISTERS
  input  logic [31:0]  sr_cbp,
  input  logic [31:0]  sr_mode,
  input  logic [31:0]  sr_tbl_dct,
  input  logic [31:0]  sr_tbl_dc,

  // TABLE READS
  output logic         tbl_rd_en,
  output logic [8:0]   tbl_rd_row,
  input  logic [127:0] tbl_rd_data,
  input  logic         tbl_rd_stall,

  // COEFFICIENTS
  output logic         coef_wr_valid,
  output logic [9:0]   coef_wr_index,
  output logic [15:0]  coef_wr_value,

  // CAVLC NEIGHBOUR COUNTS
  input  logic [31:0]  above_counts,
  input  logic         above_avail,
  input  logic         left_avail,
  output logic [31:0]  bottom_counts,

  // INTRA MODES
  output logic         imode_valid,
  output logic         imode_prev_flag,
  output logic [2:0]   imode_rem,

  // STATUS
  output logic [31:0]  unit_head,
  output logic         fe_empty,
  output logic         ev_overrun,
  output logic         unit_error       // the unit read past its end or held an invalid residual code
);

  // FIFO
  logic         fifo_available;
  logic         fifo_read;
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_last;
  logic [4:0]   fifo_bytes;
  logic         fifo_empty;

  // WINDOW
  logic         advance;
  logic [5:0]   advance_length;
  logic         advance_extra;
  logic         settled;
  logic         discard;
  logic [31:0]  bits;
  logic         ready;
  logic [2:0]   bit_offset;
  logic         word_valid;
  logic         word_last;
  logic         end_of_unit;
  logic         more_data;
  logic         window_empty;

  // COMMAND
  logic         busy;
  logic [4:0]   held_op;
  logic [31:0]  held_arg;
  logic         take;
  logic         active;
  logic [4:0]   op;
  logic [31:0]  arg;
  logic         complete;
  logic [31:0]  result;
  logic         started;
  logic         phase;
  logic [4:0]   held_zeros;
  logic         nested;
  logic [11:0]  held_descriptor;
  logic [2:0]   held_entry;
  logic [3:0]   mode_count;
  logic         unit_discard;
  logic [31:0]  result_word;
  logic         result_error;
  logic         result_cleared;

  logic         field_advance;
  logic [5:0]   field_length;
  logic         field_read;

  // EXP-GOLOMB
  logic [4:0]   golomb_zeros;
  logic         golomb_done;
  logic [5:0]   golomb_length;
  logic [31:0]  golomb_value;

  // LOOKUP
  logic [11:0]  descriptor;
  logic [8:0]   lookup_row;
  logic [2:0]   lookup_entry;
  logic         leaf;
  logic [3:0]   leaf_length;
  logic [10:0]  leaf_value;
  logic [11:0]  node_descriptor;
  logic [3:0]   node_length;

  // BLOCK DECODERS
  logic         resid_start;
  logic         resid_done;
  logic         resid_advance;
  logic         long_step;
  logic [4:0]   long_length;
  logic [5:0]   resid_length;
  logic         resid_coef_valid;
  logic [9:0]   resid_coef_index;
  logic [15:0]  resid_coef_value;
  logic         block_start;
  logic         block_done;
  logic         block_advance;
  logic [5:0]   block_length;
  logic         block_read;
  logic [8:0]   block_row;
  logic         block_coef_valid;
  logic [9:0]   block_coef_index;
  logic [15:0]  block_coef_value;
  logic         resid_error;
  logic         block_error;
  logic         engine_busy;

  logic         mb_start;
  logic         mb_end;
  logic         dc_reset;

  // STREAM FIFO
  vld_fifo u_fifo (
    .clk            (clk),
    .rst            (rst),
    .run_permit     (run_permit),
    .sleep_req      (sleep_req),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .read           (fifo_read),
    .available      (fifo_available),
    .read_valid     (fifo_valid),
    .read_data      (fifo_data),
    .read_last      (fifo_last),
    .read_bytes     (fifo_bytes),
    .empty          (fifo_empty)
  );

  // WINDOW AND POINTER
  vld_window u_window (
    .clk            (clk),
    .rst            (rst),
    .fifo_available (fifo_available),
    .fifo_read      (fifo_read),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_last      (fifo_last),
    .fifo_bytes     (fifo_bytes),
    .advance        (advance),
    .advance_length (advance_length),
    .advance_extra  (advance_extra),
    .long_step      (long_step),
    .long_length    (long_length),
    .discard        (discard),
    .bits           (bits),
    .ready          (ready),
    .bit_offset     (bit_offset),
    .settled        (settled),
    .word_valid     (word_valid),
    .word_last      (word_last),
    .end_of_unit    (end_of_unit),
    .more_data      (more_data),
    .unit_head      (unit_head),
    .empty          (window_empty),
    .overrun        (ev_overrun)
  );

  assign fe_empty = fifo_empty && window_empty;

  // COMMAND SELECT
  // A command runs in the cycle it is taken when it can. Otherwise it is held and ready falls.
  assign fe_cmd_ready = !busy;
  assign take         = fe_cmd_valid && !busy;
  assign active       = busy || take;
  assign op           = busy ? held_op : fe_cmd_op;
  assign arg          = busy ? held_arg : fe_cmd_arg;

  // EXP-GOLOMB FIELDS
  vld_expgolomb u_expgolomb (
    .bits          (bits),
    .second        (phase),
    .held_zeros    (held_zeros),
    .signed_map    (op == OP_SE),
    .truncated_one (op == OP_TE && arg == 32'd1),
    .mapped        (op == OP_ME),
    .inter         (arg[0]),
    .zeros         (golomb_zeros),
    .done          (golomb_done),
    .length        (golomb_length),
    .value         (golomb_value)
  );

  // TABLE-CODED FIELDS
  assign descriptor = (phase || nested) ? held_descriptor : arg[11:0];

  vld_lookup u_lookup (
    .bits            (bits),
    .descriptor      (descriptor),
    .row             (lookup_row),
    .entry           (lookup_entry),
    .row_data        (tbl_rd_data),
    .held_entry      (held_entry),
    .leaf            (leaf),
    .leaf_length     (leaf_length),
    .leaf_value      (leaf_value),
    .node_descriptor (node_descriptor),
    .node_length     (node_length)
  );

  // FIELD ENGINE
  always_comb begin
    complete      = 1'b0;
    result        = 32'd0;
    field_advance = 1'b0;
    field_length  = 6'd0;
    field_read    = 1'b0;
    discard       = 1'b0;
    advance_extra = 1'b0;
    if (active) begin
      case (op)
        OP_GETU, OP_PEEK, OP_SKIP: begin
          complete      = ready;
          result        = (op == OP_SKIP) ? 32'd0 : bits >> (~arg[4:0]);
          field_advance = ready && (op != OP_PEEK);
          field_length  = field_advance ? {1'b0, arg[4:0]} : 6'd0;
          advance_extra = field_advance;
        end
        OP_UE, OP_SE, OP_TE, OP_ME: begin
          complete      = ready && golomb_done;
          result        = golomb_value;
          field_advance = ready;
          field_length  = ready ? golomb_length : 6'd0;
        end
        OP_VLC: begin
          if (!phase) begin
            field_read = ready;
          end else begin
            complete      = leaf;
            result        = {21'd0, leaf_value};
            field_advance = 1'b1;
            field_length  = leaf ? {2'd0, leaf_length} : {2'd0, node_length};
          end
        end
        OP_ALIGN: begin
          complete      = ready;
          field_advance = ready;
          field_length  = ready ? {3'd0, 3'd0 - bit_offset} : 6'd0;
        end
        OP_MORE: begin
          complete = ready && settled;
          result   = {31'd0, more_data};
        end
        OP_EOU: begin
          complete = ready && settled;
          result   = {31'd0, end_of_unit};
        end
        OP_NEXTUNIT: begin
          // Taken in one cycle, then the rest of the unit is dropped a word a cycle.
          if (busy) begin
            if (unit_discard) begin
              discard = 1'b1;
            end else begin
              complete = word_valid || !run_permit;
            end
          end
        end
        OP_IMODES: begin
          complete      = ready && (mode_count == 4'd15);
          field_advance = ready;
          field_length  = ready ? (bits[31] ? 6'd1 : 6'd4) : 6'd0;
        end
        OP_RESID: begin
          complete = resid_done;
        end
        OP_M2BLK: begin
          complete = block_done;
        end
        default: begin
          complete = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      phase        <= 1'b0;
      nested       <= 1'b0;
      started      <= 1'b0;
      mode_count   <= 4'd0;
      unit_discard <= 1'b0;
      fe_res_valid <= 1'b0;
      result_word  <= 32'd0;
      engine_busy  <= 1'b0;
    end else begin
      busy         <= active && !complete;
      fe_res_valid <= active && complete;
      result_word  <= (active && complete) ? result : 32'd0;
      if (take) begin
        held_op  <= fe_cmd_op;
        held_arg <= fe_cmd_arg;
        if (fe_cmd_op == OP_NEXTUNIT) begin
          unit_discard <= started || fe_cmd_arg[0];
        end else begin
          started <= 1'b1;
        end
        engine_busy <= (fe_cmd_op == OP_RESID) || (fe_cmd_op == OP_M2BLK);
      end
      if (active && complete) begin
        phase       <= 1'b0;
        nested      <= 1'b0;
        mode_count  <= 4'd0;
        engine_busy <= 1'b0;
        if (op == OP_NEXTUNIT) begin
          started <= 1'b0;
        end
      end else if (active) begin
        case (op)
          OP_UE, OP_SE, OP_TE, OP_ME: begin
            if (ready) begin
              phase      <= 1'b1;
              held_zeros <= golomb_zeros;
            end
          end
          OP_VLC: begin
            if (!phase && ready && !tbl_rd_stall) begin
              phase           <= 1'b1;
              held_entry      <= lookup_entry;
              held_descriptor <= descriptor;
            end
            if (phase) begin
              phase           <= 1'b0;
              nested          <= 1'b1;
              held_descriptor <= node_descriptor;
            end
          end
          OP_NEXTUNIT: begin
            if (unit_discard && word_last) begin
              unit_discard <= 1'b0;
            end
          end
          OP_IMODES: begin
            if (ready) begin
              mode_count <= mode_count + 4'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // UNIT ERROR
  // An overrun or an invalid residual code sets the flag. Each event comes one cycle after its cause, so
  // EOU also takes the events themselves. The completing NEXTUNIT never meets an event of the unit it
  // ends, because it is taken after the field or block.
  // While the flag is set, GETU, PEEK and MORE return 0 as they do past the end of the unit, so the
  // firmware's end-of-slice tests end the unit after the macroblock. The decoders raise their events by
  // the cycle of done, so the flag is set before a later command completes.
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_error <= 1'b0;
    end else if (active && complete && op == OP_NEXTUNIT) begin
      unit_error <= 1'b0;
    end else if (ev_overrun || resid_error || block_error) begin
      unit_error <= 1'b1;
    end
  end

  // EOU's error bit and the cleared results join the result after its register, which keeps them out of
  // the pointer's path to the result. The sequencer reads the result only with fe_res_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_error   <= 1'b0;
      result_cleared <= 1'b0;
    end else begin
      result_error   <= (op == OP_EOU) && (unit_error || ev_overrun || resid_error || block_error);
      result_cleared <= (op == OP_GETU || op == OP_PEEK || op == OP_MORE) && unit_error;
    end
  end

  assign fe_res_data = (result_cleared ? 32'd0 : result_word) | {30'd0, result_error, 1'b0};

  // INTRA MODES OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      imode_valid     <= 1'b0;
      imode_prev_flag <= 1'b0;
      imode_rem       <= 3'd0;
    end else begin
      imode_valid     <= active && (op == OP_IMODES) && ready;
      imode_prev_flag <= bits[31];
      imode_rem       <= bits[31] ? 3'd0 : bits[30:28];
    end
  end

  // BLOCK DECODERS
  assign resid_start = take && (fe_cmd_op == OP_RESID);
  assign block_start = take && (fe_cmd_op == OP_M2BLK);

  // The decoder samples sr_cbp in the cycle RESID is taken, so CBP must be written by then.
  vld_cavlc u_cavlc (
    .clk            (clk),
    .rst            (rst),
    .start          (resid_start),
    .intra16        (fe_cmd_arg[0]),
    .cbp            (sr_cbp[5:0]),
    .done           (resid_done),
    .bits           (bits),
    .ready          (ready),
    .advance        (resid_advance),
    .advance_length (resid_length),
    .long_step      (long_step),
    .long_length    (long_length),
    .mb_start       (mb_start),
    .mb_end         (mb_end),
    .above_counts   (above_counts),
    .above_avail    (above_avail),
    .left_avail     (left_avail),
    .bottom_counts  (bottom_counts),
    .coef_valid     (resid_coef_valid),
    .coef_index     (resid_coef_index),
    .coef_value     (resid_coef_value),
    .syntax_error   (resid_error)
  );

  vld_mpeg2_block u_mpeg2 (
    .clk            (clk),
    .rst            (rst),
    .start          (block_start),
    .operand        (fe_cmd_arg[6:0]),
    .mode           (sr_mode),
    .table_dct      (sr_tbl_dct),
    .table_dc       (sr_tbl_dc),
    .dc_reset       (dc_reset),
    .done           (block_done),
    .bits           (bits),
    .ready          (ready),
    .advance        (block_advance),
    .advance_length (block_length),
    .tbl_rd_en      (block_read),
    .tbl_rd_row     (block_row),
    .tbl_rd_data    (tbl_rd_data),
    .tbl_rd_stall   (tbl_rd_stall),
    .coef_valid     (block_coef_valid),
    .coef_index     (block_coef_index),
    .coef_value     (block_coef_value),
    .syntax_error   (block_error)
  );

  // SHARED PATHS
  // Only one decoder runs at a time and the idle ones drive zeros, so their outputs are ORed.
  assign advance        = field_advance || resid_advance || block_advance;
  assign advance_length = field_length | resid_length | block_length;
  assign tbl_rd_en      = field_read || block_read;
  assign tbl_rd_row     = field_read ? lookup_row : block_row;
  assign coef_wr_valid  = resid_coef_valid || block_coef_valid;
  assign coef_wr_index  = resid_coef_index | block_coef_index;
  assign coef_wr_value  = resid_coef_value | block_coef_value;

  // UNIT COMMANDS
  // The actions are idempotent, so a command held for several cycles is harmless.
  assign ucmd_ready_fe = !engine_busy;
  assign mb_start      = ucmd_valid && ucmd_ready_fe && (ucmd_op == OP_MBSTART);
  assign mb_end        = ucmd_valid && ucmd_ready_fe && (ucmd_op == OP_MBEND);
  assign dc_reset      = ucmd_valid && ucmd_ready_fe && (ucmd_op == OP_M2RESET) && ucmd_arg[1];

endmodule
