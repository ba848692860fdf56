// Microcode sequencer: fetch, issue, dispatch, loops, syntax registers and ALU.
module vld_sequencer
  import vld_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run_permit,

  // MICROCODE
  output logic [9:0]  uc_addr,
  output logic        uc_en,
  input  logic [63:0] uc_rdata,

  // FRONT-END COMMANDS AND RESULTS
  output logic        fe_cmd_valid,
  input  logic        fe_cmd_ready,
  output logic [4:0]  fe_cmd_op,
  output logic [31:0] fe_cmd_arg,
  input  logic        fe_res_valid,
  input  logic [31:0] fe_res_data,

  // UNIT COMMANDS
  output logic        ucmd_valid,
  output logic [4:0]  ucmd_op,
  output logic [29:0] ucmd_arg,
  output logic [31:0] ucmd_a,
  output logic [31:0] ucmd_b,
  output logic [31:0] ucmd_d,
  input  logic        ucmd_ready_fe,
  input  logic        ucmd_ready_coef,
  input  logic        ucmd_ready_mv,

  // TABLE BUILD
  output logic        tstage_valid,
  output logic [1:0]  tstage_slot,
  output logic [47:0] tstage_data,
  output logic        twrite_valid,
  output logic [8:0]  twrite_row,

  // SYNTAX REGISTERS
  output logic [31:0] sr_mb_x,
  output logic [31:0] sr_mb_y,
  output logic [31:0] sr_pic_w,
  output logic [31:0] sr_mb_type,
  output logic [31:0] sr_cbp,
  output logic [31:0] sr_qp,
  output logic [31:0] sr_slice_xy,
  output logic [31:0] sr_mode,
  output logic [31:0] sr_f_code,
  output logic [31:0] sr_tbl_dct,
  output logic [31:0] sr_tbl_dc,
  output logic [31:0] sr_chroma_pred,
  output logic [31:0] sr_num_ref,

  // STATE
  output logic        running,
  output logic        stopped,
  output logic        at_boundary
);

  localparam int TAG_DEPTH = 8;

  typedef enum logic [1:0] {
    WAIT_PERMIT,
    RUN,
    BOUNDARY
  } state_t;

  logic             rst_q;
  state_t           state;
  logic             start;

  // issue stage
  logic             head_valid;
  logic [63:0]      head_instr;
  logic [9:0]       head_pc;
  logic [9:0]       head_next;
  logic [4:0]       op;
  logic [4:0]       rd;
  logic [4:0]       ra;
  logic [4:0]       rb;
  logic [3:0]       flow;
  logic [9:0]       target;
  logic [29:0]      operand;
  logic             is_field;
  logic             is_unit;
  logic             is_blocking;
  logic             is_alu;
  logic             is_loop;
  logic             is_tstage;
  logic             is_twrite;
  logic             is_te;
  logic             is_mvd;
  logic             is_record;
  logic             is_vector;
  logic             needs_empty;
  logic             conditional;
  logic             holds;
  logic             writes_rd;
  logic             reads_ra;
  logic             reads_rb;
  logic             reads_rd;
  logic             hazard;
  logic             empty;
  logic             field_can_issue;
  logic             stall;
  logic             issue;
  logic [31:0]      ra_data;
  logic [31:0]      rb_data;
  logic [31:0]      ra_stored;
  logic [31:0]      rb_stored;
  logic [31:0]      rd_data;
  logic [31:0]      operand_b;
  logic [31:0]      loop_count;
  logic             loop_skip;
  logic             issue_redirect;
  logic [9:0]       issue_addr;
  logic             redirect_pending;
  logic [9:0]       redirect_target;

  // scoreboard
  logic [31:0]      pending;
  logic [31:0]      pending_set;
  logic [31:0]      pending_clear;
  logic             hold;
  logic             field_rd_again;

  // execute stage
  logic             execute_valid;
  logic [4:0]       execute_rd;
  logic             execute_alu;
  logic [3:0]       execute_op;
  logic [31:0]      execute_a;
  logic [31:0]      execute_b;
  logic             execute_conditional;
  logic [31:0]      alu_result;
  logic [31:0]      execute_result;

  // write-back stage
  logic             write_valid;
  logic [4:0]       write_rd;
  logic [31:0]      write_data;

  // results and branches
  logic             result_valid;
  logic [31:0]      result_data;
  logic             field_valid;
  logic [4:0]       field_rd;
  logic             field_hold;
  logic [31:0]      field_data;
  logic [3:0]       branch_flow;
  logic [9:0]       branch_target;
  logic             resolve;
  logic [31:0]      resolve_value;
  logic             resolve_zero;
  logic [3:0]       dispatch_offset;
  logic             taken;
  logic [9:0]       taken_addr;

  // field tags
  logic [5:0]       tag_entry [TAG_DEPTH];
  logic [3:0]       tag_count;
  logic [3:0]       tag_kept;
  logic             tag_push;
  logic             tag_pop;
  logic [3:0]       drop_count;
  logic             drop;

  // fetch control
  logic             fetch_enable;
  logic             redirect;
  logic [9:0]       redirect_addr;
  logic [105:0]     loop_state;
  logic [105:0]     loop_next;
  logic [105:0]     fetch_loops;
  logic             loop_jump;
  logic [9:0]       loop_addr;

  // call stack
  logic [9:0]       stack [4];
  logic [1:0]       stack_pointer;

  logic [12:0][31:0] syntax;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // FETCH
  assign fetch_enable = (state != WAIT_PERMIT);

  vld_seq_fetch u_fetch (
    .clk           (clk),
    .rst           (rst_q),
    .enable        (fetch_enable),
    .redirect      (redirect),
    .redirect_addr (redirect_addr),
    .loop_state_in (fetch_loops),
    .uc_addr       (uc_addr),
    .uc_en         (uc_en),
    .uc_rdata      (uc_rdata),
    .pop           (issue),
    .head_valid    (head_valid),
    .head_instr    (head_instr),
    .head_pc       (head_pc)
  );

  // DECODE
  assign op        = head_instr[63:59];
  assign rd        = head_instr[58:54];
  assign ra        = head_instr[53:49];
  assign rb        = head_instr[48:44];
  assign target    = head_instr[39:30];
  assign operand   = head_instr[29:0];
  assign head_next = head_pc + 10'd1;

  assign is_alu      = (op == OP_ALU);
  assign is_loop     = (op == OP_LOOP);
  assign is_tstage   = (op == OP_TSTAGE);
  assign is_twrite   = (op == OP_TWRITE);
  assign is_te       = (op == OP_TE);
  assign is_mvd      = (op == OP_MVD);
  assign is_record   = (op == OP_RECORD);
  assign is_vector   = (op == OP_MVD) | (op == OP_M2MV);
  assign is_blocking = (op == OP_NEXTUNIT) | (op == OP_RESID) | (op == OP_M2BLK) | (op == OP_IMODES)
                     | (op == OP_PCM);
  assign is_field    = ((op >= OP_GETU) & (op <= OP_NEXTUNIT)) | (op == OP_RESID) | (op == OP_M2BLK)
                     | (op == OP_IMODES) | (op == OP_PCM);
  assign is_unit     = (op == OP_MBSTART) | (op == OP_MBEND) | (op == OP_UNITEND) | (op == OP_MVD)
                     | (op == OP_MVSKIP) | (op == OP_M2MV) | (op == OP_M2RESET) | (op == OP_RECORD);

  // TSTAGE carries data in the flow field, and LOOP must have NEXT.
  assign flow        = (is_tstage | is_loop) ? FLOW_NEXT : head_instr[43:40];
  assign conditional = (flow == FLOW_BZ) | (flow == FLOW_BNZ) | (flow == FLOW_BNEG) | (flow == FLOW_DISP);
  assign holds       = conditional | is_blocking;

  // Units and blocking commands read the syntax registers, and a table write must follow every
  // earlier lookup, so these wait until every earlier result is written.
  assign needs_empty = is_unit | is_blocking | is_twrite;

  // SCOREBOARD
  assign writes_rd = (rd != 5'd0) & ~is_tstage & ~is_mvd & ~is_record;
  assign reads_ra  = is_alu | is_te | is_loop | is_vector | is_record;
  assign reads_rb  = (is_alu & ~operand[20]) | is_vector | is_record;
  assign reads_rd  = is_mvd | is_record;

  // Field results are written in order, so only a write outside the field path waits for a
  // pending field write to the same register.
  assign hazard = (reads_ra & pending[ra]) | (reads_rb & pending[rb]) | (reads_rd & pending[rd])
                | (writes_rd & pending[rd] & ~is_field);

  assign empty = (pending == 32'd0) & (tag_count == 4'd0) & ~field_valid & ~execute_valid & ~write_valid;

  assign field_can_issue = (~fe_cmd_valid | fe_cmd_ready) & (tag_count != 4'(TAG_DEPTH));

  assign stall = ~head_valid | (state != RUN) | hold | redirect_pending | ucmd_valid | hazard
               | (needs_empty & ~empty) | (is_field & ~field_can_issue);
  assign issue = ~stall;

  // OPERANDS
  vld_seq_regs u_regs (
    .clk        (clk),
    .rst        (rst_q),
    .alu_we     (write_valid),
    .alu_addr   (write_rd),
    .alu_data   (write_data),
    .field_we   (field_valid & (field_rd != 5'd0)),
    .field_addr (field_rd),
    .field_data (field_data),
    .ra         (ra),
    .rb         (rb),
    .rd         (rd),
    .ra_data    (ra_stored),
    .rb_data    (rb_stored),
    .rd_data    (rd_data),
    .syntax     (syntax)
  );

  // The ALU result is written one cycle after the execute stage, and is forwarded in that cycle.
  assign ra_data = (write_valid && write_rd == ra) ? write_data : ra_stored;
  assign rb_data = (write_valid && write_rd == rb) ? write_data : rb_stored;

  assign operand_b  = operand[20] ? {{16{operand[15]}}, operand[15:0]} : rb_data;
  assign loop_count = (ra != 5'd0) ? ra_data : {16'd0, operand[15:0]};
  assign loop_skip  = (loop_count == 32'd0);

  // ISSUE FLOW
  always_comb begin
    issue_redirect = 1'b0;
    issue_addr     = target;
    if (is_loop) begin
      issue_redirect = 1'b1;
      issue_addr     = loop_skip ? target + 10'd1 : head_next;
    end else if (flow == FLOW_JUMP || flow == FLOW_CALL) begin
      issue_redirect = 1'b1;
    end else if (flow == FLOW_RET) begin
      issue_redirect = 1'b1;
      issue_addr     = stack[stack_pointer - 2'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || start) begin
      stack_pointer <= '0;
    end else if (issue && flow == FLOW_CALL) begin
      stack_pointer <= stack_pointer + 2'd1;
    end else if (issue && flow == FLOW_RET) begin
      stack_pointer <= stack_pointer - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && flow == FLOW_CALL) begin
      stack[stack_pointer] <= head_next;
    end
  end

  // LOOPS AS ISSUED
  // The fetch stage keeps its own copy, which runs ahead and is reloaded from this one on a flush.
  vld_seq_loops u_loops (
    .clk        (clk),
    .rst        (rst_q),
    .step_valid (issue),
    .step_addr  (head_pc),
    .step_jump  (loop_jump),
    .jump_addr  (loop_addr),
    .push_valid (issue & is_loop & ~loop_skip),
    .push_start (head_next),
    .push_end   (target),
    .push_count (loop_count),
    .load_valid (start),
    .load_state (106'd0),
    .state      (loop_state),
    .next_state (loop_next)
  );

  // REDIRECT
  // A jump, call, return or loop redirects the fetch one cycle after its issue, which keeps issue out
  // of the fetch address path. Nothing issues in between, so the loop stack as issued is current.
  always_ff @(posedge clk) begin
    if (rst_q || start) begin
      redirect_pending <= 1'b0;
    end else begin
      redirect_pending <= issue & issue_redirect;
    end
  end

  always_ff @(posedge clk) begin
    redirect_target <= issue_addr;
  end

  always_comb begin
    redirect      = 1'b0;
    redirect_addr = redirect_target;
    fetch_loops   = loop_state;
    if (start) begin
      redirect      = 1'b1;
      redirect_addr = 10'd0;
      fetch_loops   = '0;
    end else if (resolve && taken) begin
      redirect      = 1'b1;
      redirect_addr = taken_addr;
    end else if (redirect_pending) begin
      redirect      = 1'b1;
    end
  end

  // SCOREBOARD STATE
  // A register stays pending while a later field command in flight also writes it.
  always_comb begin
    field_rd_again = 1'b0;
    for (int i = 0; i < TAG_DEPTH; i++) begin
      if (4'(i) < tag_count && tag_entry[i][5:1] == field_rd) begin
        field_rd_again = 1'b1;
      end
    end
  end

  always_comb begin
    pending_set   = '0;
    pending_clear = '0;
    if (issue && writes_rd) begin
      pending_set[rd] = 1'b1;
    end
    if (execute_valid) begin
      pending_clear[execute_rd] = 1'b1;
    end
    if (field_valid && !field_rd_again) begin
      pending_clear[field_rd] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || start) begin
      pending <= '0;
    end else begin
      pending <= ((pending & ~pending_clear) | pending_set) & 32'hFFFF_FFFE;
    end
  end

  // EXECUTE
  always_ff @(posedge clk) begin
    if (rst_q) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= issue & ~is_field & ~is_tstage;
    end
  end

  // Data registers load every cycle and are qualified by their valid, to keep issue's fanout small.
  always_ff @(posedge clk) begin
    execute_rd          <= writes_rd ? rd : 5'd0;
    execute_alu         <= is_alu;
    execute_op          <= operand[19:16];
    execute_a           <= ra_data;
    execute_b           <= operand_b;
    execute_conditional <= conditional;
  end

  vld_seq_alu u_alu (
    .op     (execute_op),
    .a      (execute_a),
    .b      (execute_b),
    .result (alu_result)
  );

  assign execute_result = execute_alu ? alu_result : 32'd0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= execute_valid & execute_conditional;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= execute_result;
  end

  // WRITE BACK
  // The result is registered before the register file, which takes the ALU out of the write path.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= execute_valid & (execute_rd != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    write_rd   <= execute_rd;
    write_data <= execute_result;
  end

  // FRONT-END COMMAND
  always_ff @(posedge clk) begin
    if (rst_q) begin
      fe_cmd_valid <= 1'b0;
      fe_cmd_op    <= '0;
      fe_cmd_arg   <= '0;
    end else begin
      if (issue && is_field) begin
        fe_cmd_valid <= 1'b1;
      end else if (fe_cmd_ready) begin
        fe_cmd_valid <= 1'b0;
      end
      if (!fe_cmd_valid || fe_cmd_ready) begin
        fe_cmd_op  <= op;
        fe_cmd_arg <= is_te ? ra_data : {2'b0, operand};
      end
    end
  end

  // FIELD TAGS
  // Results come back in order, one per command. Results of commands issued before a stop are
  // counted off and dropped.
  assign drop     = fe_res_valid & (drop_count != 4'd0);
  assign tag_pop  = fe_res_valid & ~drop;
  assign tag_push = issue & is_field;
  assign tag_kept = tag_count - {3'd0, tag_pop};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tag_count  <= '0;
      drop_count <= '0;
    end else if (state == BOUNDARY && !run_permit) begin
      tag_count  <= '0;
      drop_count <= drop_count - {3'd0, drop} + tag_kept;
    end else begin
      tag_count  <= tag_kept + {3'd0, tag_push};
      drop_count <= drop_count - {3'd0, drop};
    end
  end

  for (genvar i = 0; i < TAG_DEPTH; i++) begin : g_tag
    logic [5:0] shifted;

    if (i < TAG_DEPTH - 1) begin : g_shift
      assign shifted = tag_entry[i+1];
    end else begin : g_last
      assign shifted = '0;
    end

    always_ff @(posedge clk) begin
      if (tag_kept > 4'(i)) begin
        if (tag_pop) begin
          tag_entry[i] <= shifted;
        end
      end else if (tag_kept == 4'(i) && tag_push) begin
        tag_entry[i] <= {writes_rd ? rd : 5'd0, holds};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= tag_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_pop) begin
      field_rd   <= tag_entry[0][5:1];
      field_hold <= tag_entry[0][0];
      field_data <= fe_res_data;
    end
  end

  // RESOLVE
  // Only one holding instruction is in flight, so its flow and target are kept in one place.
  always_ff @(posedge clk) begin
    if (!hold) begin
      branch_flow   <= flow;
      branch_target <= target;
    end
  end

  assign resolve         = (result_valid | (field_valid & field_hold)) & (state != WAIT_PERMIT);
  assign resolve_value   = result_valid ? result_data : field_data;
  assign resolve_zero    = (resolve_value == 32'd0);
  assign dispatch_offset = (resolve_value[31:4] != 28'd0) ? 4'd15 : resolve_value[3:0];

  always_comb begin
    case (branch_flow)
      FLOW_BZ:   taken = resolve_zero;
      FLOW_BNZ:  taken = ~resolve_zero;
      FLOW_BNEG: taken = resolve_value[31];
      FLOW_DISP: taken = 1'b1;
      default:   taken = 1'b0;
    endcase
  end

  assign taken_addr = (branch_flow == FLOW_DISP) ? branch_target + {6'd0, dispatch_offset} : branch_target;

  always_ff @(posedge clk) begin
    if (rst_q || start) begin
      hold <= 1'b0;
    end else if (issue && holds) begin
      hold <= 1'b1;
    end else if (resolve) begin
      hold <= 1'b0;
    end
  end

  // RUN STATE
  // NEXTUNIT is the only place where the sequencer stops. It stops there at once when the permit is
  // low, and restarts at address 0 when the permit returns.
  assign start = (state == WAIT_PERMIT) & run_permit;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state <= WAIT_PERMIT;
    end else begin
      case (state)
        WAIT_PERMIT: begin
          if (run_permit) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (issue && op == OP_NEXTUNIT) begin
            state <= BOUNDARY;
          end
        end
        BOUNDARY: begin
          if (!run_permit) begin
            state <= WAIT_PERMIT;
          end else if (resolve) begin
            state <= RUN;
          end
        end
        default: begin
          state <= WAIT_PERMIT;
        end
      endcase
    end
  end

  assign running     = (state != WAIT_PERMIT);
  assign stopped     = (state == WAIT_PERMIT);
  assign at_boundary = (state != RUN);

  // UNIT COMMAND
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ucmd_valid <= 1'b0;
    end else if (issue && is_unit) begin
      ucmd_valid <= 1'b1;
    end else if (ucmd_ready_fe && ucmd_ready_coef && ucmd_ready_mv) begin
      ucmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ucmd_op  <= '0;
      ucmd_arg <= '0;
      ucmd_a   <= '0;
      ucmd_b   <= '0;
      ucmd_d   <= '0;
    end else if (!ucmd_valid) begin
      ucmd_op  <= op;
      ucmd_arg <= operand;
      ucmd_a   <= ra_data;
      ucmd_b   <= rb_data;
      ucmd_d   <= rd_data;
    end
  end

  // TABLE BUILD
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tstage_valid <= 1'b0;
      twrite_valid <= 1'b0;
    end else begin
      tstage_valid <= issue & is_tstage;
      twrite_valid <= issue & is_twrite;
    end
  end

  always_ff @(posedge clk) begin
    tstage_slot <= head_instr[49:48];
    tstage_data <= head_instr[47:0];
    twrite_row  <= operand[8:0];
  end

  // SYNTAX REGISTERS
  assign sr_mb_x        = syntax[REG_MB_X - 16];
  assign sr_mb_y        = syntax[REG_MB_Y - 16];
  assign sr_pic_w       = syntax[REG_PIC_W - 16];
  assign sr_mb_type     = syntax[REG_MB_TYPE - 16];
  assign sr_cbp         = syntax[REG_CBP - 16];
  assign sr_qp          = syntax[REG_QP - 16];
  assign sr_slice_xy    = syntax[REG_SLICE_XY - 16];
  assign sr_mode        = syntax[REG_MODE - 16];
  assign sr_f_code      = syntax[REG_F_CODE - 16];
  assign sr_tbl_dct     = syntax[REG_TBL_DCT - 16];
  assign sr_tbl_dc      = syntax[REG_TBL_DC - 16];
  assign sr_chroma_pred = syntax[REG_CHROMA_PRED - 16];
  assign sr_num_ref     = syntax[REG_NUM_REF - 16];

endmodule
