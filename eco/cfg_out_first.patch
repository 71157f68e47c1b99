diff -ruN a/rtl/ce_cfg_chain.sv b/rtl/ce_cfg_chain.sv
--- a/rtl/ce_cfg_chain.sv
+++ b/rtl/ce_cfg_chain.sv
@@ -83,6 +83,7 @@
   logic         center_first;
   logic [31:0]  center_data;
   logic         center_clock;
+  logic         out_word_first;           // flag of the word in the out-stage
 
   // IN-STAGE
   ce_skid #(
@@ -246,7 +247,11 @@
     .in_data   ({center_first, center_data}),
     .out_valid (out_valid),
     .out_ready (out_ready),
-    .out_data  ({out_first, out_data})
+    .out_data  ({out_word_first, out_data})
   );
 
+  // The out-stage's data register has no reset, so the flag is shown only with valid.
+  // Without a word it reads 0, known from the first cycle of internal reset on.
+  assign out_first = out_word_first & out_valid;
+
 endmodule
diff -ruN a/tb/guahayona_ce_tb.sv b/tb/guahayona_ce_tb.sv
--- a/tb/guahayona_ce_tb.sv
+++ b/tb/guahayona_ce_tb.sv
@@ -686,13 +686,17 @@
         fail("an input ready is high during internal reset");
       if (cfg_out_valid !== 1'b0 || res_out_valid !== 1'b0)
         fail("an output valid is high during internal reset");
+      if (cfg_out_first !== 1'b0)
+        fail("cfg_out_first is not low during internal reset");
     end
     if (rst_high == 4 && (cfg_in_ready !== 1'b1 || res_in_ready !== 1'b1))
       fail("an input ready is still low three cycles after the end of reset");
 
     if (settled) begin
-      if ($isunknown({cfg_in_ready, res_in_ready, cfg_out_valid, res_out_valid}))
-        fail("ready or valid output unknown after reset");
+      if ($isunknown({cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid}))
+        fail("ready, valid or first output unknown after reset");
+      if (cfg_out_valid === 1'b0 && cfg_out_first !== 1'b0)
+        fail("cfg_out_first is not low while cfg_out_valid is low");
       if (cfg_out_valid === 1'b1 && $isunknown({cfg_out_first, cfg_out_data}))
         fail("cfg_out word unknown while valid");
       if (res_out_valid === 1'b1 && $isunknown(res_out_data))
diff -ruN a/tests/x_reset_tb.sv b/tests/x_reset_tb.sv
--- a/tests/x_reset_tb.sv
+++ b/tests/x_reset_tb.sv
@@ -41,24 +41,27 @@
   always #0.5 clk = ~clk;
 
   // CHECKS
-  // cfg_out_first travels in the out-stage's data register, which has no reset, so it is
-  // judged with cfg_out_data.
+  // cfg_out_first is a control output: low in reset and known in every cycle after it.
   int errors;
   int cfg_words;
   int res_words;
 
   task automatic check_in_reset(int cycle);
-    if ({cfg_in_ready, res_in_ready, cfg_out_valid, res_out_valid} !== 4'b0000) begin
-      $error("x-reset: FAIL in reset cycle %0d, cfg_in_ready %b res_in_ready %b cfg_out_valid %b res_out_valid %b",
-             cycle, cfg_in_ready, res_in_ready, cfg_out_valid, res_out_valid);
+    if ({cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid} !== 5'b00000) begin
+      $error("x-reset: FAIL in reset cycle %0d, cfg_in_ready %b res_in_ready %b cfg_out_valid %b cfg_out_first %b res_out_valid %b",
+             cycle, cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid);
       errors++;
     end
   endtask
 
   task automatic check_after_reset(int cycle);
-    if ($isunknown({cfg_in_ready, res_in_ready, cfg_out_valid, res_out_valid})) begin
-      $error("x-reset: FAIL in cycle %0d after reset, cfg_in_ready %b res_in_ready %b cfg_out_valid %b res_out_valid %b",
-             cycle, cfg_in_ready, res_in_ready, cfg_out_valid, res_out_valid);
+    if ($isunknown({cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid})) begin
+      $error("x-reset: FAIL in cycle %0d after reset, cfg_in_ready %b res_in_ready %b cfg_out_valid %b cfg_out_first %b res_out_valid %b",
+             cycle, cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid);
+      errors++;
+    end
+    if (cfg_out_valid === 1'b0 && cfg_out_first !== 1'b0) begin
+      $error("x-reset: FAIL in cycle %0d after reset, cfg_out_first %b with cfg_out_valid low", cycle, cfg_out_first);
       errors++;
     end
     if (cfg_out_valid === 1'b1) begin
