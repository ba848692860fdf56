// Unit bench of the front end and table engine: replays a command script traced from the reference model.
`timescale 1ns/1ps
module vld_frontend_tb;
  import vld_pkg::*;

  logic clk = 0;
  logic rst = 1;
  always #0.5 clk = ~clk;

  logic         run_permit = 0;
  logic         sleep_req = 0;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         fe_cmd_valid = 0;
  logic         fe_cmd_ready;
  logic [4:0]   fe_cmd_op = 0;
  logic [31:0]  fe_cmd_arg = 0;
  logic         fe_res_valid;
  logic [31:0]  fe_res_data;
  logic         ucmd_valid = 0;
  logic [4:0]   ucmd_op = 0;
  logic [30:0]  ucmd_arg = 0;
  logic         ucmd_ready_fe;
  logic [31:0]  sr_cbp = 0;
  logic [31:0]  sr_mode = 0;
  logic [31:0]  sr_tbl_dct = 0;
  logic [31:0]  sr_tbl_dc = 0;
  logic         tbl_rd_en;
  logic [8:0]   tbl_rd_row;
  logic [127:0] tbl_rd_data;
  logic         tbl_rd_stall;
  logic         coef_wr_valid;
  logic [9:0]   coef_wr_index;
  logic [15:0]  coef_wr_value;
  logic [31:0]  above_counts = 0;
  logic         above_avail = 0;
  logic         left_avail = 0;
  logic [31:0]  bottom_counts;
  logic         imode_valid;
  logic         imode_prev_flag;
  logic [2:0]   imode_rem;
  logic [31:0]  unit_head;
  logic         fe_empty;
  logic         ev_overrun;
  logic         unit_error;
  logic         tstage_valid = 0;
  logic [1:0]   tstage_slot = 0;
  logic [47:0]  tstage_data = 0;
  logic         twrite_valid = 0;
  logic [8:0]   twrite_row = 0;
  logic         mv_tbl_req = 0;
  logic [127:0] mv_tbl_rdata;
  logic         mv_tbl_gnt;

  vld_frontend dut (
    .clk, .rst, .run_permit, .sleep_req,
    .s_axis_tdata, .s_axis_tkeep, .s_axis_tlast, .s_axis_tvalid, .s_axis_tready,
    .fe_cmd_valid, .fe_cmd_ready, .fe_cmd_op, .fe_cmd_arg, .fe_res_valid, .fe_res_data,
    .ucmd_valid, .ucmd_op, .ucmd_arg, .ucmd_a(32'd0), .ucmd_b(32'd0), .ucmd_ready_fe,
    .sr_cbp, .sr_mode, .sr_tbl_dct, .sr_tbl_dc,
    .tbl_rd_en, .tbl_rd_row, .tbl_rd_data, .tbl_rd_stall,
    .coef_wr_valid, .coef_wr_index, .coef_wr_value,
    .above_counts, .above_avail, .left_avail, .bottom_counts,
    .imode_valid, .imode_prev_flag, .imode_rem,
    .unit_head, .fe_empty, .ev_overrun, .unit_error
  );

  vld_table u_tbl (
    .clk, .rst,
    .tstage_valid, .tstage_slot, .tstage_data, .twrite_valid, .twrite_row,
    .tbl_rd_en, .tbl_rd_row, .tbl_rd_data, .tbl_rd_stall,
    .mv_tbl_req, .mv_tbl_we(1'b0), .mv_tbl_row(4'd0), .mv_tbl_wdata(128'd0), .mv_tbl_rdata, .mv_tbl_gnt
  );

  // STREAM
  logic [147:0] beats [0:65535];
  int           beat_count;
  int           beat_index = 0;
  int           gap_percent = 0;
  string        stream_file;
  string        script_file;

  assign s_axis_tdata = beats[beat_index][127:0];
  assign s_axis_tkeep = beats[beat_index][143:128];
  assign s_axis_tlast = beats[beat_index][144];
  logic offer = 0;
  assign s_axis_tvalid = offer && (beat_index < beat_count);

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beat_index <= beat_index + 1;
    end
    offer <= ($urandom % 100) >= gap_percent;
  end

  // RESULT CHECK
  logic [31:0] expected [$];
  logic [3:0]  modes_expected [$];
  int          errors = 0;
  int          results = 0;

  always @(posedge clk) begin
    if (fe_res_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected result %0d", fe_res_data);
        errors++;
      end else begin
        logic [31:0] want;
        want = expected.pop_front();
        results++;
        if (results == 1000) first_result_cycle = cycle;
        last_result_cycle = cycle;
        if (want !== fe_res_data) begin
          errors++;
          if (errors < 20) $display("ERROR result %0d: expected %0d got %0d at %0t", results, want, fe_res_data, $time);
        end
      end
    end
    if (imode_valid) begin
      logic [3:0] mode;
      mode = modes_expected.pop_front();
      if (mode !== {imode_prev_flag, imode_rem}) begin
        errors++;
        if (errors < 20) $display("ERROR intra mode expected %h got %b%0d", mode, imode_prev_flag, imode_rem);
      end
    end
  end

  // COEFFICIENTS
  logic [15:0] coefficients [1024];
  int          coefficient_writes = 0;
  always @(posedge clk) begin
    if (coef_wr_valid) begin
      coefficient_writes++;
      if (1'b0) begin
        errors++;
        $display("ERROR coefficient index %0d", coef_wr_index);
      end else begin
        if (coefficients[coef_wr_index] != 0) begin
          errors++;
          $display("ERROR coefficient %0d written twice", coef_wr_index);
        end
        coefficients[coef_wr_index] = coef_wr_value;
      end
    end
  end

  // SCRIPT
  int file;
  int code;
  string kind;
  int a, b, c;
  int block_count = 0;
  int block_cycles = 0;
  int start_cycle;
  int cycle = 0;
  always @(posedge clk) cycle++;
  int overruns = 0;
  int overruns_expected = 0;
  int first_result_cycle = 0;
  int last_result_cycle = 0;
  always @(posedge clk) begin
    if (ev_overrun) begin
      overruns++;
    end
  end

  // SLEEP REQUEST
  // From the cycle after the request, no beat may be taken once a beat with tlast has been taken.
  int  sleep_at = 0;
  int  sleep_cycles = 0;
  bit  closed = 0;
  bit  last_taken = 1;
  int  sleep_closures = 0;

  always @(posedge clk) begin
    if (sleep_at != 0 && cycle == sleep_at) sleep_req <= 1;
    if (sleep_at != 0 && cycle == sleep_at + sleep_cycles) sleep_req <= 0;
    if (s_axis_tvalid && s_axis_tready && closed) begin
      errors++;
      $display("ERROR beat taken at cycle %0d after the input closed", cycle);
    end
    if (s_axis_tvalid && s_axis_tready) last_taken = s_axis_tlast;
    if (sleep_req && last_taken && !closed) sleep_closures++;
    closed = sleep_req && last_taken;
  end

  // Inputs change at the falling edge; ready is a flop output, stable over the cycle.
  task automatic issue(input int op, input int arg, input int want);
    fe_cmd_valid = 1;
    fe_cmd_op    = 5'(op);
    fe_cmd_arg   = 32'(arg);
    expected.push_back(32'(want));
    while (!fe_cmd_ready) @(negedge clk);
    @(negedge clk);
    fe_cmd_valid = 0;
  endtask

  task automatic drain();
    while (expected.size() != 0 || fe_res_valid) @(negedge clk);
  endtask

  task automatic unit_command(input int op);
    ucmd_valid = 1;
    ucmd_op    = 5'(op);
    while (!ucmd_ready_fe) @(negedge clk);
    @(negedge clk);
    ucmd_valid = 0;
  endtask

  initial begin
    if (!$value$plusargs("stream=%s", stream_file)) $fatal(1, "no +stream");
    if (!$value$plusargs("script=%s", script_file)) $fatal(1, "no +script");
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("overruns=%d", overruns_expected));
    void'($value$plusargs("sleep_at=%d", sleep_at));
    void'($value$plusargs("sleep_cycles=%d", sleep_cycles));
    $readmemh(stream_file, beats);
    beat_count = 0;
    while (beat_count < 65536 && beats[beat_count] !== 'x) beat_count++;
    for (int i = 0; i < 1024; i++) coefficients[i] = 0;
    file = $fopen(script_file, "r");
    repeat (5) @(posedge clk);
    rst <= 0;
    repeat (3) @(posedge clk);
    run_permit <= 1;
    @(negedge clk);
    forever begin
      code = $fscanf(file, "%s", kind);
      if (code != 1 || kind == "X") break;
      case (kind)
        "N": begin
          code = $fscanf(file, "%d", a);
          drain();
          issue(OP_NEXTUNIT, a, 0);
        end
        "F": begin
          code = $fscanf(file, "%d %d %d", a, b, c);
          issue(a, b, c);
        end
        "S": begin
          code = $fscanf(file, "%d %d %d", a, b, c);
          drain();
          above_counts = 32'(a);
          above_avail  = b[0];
          left_avail   = c[0];
          unit_command(OP_MBSTART);
        end
        "E": begin
          drain();
          unit_command(OP_MBEND);
        end
        "I": begin
          for (int i = 0; i < 16; i++) begin
            code = $fscanf(file, "%s %d %d", kind, a, b);
            modes_expected.push_back({a[0], b[2:0]});
          end
          issue(OP_IMODES, 0, 0);
        end
        "R": begin
          int count;
          int want [384];
          code = $fscanf(file, "%d %d %d", a, b, count);
          for (int i = 0; i < 384; i++) want[i] = 0;
          for (int i = 0; i < count; i++) begin
            int index, value;
            code = $fscanf(file, "%s %d %d", kind, index, value);
            want[index] = value;
          end
          drain();
          for (int i = 0; i < 1024; i++) coefficients[i] = 0;
          sr_cbp = 32'(b);
          start_cycle = cycle;
          issue(OP_RESID, a, 0);
          drain();
          block_cycles += cycle - start_cycle;
          block_count++;
          for (int i = 0; i < 384; i++) begin
            if (coefficients[i] != 16'(want[i])) begin
              errors++;
              if (errors < 20) $display("ERROR residual %0d coefficient %0d: expected %0d got %0d", block_count, i, 16'(want[i]), coefficients[i]);
            end
          end
        end
        "T": begin
          logic [127:0] row_data;
          code = $fscanf(file, "%d %h", a, row_data);
          for (int slot = 0; slot < 3; slot++) begin
            tstage_valid = 1;
            tstage_slot  = 2'(slot);
            tstage_data  = row_data[48*slot +: 48];
            @(negedge clk);
          end
          tstage_valid = 0;
          twrite_valid = 1;
          twrite_row   = 9'(a);
          @(negedge clk);
          twrite_valid = 0;
        end
        "Q": begin
          code = $fscanf(file, "%d %d", a, b);
          sr_tbl_dct = 32'(a);
          sr_tbl_dc  = 32'(b);
        end
        "D": begin
          code = $fscanf(file, "%d", a);
          drain();
          sr_mode  = 32'(a);
          ucmd_arg = 31'd2;
          unit_command(OP_M2RESET);
        end
        "B": begin
          int count;
          int want [1024];
          code = $fscanf(file, "%d %d", a, count);
          for (int i = 0; i < 1024; i++) want[i] = 0;
          for (int i = 0; i < count; i++) begin
            int index, value;
            code = $fscanf(file, "%s %d %d", kind, index, value);
            want[index] = value;
          end
          drain();
          for (int i = 0; i < 1024; i++) coefficients[i] = 0;
          start_cycle = cycle;
          issue(OP_M2BLK, a, 0);
          drain();
          block_cycles += cycle - start_cycle;
          block_count++;
          for (int i = 0; i < 1024; i++) begin
            if (coefficients[i] != 16'(want[i])) begin
              errors++;
              if (errors < 20) $display("ERROR block %0d coefficient %0d: expected %0d got %0d", block_count, i, 16'(want[i]), coefficients[i]);
            end
          end
        end
        default: begin
          $display("ERROR script word %s", kind);
          errors++;
        end
      endcase
    end
    drain();
    $display("results %0d blocks %0d coefficient writes %0d cycles %0d block cycles %0d overruns %0d",
             results, block_count, coefficient_writes, cycle, block_cycles, overruns);
    if (results > 1000) begin
      $display("rate after 1000 results: %0d results in %0d cycles", results - 1000, last_result_cycle - first_result_cycle);
    end
    if (sleep_at != 0 && sleep_closures == 0) begin
      errors++;
      $display("ERROR the input never closed after the sleep request");
    end
    if (overruns != overruns_expected) begin
      errors++;
      $display("ERROR %0d overruns, expected %0d", overruns, overruns_expected);
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
