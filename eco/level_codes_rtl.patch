Release 1.1: the CAVLC level decoder reads level_prefix 18 and 19 in two steps; ID gives the release.

diff --git a/rtl/vld_cavlc.sv b/rtl/vld_cavlc.sv
index 4a828e1..f81d533 100644
--- a/rtl/vld_cavlc.sv
+++ b/rtl/vld_cavlc.sv
@@ -14,6 +14,8 @@ module vld_cavlc (
   input  logic         ready,
   output logic         advance,
   output logic [5:0]   advance_length,
+  output logic         long_step,       // a step of a long level code, which the window takes in place of the length
+  output logic [4:0]   long_length,
 
   // MACROBLOCK CONTEXT
   input  logic         mb_start,
@@ -37,7 +39,8 @@ module vld_cavlc (
     TOKEN,
     LEVEL,
     ZEROS,
-    RUN
+    RUN,
+    LEVEL_LONG
   } state_t;
 
   typedef enum logic [2:0] {
@@ -109,6 +112,13 @@ module vld_cavlc (
   logic [15:0]  threshold;            // levelCode that raises suffixLength
   logic [2:0]   suffix_next;
 
+  logic         long_start;           // 18 zeros: a prefix of 18 or 19, read in two steps
+  logic         long_19;
+  logic [15:0]  long_suffix;
+  logic [16:0]  long_code;
+  logic         long_fault;
+  logic [2:0]   long_suffix_next;
+
   logic [4:0]   max_coefficients;
   logic         ac_block;
   logic         block_end;
@@ -337,6 +347,7 @@ module vld_cavlc (
 
   // LEVEL DECODE
   // level_prefix up to 17 fits the 32-bit window (codes of 32 bits and levels up to 14,816).
+  // Longer codes take a second step, below.
   always_comb begin
     prefix = 5'd18;
     for (int i = 0; i <= 17; i++) begin
@@ -377,12 +388,44 @@ module vld_cavlc (
     end
   end
 
+  // LONG LEVEL DECODE
+  // The first step drops the 18 leading zeros. In the second the window starts with 1 for prefix 18 (15-bit
+  // suffix) or 01 for prefix 19 (16-bit suffix). A prefix of 20 or more is decoded on as 19 and flagged.
+  // Only a prefix of 19 can leave the 16-bit range: levelCode 65,534 and above 65,535 give levels beyond
+  // -32,768 to 32,767.
+  assign long_start = (bits[31:14] == 18'd0);
+  assign long_19    = !bits[31];
+
+  always_comb begin
+    long_suffix = long_19 ? bits[29:14] : {1'b0, bits[30:16]};
+    long_code   = ({13'd0, 4'd15} << suffix_length) + {1'b0, long_suffix};
+    long_code   = long_code + (long_19 ? 17'd61440 : 17'd28672);
+    if (suffix_length == 3'd0) begin
+      long_code = long_code + 17'd15;
+    end
+    if (level_index == {3'd0, ones} && ones != 2'd3) begin
+      long_code = long_code + 17'd2;
+    end
+    long_fault = (long_19 && !bits[30]) || long_code[16] || (long_code[15:0] == 16'hFFFE);
+    if (suffix_effective < 3'd6) begin
+      long_suffix_next = suffix_effective + 3'd1;
+    end else begin
+      long_suffix_next = suffix_effective;
+    end
+  end
+
   // LEVEL VALUE
   // Levels are held as levelCode and turned into values when they are sent, which keeps the
   // adders out of the decode cycle. The magnitude is levelCode / 2 + 1, negative for an odd code.
   assign emit_magnitude = (emit_code >> 1) + 16'd1;
   assign emit_value     = emit_code[0] ? -emit_magnitude : emit_magnitude;
 
+  // LONG STEPS
+  // The window takes a long code's steps from their own length, which keeps them out of the adder of the
+  // other lengths. The first step moves 18 bits, the second 16 for prefix 18 and 18 for prefix 19.
+  assign long_step   = ready && ((state == LEVEL && long_start) || state == LEVEL_LONG);
+  assign long_length = (state == LEVEL_LONG && !long_19) ? 5'd16 : 5'd18;
+
   // CONTROL
   assign after_token    = bits << token_length;
   assign zeros_position = 4'(total + {1'b0, total_zeros} - 5'd1);
@@ -467,10 +510,17 @@ module vld_cavlc (
             end
           end
           LEVEL: begin
-            if (ready && level_index + 5'd1 == total) begin
+            if (ready && long_start) begin
+              state <= LEVEL_LONG;
+            end else if (ready && level_index + 5'd1 == total) begin
               state <= ZEROS;
             end
           end
+          LEVEL_LONG: begin
+            if (ready) begin
+              state <= (level_index + 5'd1 == total) ? ZEROS : LEVEL;
+            end
+          end
           ZEROS: begin
             if (emit) begin
               state <= RUN;
@@ -507,12 +557,19 @@ module vld_cavlc (
         end
       end
       LEVEL: begin
-        if (ready) begin
+        if (ready && !long_start) begin
           levels[level_index[3:0]] <= level_code;
           level_index              <= level_index + 5'd1;
           suffix_length            <= suffix_next;
         end
       end
+      LEVEL_LONG: begin
+        if (ready) begin
+          levels[level_index[3:0]] <= long_code[15:0];
+          level_index              <= level_index + 5'd1;
+          suffix_length            <= long_suffix_next;
+        end
+      end
       ZEROS: begin
         if (emit) begin
           zeros_left <= (total == max_coefficients) ? 4'd0 : total_zeros;
@@ -534,16 +591,15 @@ module vld_cavlc (
 
   // SYNTAX ERRORS
   // The block decodes on after a fault as it would otherwise, and the unit's error flag stops the rest.
-  // A level_prefix of 18 or more is beyond the 32-bit window. TotalCoeff and total_zeros beyond the block
-  // are possible only in blocks of 15 coefficients.
+  // TotalCoeff and total_zeros beyond the block are possible only in blocks of 15 coefficients.
   always_comb begin
     fault = 1'b0;
     case (state)
       TOKEN: begin
         fault = ready && token_invalid;
       end
-      LEVEL: begin
-        fault = ready && (bits[31:14] == 18'd0);
+      LEVEL_LONG: begin
+        fault = ready && long_fault;
       end
       ZEROS: begin
         fault = (total > max_coefficients)
@@ -630,4 +686,19 @@ module vld_cavlc (
   assign bottom_counts = {chroma_count[7], chroma_count[6], chroma_count[3], chroma_count[2],
                           luma_count[15], luma_count[14], luma_count[11], luma_count[10]};
 
+  // CHECKS
+  // The window adds the length in every cycle, so a step that waits for the window must give 0.
+  // Judged only once a reset has been seen, because the state before the first reset is arbitrary.
+`ifndef SYNTHESIS
+  logic reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      reset_seen <= 1'b1;
+    end else if (reset_seen) begin
+      assert (advance || advance_length == 6'd0);
+    end
+  end
+`endif
+
 endmodule
diff --git a/rtl/vld_frontend.sv b/rtl/vld_frontend.sv
index d334903..83aaf3a 100644
--- a/rtl/vld_frontend.sv
+++ b/rtl/vld_frontend.sv
@@ -135,6 +135,8 @@ module vld_frontend
   logic         resid_start;
   logic         resid_done;
   logic         resid_advance;
+  logic         long_step;
+  logic [4:0]   long_length;
   logic [5:0]   resid_length;
   logic         resid_coef_valid;
   logic [9:0]   resid_coef_index;
@@ -189,6 +191,8 @@ module vld_frontend
     .advance        (advance),
     .advance_length (advance_length),
     .advance_extra  (advance_extra),
+    .long_step      (long_step),
+    .long_length    (long_length),
     .discard        (discard),
     .bits           (bits),
     .ready          (ready),
@@ -450,6 +454,8 @@ module vld_frontend
     .ready          (ready),
     .advance        (resid_advance),
     .advance_length (resid_length),
+    .long_step      (long_step),
+    .long_length    (long_length),
     .mb_start       (mb_start),
     .mb_end         (mb_end),
     .above_counts   (above_counts),
diff --git a/rtl/vld_regfile.sv b/rtl/vld_regfile.sv
index 3f09d9c..5d44ee6 100644
--- a/rtl/vld_regfile.sv
+++ b/rtl/vld_regfile.sv
@@ -57,7 +57,7 @@ module vld_regfile #(
   localparam logic [9:0] ADDR_UNIT_COUNT = 10'h008;
   localparam logic [9:0] ADDR_CONFIG     = 10'h009;
 
-  localparam logic [31:0] ID_VALUE = 32'h564C4401;
+  localparam logic [31:0] ID_VALUE = 32'h564C4402;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
diff --git a/rtl/vld_window.sv b/rtl/vld_window.sv
index 45ca298..65adb3b 100644
--- a/rtl/vld_window.sv
+++ b/rtl/vld_window.sv
@@ -15,6 +15,8 @@ module vld_window (
   input  logic         advance,
   input  logic [5:0]   advance_length,  // 0 to 32 bits
   input  logic         advance_extra,   // one more bit
+  input  logic         long_step,       // a long level code's step: long_length replaces the sum
+  input  logic [4:0]   long_length,
   input  logic         discard,         // drop word 0 at a unit change
   output logic [31:0]  bits,            // next 32 bits, first in bit 31
   output logic         ready,           // bits hold data or lie past the end of the unit
@@ -45,6 +47,8 @@ module vld_window (
   logic         shift;
   logic         pop;
   logic [7:0]   pointer_next;
+  logic [7:0]   sum_long;
+  logic [7:0]   step;
 
   logic [255:0] span;
   logic [255:0] span_shifted;
@@ -100,9 +104,13 @@ module vld_window (
   assign shift    = pop || consumed;
   assign sum      = pointer + {2'd0, advance_length} + {7'd0, advance_extra};
 
-  // The decoders give a length of 0 when they do not advance, so the sum needs no select.
+  // The decoders give a length of 0 when they do not advance, so the sum needs no select. A long level
+  // code's step has a sum of its own, selected after the adder, since it is decided as late as the lengths.
+  assign sum_long = pointer + {3'd0, long_length};
+  assign step     = long_step ? sum_long : sum;
+
   always_comb begin
-    pointer_next = (last[0] && sum[7]) ? 8'd128 : sum;
+    pointer_next = (last[0] && step[7]) ? 8'd128 : step;
     if (consumed) begin
       pointer_next[7] = 1'b0;
     end
@@ -206,7 +214,11 @@ module vld_window (
     if (rst) begin
       overrun <= 1'b0;
     end else begin
-      overrun <= advance && ready && ({1'b0, sum} > end_position);
+      if (long_step) begin
+        overrun <= ({1'b0, sum_long} > end_position);
+      end else begin
+        overrun <= advance && ready && ({1'b0, sum} > end_position);
+      end
     end
   end
 
