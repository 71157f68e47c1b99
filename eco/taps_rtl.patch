diff -ru a/rtl/ce_cfg_chain.sv b/rtl/ce_cfg_chain.sv
--- a/rtl/ce_cfg_chain.sv
+++ b/rtl/ce_cfg_chain.sv
@@ -39,7 +39,11 @@
   // Read replies to the result chain
   output logic         reply_valid,
   output logic [63:0]  reply_data,
-  input  logic         reply_ready
+  input  logic         reply_ready,
+  output logic         probe_training,
+  output logic         probe_training_n,
+  output logic         probe_read_data_11_next_n,
+  output logic         probe_read_data_16_next
 );
 
   localparam logic [3:0] BROADCAST = 4'd15;
@@ -209,7 +213,11 @@
     .train_rd_resp_data  (train_rd_resp_data),
     .reply_valid         (reply_valid),
     .reply_data          (reply_data),
-    .reply_ready         (reply_ready)
+    .reply_ready         (reply_ready),
+    .probe_training            (probe_training),
+    .probe_training_n          (probe_training_n),
+    .probe_read_data_11_next_n (probe_read_data_11_next_n),
+    .probe_read_data_16_next   (probe_read_data_16_next)
   );
 
   // CENTER REGISTER
diff -ru a/rtl/ce_core.sv b/rtl/ce_core.sv
--- a/rtl/ce_core.sv
+++ b/rtl/ce_core.sv
@@ -39,7 +39,10 @@
   output logic         computing,
   output logic         taps_pending,
   output logic         overrun,
-  output logic [3:0]   burst_next
+  output logic [3:0]   burst_next,
+  output logic         probe_scaler_valid_n,
+  output logic         probe_fits_i,
+  output logic         probe_fits_q
 );
 
   logic                                estimate_start;
@@ -249,7 +252,10 @@
     .negations_q (negations_q),
     .tap_valid   (scaled_valid),
     .tap_i       (scaled_i),
-    .tap_q       (scaled_q)
+    .tap_q       (scaled_q),
+    .probe_scaler_valid_n (probe_scaler_valid_n),
+    .probe_fits_i         (probe_fits_i),
+    .probe_fits_q         (probe_fits_q)
   );
 
   ce_tap_store u_tap_store (
diff -ru a/rtl/ce_regs.sv b/rtl/ce_regs.sv
--- a/rtl/ce_regs.sv
+++ b/rtl/ce_regs.sv
@@ -26,7 +26,10 @@
   output logic        ctl_enable,
   output logic [3:0]  ctl_shift,
   output logic [3:0]  ctl_rx_last,
-  output logic [3:0]  ctl_tx_last
+  output logic [3:0]  ctl_tx_last,
+  output logic        probe_write_status_n,
+  output logic        probe_read_status_n,
+  output logic        probe_read_id_n
 );
 
   // ADDRESSES
@@ -66,6 +69,10 @@
   assign write_drop_count    = write_valid & (write_address == ADDRESS_DROP_COUNT);
   assign write_overrun_count = write_valid & (write_address == ADDRESS_OVERRUN_COUNT);
 
+  assign probe_write_status_n = ~write_status;
+  assign probe_read_status_n  = read_address != ADDRESS_STATUS;
+  assign probe_read_id_n      = read_address != ADDRESS_ID;
+
   // OPERATING REGISTERS
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/ce_reply.sv b/rtl/ce_reply.sv
--- a/rtl/ce_reply.sv
+++ b/rtl/ce_reply.sv
@@ -25,7 +25,11 @@
   // Reply words
   output logic         reply_valid,
   output logic [63:0]  reply_data,
-  input  logic         reply_ready
+  input  logic         reply_ready,
+  output logic         probe_training,
+  output logic         probe_training_n,
+  output logic         probe_read_data_11_next_n,
+  output logic         probe_read_data_16_next
 );
 
   typedef enum logic [2:0] {
@@ -123,6 +127,11 @@
     data <= training ? train_rd_resp_data : {96'd0, register_data};
   end
 
+  assign probe_training            = training;
+  assign probe_training_n          = ~training;
+  assign probe_read_data_11_next_n = ~(training ? train_rd_resp_data[11] : register_data[11]);
+  assign probe_read_data_16_next   = training ? train_rd_resp_data[16] : register_data[16];
+
   // OUTPUTS
   always_comb begin
     case (part)
diff -ru a/rtl/ce_scaler.sv b/rtl/ce_scaler.sv
--- a/rtl/ce_scaler.sv
+++ b/rtl/ce_scaler.sv
@@ -16,7 +16,10 @@
   input  logic [NEGATION_WIDTH-1:0] negations_q,
   output logic                  tap_valid,
   output logic [TAP_WIDTH-1:0]  tap_i,
-  output logic [TAP_WIDTH-1:0]  tap_q
+  output logic [TAP_WIDTH-1:0]  tap_q,
+  output logic                  probe_scaler_valid_n,
+  output logic                  probe_fits_i,
+  output logic                  probe_fits_q
 );
 
   function automatic logic [TAP_WIDTH-1:0] saturate(input logic [SUM_WIDTH-1:0] value);
@@ -113,6 +116,10 @@
   assign limited_i = saturate(shifted_i);
   assign limited_q = saturate(shifted_q);
 
+  assign probe_scaler_valid_n = ~rounded_valid;
+  assign probe_fits_i = (shifted_i[SUM_WIDTH-1:TAP_WIDTH-1] == '0) | (shifted_i[SUM_WIDTH-1:TAP_WIDTH-1] == '1);
+  assign probe_fits_q = (shifted_q[SUM_WIDTH-1:TAP_WIDTH-1] == '0) | (shifted_q[SUM_WIDTH-1:TAP_WIDTH-1] == '1);
+
   ce_clock_gate u_output_gate (
     .clk     (clk),
     .enable  (rounded_valid),
diff -ru a/rtl/guahayona_ce.sv b/rtl/guahayona_ce.sv
--- a/rtl/guahayona_ce.sv
+++ b/rtl/guahayona_ce.sv
@@ -27,7 +27,21 @@
 
   input  logic         scan_en,
   input  logic [15:0]  scan_in,
-  output logic [15:0]  scan_out
+  output logic [15:0]  scan_out,
+
+  // Nets that the ECO taps, for the equivalence check
+  output logic         probe_reset,
+  output logic         probe_scaler_valid_n,
+  output logic         probe_fits_i,
+  output logic         probe_fits_q,
+  output logic         probe_write_status_n,
+  output logic         probe_write_data_11_n,
+  output logic         probe_read_status_n,
+  output logic         probe_read_id_n,
+  output logic         probe_training,
+  output logic         probe_training_n,
+  output logic         probe_read_data_11_next_n,
+  output logic         probe_read_data_16_next
 );
 
   logic         rst_early;
@@ -107,7 +121,11 @@
     .train_rd_resp_data  (train_rd_resp_data),
     .reply_valid         (reply_valid),
     .reply_data          (reply_data),
-    .reply_ready         (reply_ready)
+    .reply_ready         (reply_ready),
+    .probe_training            (probe_training),
+    .probe_training_n          (probe_training_n),
+    .probe_read_data_11_next_n (probe_read_data_11_next_n),
+    .probe_read_data_16_next   (probe_read_data_16_next)
   );
 
   // REGISTERS
@@ -130,7 +148,10 @@
     .ctl_enable    (ctl_enable),
     .ctl_shift     (ctl_shift),
     .ctl_rx_last   (ctl_rx_last),
-    .ctl_tx_last   (ctl_tx_last)
+    .ctl_tx_last   (ctl_tx_last),
+    .probe_write_status_n (probe_write_status_n),
+    .probe_read_status_n  (probe_read_status_n),
+    .probe_read_id_n      (probe_read_id_n)
   );
 
   // RESULT CHAIN
@@ -183,7 +204,10 @@
     .computing           (computing),
     .taps_pending        (taps_pending),
     .overrun             (overrun),
-    .burst_next          (burst_next)
+    .burst_next          (burst_next),
+    .probe_scaler_valid_n (probe_scaler_valid_n),
+    .probe_fits_i         (probe_fits_i),
+    .probe_fits_q         (probe_fits_q)
   );
 
   // SCAN
@@ -191,4 +215,7 @@
   // reads scan_in.
   assign scan_out = 16'd0;
 
+  assign probe_reset           = rst;
+  assign probe_write_data_11_n = ~write_data[11];
+
 endmodule
