Release 1.1: the CAVLC level decoder reads level_prefix 18 and 19 in two steps; ID gives the release.

diff --git a/rtl/vld_cavlc.sv b/rtl/vld_cavlc.sv
index 4a828e1..7c8ad2a 100644
--- a/rtl/vld_cavlc.sv
+++ b/rtl/vld_cavlc.sv
@@ -37,7 +37,8 @@ module vld_cavlc (
     TOKEN,
     LEVEL,
     ZEROS,
-    RUN
+    RUN,
+    LEVEL_LONG
   } state_t;
 
   typedef enum logic [2:0] {
@@ -109,6 +110,13 @@ module vld_cavlc (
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
@@ -337,6 +345,7 @@ module vld_cavlc (
 
   // LEVEL DECODE
   // level_prefix up to 17 fits the 32-bit window (codes of 32 bits and levels up to 14,816).
+  // Longer codes take a second step, below.
   always_comb begin
     prefix = 5'd18;
     for (int i = 0; i <= 17; i++) begin
@@ -377,6 +386,32 @@ module vld_cavlc (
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
@@ -406,7 +441,13 @@ module vld_cavlc (
       LEVEL: begin
         if (ready) begin
           advance        = 1'b1;
-          advance_length = {1'b0, prefix} + 6'd1 + {1'b0, suffix_size};
+          advance_length = long_start ? 6'd18 : {1'b0, prefix} + 6'd1 + {1'b0, suffix_size};
+        end
+      end
+      LEVEL_LONG: begin
+        if (ready) begin
+          advance        = 1'b1;
+          advance_length = long_19 ? 6'd18 : 6'd16;
         end
       end
       ZEROS: begin
@@ -467,10 +508,17 @@ module vld_cavlc (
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
@@ -507,12 +555,19 @@ module vld_cavlc (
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
@@ -534,16 +589,15 @@ module vld_cavlc (
 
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
@@ -630,4 +684,19 @@ module vld_cavlc (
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
 
