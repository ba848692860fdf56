// Unit bench of the coefficient unit with random macroblocks checked against a reference array.
`timescale 1ns/1ps
module coef_tb;
  import vld_pkg::*;

  parameter int COEF_LANES = 4;

  logic         clk = 0;
  logic         rst = 1;
  logic         ucmd_valid = 0;
  logic [4:0]   ucmd_op = 0;
  logic [30:0]  ucmd_arg = 0;
  logic         ucmd_ready_coef;
  logic         unit_error = 0;
  logic         coef_wr_valid = 0;
  logic [9:0]   coef_wr_index = 0;
  logic [15:0]  coef_wr_value = 0;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_valid;
  logic         beat_ready;
  logic         drained;
  logic [31:0]  sr_mode = 32'h2;
  logic [127:0] coef_tdata;
  logic         coef_tlast, coef_tvalid;
  logic         coef_tready = 1;
  logic [95:0]  rec_tdata;
  logic         rec_tlast, rec_tvalid;
  logic         outq_empty;
  logic         rec_ready;

  always #0.5 clk = ~clk;

  vld_coef #(.COEF_LANES(COEF_LANES)) dut (.*);

  vld_outq u_outq (
    .clk(clk), .rst(rst),
    .beat_data(beat_data), .beat_last(beat_last), .beat_valid(beat_valid), .beat_ready(beat_ready),
    .rec_data('0), .rec_last(1'b0), .rec_valid(1'b0), .rec_ready(rec_ready),
    .coef_tdata(coef_tdata), .coef_tlast(coef_tlast), .coef_tvalid(coef_tvalid), .coef_tready(coef_tready),
    .rec_tdata(rec_tdata), .rec_tlast(rec_tlast), .rec_tvalid(rec_tvalid), .rec_tready(1'b1),
    .empty(outq_empty)
  );

  // EXPECTED MACROBLOCKS
  logic [15:0] expected [64][1024];
  int          expected_beats [64];
  int          produced = 0;
  int          consumed = 0;
  int          beat_index = 0;
  int          errors = 0;
  int          total_beats = 0;
  bit          stalls = 0;
  longint      first_beat_cycle = -1;
  longint      last_beat_cycle = 0;
  longint      cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // READY PATTERN
  always @(posedge clk) begin
    if (!stalls) coef_tready <= 1'b1;
    else coef_tready <= ($urandom % 3) != 0;
  end

  // CHECKER
  always @(posedge clk) begin
    if (!rst && coef_tvalid && coef_tready) begin
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      total_beats++;
      for (int k = 0; k < 8; k++) begin
        if (coef_tdata[16*k +: 16] !== expected[consumed % 64][8*beat_index + k]) begin
          if (errors < 10)
            $display("MISMATCH mb %0d beat %0d k %0d got %h want %h", consumed, beat_index, k,
                     coef_tdata[16*k +: 16], expected[consumed % 64][8*beat_index + k]);
          errors++;
        end
      end
      if (coef_tlast !== (beat_index == expected_beats[consumed % 64] - 1)) begin
        $display("TLAST wrong mb %0d beat %0d", consumed, beat_index);
        errors++;
      end
      if (beat_index == expected_beats[consumed % 64] - 1) begin
        beat_index = 0;
        consumed++;
      end else begin
        beat_index++;
      end
    end
  end

  // Inputs change at the falling edge. After ready, valid is held a few more cycles at random, as
  // the sequencer does while another unit is not ready, and then dropped for a cycle.
  task automatic command(input logic [4:0] op, input logic [30:0] arg);
    @(negedge clk);
    ucmd_valid = 1'b1;
    ucmd_op    = op;
    ucmd_arg   = arg;
    #0.4;
    while (!ucmd_ready_coef) begin
      @(negedge clk);
      #0.4;
    end
    repeat ($urandom % 3) @(negedge clk);
    @(negedge clk);
    ucmd_valid = 1'b0;
  endtask

  // MBEND flags: [3] coded, [4] unsupported; only a coded macroblock without a status drains.
  task automatic macroblock(input int density, input logic [5:0] flags, input int chroma);
    int count;
    int slot;
    sr_mode = 32'(chroma << 1);
    command(OP_MBSTART, 0);
    count = (chroma == 3) ? 768 : (chroma == 2) ? 512 : 384;
    slot = produced % 64;
    for (int i = 0; i < 1024; i++) expected[slot][i] = 16'h0;
    expected_beats[slot] = count / 8;
    for (int i = 0; i < count; i++) begin
      if (($urandom % 100) < density) begin
        logic [15:0] value;
        value = 16'($urandom);
        if (value == 0) value = 1;
        @(negedge clk);
        coef_wr_valid = 1'b1;
        coef_wr_index = 10'(i);
        coef_wr_value = value;
        expected[slot][i] = value;
      end
    end
    // The last write may share the cycle of MBEND.
    @(negedge clk);
    coef_wr_valid = 1'b0;
    ucmd_valid = 1'b1;
    ucmd_op    = OP_MBEND;
    ucmd_arg   = 31'(flags);
    if (density > 0 && count > 0) begin
      coef_wr_valid = 1'b1;
      coef_wr_index = 10'(count - 1);
      coef_wr_value = 16'h7abc;
      expected[slot][count - 1] = 16'h7abc;
    end
    #0.4;
    while (!ucmd_ready_coef) begin
      @(negedge clk);
      coef_wr_valid = 1'b0;
      #0.4;
    end
    @(negedge clk);
    coef_wr_valid = 1'b0;
    repeat ($urandom % 3) @(negedge clk);
    ucmd_valid = 1'b0;
    if (flags == 6'h08) produced++;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 0;
    repeat (3) @(posedge clk);

    // Dense, then sparse blocks sharing a half, with stalls.
    stalls = 1;
    for (int mb = 0; mb < 40; mb++) begin
      int density;
      int chroma;
      logic [5:0] flags;
      density = (mb % 5 == 0) ? 100 : (mb % 5 == 2) ? 1 : ($urandom % 30);
      chroma = 1 + ($urandom % 3);
      flags = (mb % 7 == 3) ? 6'h00 : (mb % 11 == 6) ? 6'h18 : 6'h08;
      macroblock(density, flags, chroma);
    end
    while (consumed < produced) @(posedge clk);

    // Drain rate: empty macroblocks back to back, no stalls.
    stalls = 0;
    total_beats = 0;
    first_beat_cycle = -1;
    for (int mb = 0; mb < 20; mb++) begin
      macroblock(0, 6'h08, 1);
    end
    while (consumed < produced) @(posedge clk);
    $display("FIGURE coef_per_100_cycles %0d", (total_beats * 8 * 100) / (last_beat_cycle - first_beat_cycle + 1));
    $display("FIGURE coef_lanes %0d", COEF_LANES);
    repeat (5) @(posedge clk);
    if (!drained) begin
      $display("drained is low after the last beat");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
