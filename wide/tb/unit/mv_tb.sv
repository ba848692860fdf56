// Unit bench of the motion-vector unit that replays a command trace and checks the records.
`timescale 1ns/1ps
module mv_tb;
  import vld_pkg::*;

  logic         clk = 0;
  logic         rst = 1;
  logic         ucmd_valid = 0;
  logic [4:0]   ucmd_op = 0;
  logic [30:0]  ucmd_arg = 0;
  logic [31:0]  ucmd_a = 0, ucmd_b = 0, ucmd_d = 0;
  logic         ucmd_ready_mv;
  logic [31:0]  sr [32];
  logic         imode_valid = 0;
  logic         imode_prev_flag = 0;
  logic [2:0]   imode_rem = 0;
  logic [31:0]  above_counts;
  logic         above_avail, left_avail;
  logic [31:0]  bottom_counts = 0;
  logic [31:0]  unit_head = 0;
  logic         unit_error = 0;
  logic [95:0]  rec_data;
  logic         rec_last, rec_valid;
  logic         rec_ready;
  logic [15:0]  mb_count, unit_count;
  logic         ev_unsupported, ev_syntax_error;

  always #0.5 clk = ~clk;

  vld_mv dut (
    .clk, .rst, .ucmd_valid, .ucmd_op, .ucmd_arg, .ucmd_a, .ucmd_b, .ucmd_d, .ucmd_ready_mv,
    .sr_mb_x(sr[16]), .sr_mb_y(sr[17]), .sr_pic_w(sr[18]), .sr_mb_type(sr[19]), .sr_cbp(sr[20]),
    .sr_qp(sr[21]), .sr_slice_xy(sr[22]), .sr_mode(sr[23]), .sr_f_code(sr[24]), .sr_chroma_pred(sr[27]),
    .imode_valid, .imode_prev_flag, .imode_rem, .above_counts, .above_avail, .left_avail,
    .bottom_counts, .unit_head, .unit_error, .rec_data, .rec_last, .rec_valid, .rec_ready, .mb_count, .unit_count,
    .ev_unsupported, .ev_syntax_error
  );

  // RECORD CHECK
  logic [96:0] expected [65536];
  int          expected_count = 0;
  int          checked = 0;
  int          errors = 0;
  always @(posedge clk) rec_ready <= ($urandom % 4) != 0;
  always @(posedge clk) begin
    if (!rst && rec_valid && rec_ready) begin
      if ({rec_last, rec_data} !== expected[checked]) begin
        if (errors < 10) $display("RECORD %0d got %h %h want %h", checked, rec_last, rec_data, expected[checked]);
        errors++;
      end
      checked++;
    end
  end

  // MVD INTERVAL
  // Cycles from one accepted MVD to the next, the least of the run, when the next waited for ready.
  longint      cycle = 0;
  longint      last_vector = -1;
  int          least_interval = 1000;
  logic        waited = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) begin
    if (ucmd_valid && ucmd_op == 5'd21 && !ucmd_ready_mv) waited <= 1'b1;
    if (ucmd_valid && ucmd_op == 5'd21 && ucmd_ready_mv && (dut.taken == 1'b0)) begin
      if (waited && last_vector >= 0 && cycle - last_vector < least_interval) least_interval = int'(cycle - last_vector);
      last_vector <= cycle;
      waited <= 1'b0;
    end
    if (ucmd_valid && ucmd_op != 5'd21) last_vector <= -1;
  end

  // Inputs change at the falling edge and ready is sampled just before the rising edge.
  task automatic command(input int op, input int arg, input int a, input int b, input int d);
    @(negedge clk);
    ucmd_valid = 1'b1;
    ucmd_op    = 5'(op);
    ucmd_arg   = 31'(arg);
    ucmd_a     = a;
    ucmd_b     = b;
    ucmd_d     = d;
    #0.4;
    while (!ucmd_ready_mv) begin
      @(negedge clk);
      #0.4;
    end
    repeat ($urandom % 3) begin
      @(negedge clk);
      #0.4;
      if (!ucmd_ready_mv) begin
        $display("ready fell while the command was held");
        errors++;
      end
    end
    @(negedge clk);
    ucmd_valid = 1'b0;
  endtask

  initial begin
    int file;
    int code;
    string folder;
    string line;
    string kind;
    int field0, field1, field2, field3, field4;
    for (int i = 0; i < 32; i++) sr[i] = 0;
    if (!$value$plusargs("trace=%s", folder)) folder = "build/back/trace";
    $readmemh({folder, "/mv_records.hex"}, expected);
    file = $fopen({folder, "/mv_trace.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no trace in %s", folder);
      $finish;
    end
    repeat (4) @(posedge clk);
    rst <= 0;
    repeat (3) @(posedge clk);
    while (1) begin
      code = $fgets(line, file);
      if (code == 0) break;
      kind = line.substr(0, 0);
      if (kind != "I" && imode_valid) begin
        @(negedge clk);
        imode_valid = 1'b0;
      end
      if (kind == "X") break;
      if (kind == "N") begin
        code = $sscanf(line, "N %d", field0);
        expected_count = field0;
      end else if (kind == "R") begin
        code = $sscanf(line, "R %d %h", field0, field1);
        @(negedge clk);
        sr[field0] = field1;
      end else if (kind == "C") begin
        code = $sscanf(line, "C %d %h %h %h %h", field0, field1, field2, field3, field4);
        command(field0, field1, field2, field3, field4);
      end else if (kind == "A") begin
        code = $sscanf(line, "A %d %d %h", field0, field1, field2);
        @(negedge clk);
        if (left_avail !== field0[0] || above_avail !== field1[0] || (field1[0] && above_counts !== field2)) begin
          if (errors < 10) $display("ABOVE got %b %b %h want %0d %0d %h", left_avail, above_avail, above_counts, field0, field1, field2);
          errors++;
        end
      end else if (kind == "I") begin
        code = $sscanf(line, "I %d %d", field0, field1);
        @(negedge clk);
        imode_valid     = 1'b1;
        imode_prev_flag = field0[0];
        imode_rem       = 3'(field1);
      end else if (kind == "B") begin
        code = $sscanf(line, "B %h", field0);
        bottom_counts = field0;
      end else if (kind == "H") begin
        code = $sscanf(line, "H %h", field0);
        unit_head = field0;
      end else if (kind == "W") begin
        code = $sscanf(line, "W %d", field0);
        field1 = 0;
        while (checked < field0 && field1 < 100000) begin
          @(negedge clk);
          field1++;
        end
        if (checked != field0) begin
          $display("WAIT for %0d records ended at %0d", field0, checked);
          errors++;
        end
      end else if (kind == "Z") begin
        // The reset comes in the middle of a macroblock or between units, and the next command follows
        // in the first cycle after it.
        @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
    end
    repeat (50) @(posedge clk);
    $display("records checked %0d of %0d, mb_count %0d unit_count %0d", checked, expected_count, mb_count, unit_count);
    if (least_interval < 1000) $display("- MVD interval: least %0d cycles", least_interval);
    if (checked != expected_count) errors++;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
