// Switched-domain core of the VLD: sequencer, front end, tables and back units.
module vld_core
  import vld_pkg::*;
#(
  parameter int COEF_LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run_permit,

  // MICROCODE FETCH
  output logic [9:0]   uc_addr,
  output logic         uc_en,
  input  logic [63:0]  uc_rdata,

  // STREAM INPUT
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // COEFFICIENT OUTPUT
  output logic [127:0] coef_tdata,
  output logic         coef_tlast,
  output logic         coef_tvalid,
  input  logic         coef_tready,

  // RECORD OUTPUT
  output logic [95:0]  rec_tdata,
  output logic         rec_tlast,
  output logic         rec_tvalid,
  input  logic         rec_tready,

  // POWER AND STATUS
  input  logic         sleep_req,
  output logic         core_idle,
  output logic         seq_running,
  output logic         seq_stopped,
  output logic         ev_unsupported,
  output logic         ev_syntax_error,
  output logic         ev_overrun,
  output logic [15:0]  mb_count,
  output logic [15:0]  unit_count
);

  logic         rst_q;

  // front-end commands
  logic         fe_cmd_valid;
  logic         fe_cmd_ready;
  logic [4:0]   fe_cmd_op;
  logic [31:0]  fe_cmd_arg;
  logic         fe_res_valid;
  logic [31:0]  fe_res_data;

  // unit commands
  logic         ucmd_valid;
  logic [4:0]   ucmd_op;
  logic [29:0]  ucmd_arg;
  logic [31:0]  ucmd_a;
  logic [31:0]  ucmd_b;
  logic [31:0]  ucmd_d;
  logic         ucmd_ready_fe;
  logic         ucmd_ready_coef;
  logic         ucmd_ready_mv;

  // table build and lookups
  logic         tstage_valid;
  logic [1:0]   tstage_slot;
  logic [47:0]  tstage_data;
  logic         twrite_valid;
  logic [8:0]   twrite_row;
  logic         tbl_rd_en;
  logic [8:0]   tbl_rd_row;
  logic [127:0] tbl_rd_data;
  logic         tbl_rd_stall;

  // syntax registers
  logic [31:0]  sr_mb_x;
  logic [31:0]  sr_mb_y;
  logic [31:0]  sr_pic_w;
  logic [31:0]  sr_mb_type;
  logic [31:0]  sr_cbp;
  logic [31:0]  sr_qp;
  logic [31:0]  sr_slice_xy;
  logic [31:0]  sr_mode;
  logic [31:0]  sr_f_code;
  logic [31:0]  sr_tbl_dct;
  logic [31:0]  sr_tbl_dc;
  logic [31:0]  sr_chroma_pred;
  logic [31:0]  sr_num_ref;

  // front end to back units
  logic         coef_wr_valid;
  logic [9:0]   coef_wr_index;
  logic [15:0]  coef_wr_value;
  logic [31:0]  above_counts;
  logic         above_avail;
  logic         left_avail;
  logic [31:0]  bottom_counts;
  logic         imode_valid;
  logic         imode_prev_flag;
  logic [2:0]   imode_rem;
  logic [31:0]  unit_head;
  logic         unit_error;

  // back units to the output queues
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_valid;
  logic         beat_ready;
  logic [95:0]  rec_data;
  logic         rec_last;
  logic         rec_valid;
  logic         rec_ready;

  // idle
  logic         at_boundary;
  logic         fe_empty;
  logic         drained;
  logic         outq_empty;
  logic         unit_closed;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // SEQUENCER
  vld_sequencer u_seq (
    .clk             (clk),
    .rst             (rst_q),
    .run_permit      (run_permit),
    .uc_addr         (uc_addr),
    .uc_en           (uc_en),
    .uc_rdata        (uc_rdata),
    .fe_cmd_valid    (fe_cmd_valid),
    .fe_cmd_ready    (fe_cmd_ready),
    .fe_cmd_op       (fe_cmd_op),
    .fe_cmd_arg      (fe_cmd_arg),
    .fe_res_valid    (fe_res_valid),
    .fe_res_data     (fe_res_data),
    .ucmd_valid      (ucmd_valid),
    .ucmd_op         (ucmd_op),
    .ucmd_arg        (ucmd_arg),
    .ucmd_a          (ucmd_a),
    .ucmd_b          (ucmd_b),
    .ucmd_d          (ucmd_d),
    .ucmd_ready_fe   (ucmd_ready_fe),
    .ucmd_ready_coef (ucmd_ready_coef),
    .ucmd_ready_mv   (ucmd_ready_mv),
    .tstage_valid    (tstage_valid),
    .tstage_slot     (tstage_slot),
    .tstage_data     (tstage_data),
    .twrite_valid    (twrite_valid),
    .twrite_row      (twrite_row),
    .sr_mb_x         (sr_mb_x),
    .sr_mb_y         (sr_mb_y),
    .sr_pic_w        (sr_pic_w),
    .sr_mb_type      (sr_mb_type),
    .sr_cbp          (sr_cbp),
    .sr_qp           (sr_qp),
    .sr_slice_xy     (sr_slice_xy),
    .sr_mode         (sr_mode),
    .sr_f_code       (sr_f_code),
    .sr_tbl_dct      (sr_tbl_dct),
    .sr_tbl_dc       (sr_tbl_dc),
    .sr_chroma_pred  (sr_chroma_pred),
    .sr_num_ref      (sr_num_ref),
    .running         (seq_running),
    .stopped         (seq_stopped),
    .at_boundary     (at_boundary)
  );

  // FRONT END
  vld_frontend u_fe (
    .clk             (clk),
    .rst             (rst_q),
    .run_permit      (run_permit),
    .sleep_req       (sleep_req),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .fe_cmd_valid    (fe_cmd_valid),
    .fe_cmd_ready    (fe_cmd_ready),
    .fe_cmd_op       (fe_cmd_op),
    .fe_cmd_arg      (fe_cmd_arg),
    .fe_res_valid    (fe_res_valid),
    .fe_res_data     (fe_res_data),
    .ucmd_valid      (ucmd_valid),
    .ucmd_op         (ucmd_op),
    .ucmd_arg        (ucmd_arg),
    .ucmd_a          (ucmd_a),
    .ucmd_b          (ucmd_b),
    .ucmd_ready_fe   (ucmd_ready_fe),
    .sr_cbp          (sr_cbp),
    .sr_mode         (sr_mode),
    .sr_tbl_dct      (sr_tbl_dct),
    .sr_tbl_dc       (sr_tbl_dc),
    .tbl_rd_en       (tbl_rd_en),
    .tbl_rd_row      (tbl_rd_row),
    .tbl_rd_data     (tbl_rd_data),
    .tbl_rd_stall    (tbl_rd_stall),
    .coef_wr_valid   (coef_wr_valid),
    .coef_wr_index   (coef_wr_index),
    .coef_wr_value   (coef_wr_value),
    .above_counts    (above_counts),
    .above_avail     (above_avail),
    .left_avail      (left_avail),
    .bottom_counts   (bottom_counts),
    .imode_valid     (imode_valid),
    .imode_prev_flag (imode_prev_flag),
    .imode_rem       (imode_rem),
    .unit_head       (unit_head),
    .fe_empty        (fe_empty),
    .ev_overrun      (ev_overrun),
    .unit_error      (unit_error)
  );

  // TABLE ENGINE
  vld_table u_tbl (
    .clk          (clk),
    .rst          (rst_q),
    .tstage_valid (tstage_valid),
    .tstage_slot  (tstage_slot),
    .tstage_data  (tstage_data),
    .twrite_valid (twrite_valid),
    .twrite_row   (twrite_row),
    .tbl_rd_en    (tbl_rd_en),
    .tbl_rd_row   (tbl_rd_row),
    .tbl_rd_data  (tbl_rd_data),
    .tbl_rd_stall (tbl_rd_stall)
  );

  // COEFFICIENT UNIT
  vld_coef #(
    .COEF_LANES (COEF_LANES)
  ) u_coef (
    .clk             (clk),
    .rst             (rst_q),
    .ucmd_valid      (ucmd_valid),
    .ucmd_op         (ucmd_op),
    .ucmd_arg        ({1'b0, ucmd_arg}),
    .ucmd_ready_coef (ucmd_ready_coef),
    .unit_error      (unit_error),
    .coef_wr_valid   (coef_wr_valid),
    .coef_wr_index   (coef_wr_index),
    .coef_wr_value   (coef_wr_value),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .drained         (drained),
    .sr_mode         (sr_mode)
  );

  // MOTION-VECTOR UNIT
  vld_mv u_mv (
    .clk             (clk),
    .rst             (rst_q),
    .ucmd_valid      (ucmd_valid),
    .ucmd_op         (ucmd_op),
    .ucmd_arg        ({1'b0, ucmd_arg}),
    .ucmd_a          (ucmd_a),
    .ucmd_b          (ucmd_b),
    .ucmd_d          (ucmd_d),
    .ucmd_ready_mv   (ucmd_ready_mv),
    .sr_mb_x         (sr_mb_x),
    .sr_mb_y         (sr_mb_y),
    .sr_pic_w        (sr_pic_w),
    .sr_mb_type      (sr_mb_type),
    .sr_cbp          (sr_cbp),
    .sr_qp           (sr_qp),
    .sr_slice_xy     (sr_slice_xy),
    .sr_mode         (sr_mode),
    .sr_f_code       (sr_f_code),
    .sr_chroma_pred  (sr_chroma_pred),
    .imode_valid     (imode_valid),
    .imode_prev_flag (imode_prev_flag),
    .imode_rem       (imode_rem),
    .above_counts    (above_counts),
    .above_avail     (above_avail),
    .left_avail      (left_avail),
    .bottom_counts   (bottom_counts),
    .unit_head       (unit_head),
    .unit_error      (unit_error),
    .rec_data        (rec_data),
    .rec_last        (rec_last),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .mb_count        (mb_count),
    .unit_count      (unit_count),
    .ev_unsupported  (ev_unsupported),
    .ev_syntax_error (ev_syntax_error)
  );

  // OUTPUT QUEUES
  vld_outq u_outq (
    .clk         (clk),
    .rst         (rst_q),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .coef_tdata  (coef_tdata),
    .coef_tlast  (coef_tlast),
    .coef_tvalid (coef_tvalid),
    .coef_tready (coef_tready),
    .rec_tdata   (rec_tdata),
    .rec_tlast   (rec_tlast),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .empty       (outq_empty)
  );

  // IDLE
  // The input is closed once the last accepted beat ended a unit. The front end holds tready low
  // from then on while sleep_req is high.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      unit_closed <= 1'b1;
    end else if (s_axis_tvalid && s_axis_tready) begin
      unit_closed <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= sleep_req & unit_closed & fe_empty & at_boundary & ~ucmd_valid & drained
                 & ~beat_valid & ~rec_valid & outq_empty;
    end
  end

endmodule
