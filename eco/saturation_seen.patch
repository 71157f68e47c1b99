diff --git a/model/guahayona_model.py b/model/guahayona_model.py
index 4c864f0..5ba67c6 100644
--- a/model/guahayona_model.py
+++ b/model/guahayona_model.py
@@ -12,6 +12,7 @@ CHANNELS = 12
 TRAIN_WORDS_PER_CHANNEL = 16
 SYMBOLS_PER_WORD = 64
 CASE_INSTANCE = 1
+REVISION = 1
 
 
 # ARITHMETIC
@@ -20,10 +21,18 @@ def saturate16(value):
     return max(-32768, min(32767, value))
 
 
-def scale(value, shift):
+def shifted(value, shift):
     if shift == 0:
-        return saturate16(value)
-    return saturate16((value + (1 << (shift - 1))) >> shift)
+        return value
+    return (value + (1 << (shift - 1))) >> shift
+
+
+def scale(value, shift):
+    return saturate16(shifted(value, shift))
+
+
+def clamped(value, shift):
+    return saturate16(shifted(value, shift)) != shifted(value, shift)
 
 
 def correlate(rx_i, rx_q, sym_a, sym_b, lag):
@@ -53,10 +62,21 @@ def estimate(rx_channels, symbols, shift, mode):
         sym_a = [symbol[0] for symbol in symbols[tx]]
         sym_b = [symbol[1] for symbol in symbols[tx]]
         sum_i, sum_q = correlate(rx_i, rx_q, sym_a, sym_b, lag)
-        taps.append((rx, tx, lag, sum_i, sum_q, scale(sum_i, shift), scale(sum_q, shift)))
+        taps.append((rx, tx, lag, sum_i, sum_q, scale(sum_i, shift), scale(sum_q, shift),
+                     clamped(sum_i, shift) or clamped(sum_q, shift)))
     return taps
 
 
+# REGISTERS
+
+def register_id(strap_id):
+    return (REVISION << 16) | (LANES << 8) | (strap_id & 0xF)
+
+
+def saturation_seen(taps):
+    return any(tap[7] for tap in taps)
+
+
 # PACKING
 
 def pack_training(symbols):
@@ -198,19 +218,20 @@ def all_files():
         table.append("%08x\n" % ((mode << 8) | shift))
         notes.append(summary(index, name, taps, shift))
     files["cases.hex"] = "".join(table)
+    notes.append("ID of instance %d reads 0x%08x" % (CASE_INSTANCE, register_id(CASE_INSTANCE)))
     return files, notes
 
 
 def summary(index, name, taps, shift):
     sums = [value for tap in taps for value in tap[3:5]]
     half = 1 << (shift - 1) if shift else 0
-    rounded = [(value + half) >> shift for value in sums]
+    rounded = [shifted(value, shift) for value in sums]
     high = sum(1 for value in rounded if value > 32767)
     low = sum(1 for value in rounded if value < -32768)
     up = sum(1 for value in sums if shift and value % (1 << shift) == half and value > 0)
     down = sum(1 for value in sums if shift and value % (1 << shift) == half and value < 0)
-    return "case %d %-8s taps %4d  saturated +%d -%d  exact halves +%d -%d" % (
-        index, name, len(taps), high, low, up, down)
+    return "case %d %-8s taps %4d  saturated +%d -%d  exact halves +%d -%d  saturation_seen %d" % (
+        index, name, len(taps), high, low, up, down, saturation_seen(taps))
 
 
 def read_hex(path):
diff --git a/rtl/ce_core.sv b/rtl/ce_core.sv
index 99e4d10..72e6d83 100644
--- a/rtl/ce_core.sv
+++ b/rtl/ce_core.sv
@@ -39,6 +39,7 @@ module ce_core
   output logic         computing,
   output logic         taps_pending,
   output logic         overrun,
+  output logic         saturation,
   output logic [3:0]   burst_next
 );
 
@@ -249,7 +250,8 @@ module ce_core
     .negations_q (negations_q),
     .tap_valid   (scaled_valid),
     .tap_i       (scaled_i),
-    .tap_q       (scaled_q)
+    .tap_q       (scaled_q),
+    .tap_saturated (saturation)
   );
 
   ce_tap_store u_tap_store (
diff --git a/rtl/ce_regs.sv b/rtl/ce_regs.sv
index dd04880..a4f6300 100644
--- a/rtl/ce_regs.sv
+++ b/rtl/ce_regs.sv
@@ -17,6 +17,7 @@ module ce_regs
   input  logic        drop,
   input  logic        train_error,
   input  logic        overrun,
+  input  logic        saturation,
   input  logic        capture_busy,
   input  logic        computing,
   input  logic        taps_pending,
@@ -41,6 +42,7 @@ module ce_regs
 
   localparam logic [3:0]  CHANNEL_LAST = 4'd11;
   localparam logic [7:0]  LANE_COUNT   = 8'(LANES);
+  localparam logic [7:0]  REVISION     = 8'd1;
 
   function automatic logic [3:0] clamp_channel(input logic [3:0] value);
     return (value > CHANNEL_LAST) ? CHANNEL_LAST : value;
@@ -55,6 +57,7 @@ module ce_regs
   logic        drop_seen;
   logic        train_error_seen;
   logic        overrun_seen;
+  logic        saturation_seen;
   logic [15:0] drop_count;
   logic [15:0] overrun_count;
 
@@ -94,10 +97,12 @@ module ce_regs
       drop_seen        <= 1'b0;
       train_error_seen <= 1'b0;
       overrun_seen     <= 1'b0;
+      saturation_seen  <= 1'b0;
     end else begin
       drop_seen        <= drop | (drop_seen & ~(write_status & write_data[8]));
       train_error_seen <= train_error | (train_error_seen & ~(write_status & write_data[9]));
       overrun_seen     <= overrun | (overrun_seen & ~(write_status & write_data[10]));
+      saturation_seen  <= saturation | (saturation_seen & ~(write_status & write_data[11]));
     end
   end
 
@@ -122,11 +127,11 @@ module ce_regs
   // READ
   always_comb begin
     case (read_address)
-      ADDRESS_ID:            read_data = {16'd0, LANE_COUNT, 4'd0, strap_id};
+      ADDRESS_ID:            read_data = {8'd0, REVISION, LANE_COUNT, 4'd0, strap_id};
       ADDRESS_CONTROL:       read_data = {31'd0, ctl_enable};
       ADDRESS_SHIFT:         read_data = {28'd0, ctl_shift};
       ADDRESS_MODE:          read_data = {24'd0, ctl_tx_last, ctl_rx_last};
-      ADDRESS_STATUS:        read_data = {21'd0, overrun_seen, train_error_seen, drop_seen,
+      ADDRESS_STATUS:        read_data = {20'd0, saturation_seen, overrun_seen, train_error_seen, drop_seen,
                                           5'd0, taps_pending, computing, capture_busy};
       ADDRESS_DROP_COUNT:    read_data = {16'd0, drop_count};
       ADDRESS_OVERRUN_COUNT: read_data = {16'd0, overrun_count};
diff --git a/rtl/ce_scaler.sv b/rtl/ce_scaler.sv
index e529cc1..71c72a2 100644
--- a/rtl/ce_scaler.sv
+++ b/rtl/ce_scaler.sv
@@ -16,7 +16,8 @@ module ce_scaler
   input  logic [NEGATION_WIDTH-1:0] negations_q,
   output logic                  tap_valid,
   output logic [TAP_WIDTH-1:0]  tap_i,
-  output logic [TAP_WIDTH-1:0]  tap_q
+  output logic [TAP_WIDTH-1:0]  tap_q,
+  output logic                  tap_saturated   // with the tap that tap_i and tap_q take
 );
 
   function automatic logic [TAP_WIDTH-1:0] saturate(input logic [SUM_WIDTH-1:0] value);
@@ -113,6 +114,18 @@ module ce_scaler
   assign limited_i = saturate(shifted_i);
   assign limited_q = saturate(shifted_q);
 
+  // SATURATION FLAG
+  // The flag is the overflow of the shifted value, qualified by the tap's valid. The mux's
+  // select must not stand in for it, because it also runs between taps and may be high where
+  // both mux inputs agree (32,767 and -32,768). The test is saturate's own, on every bit
+  // above bit 15.
+  logic overflow_i;
+  logic overflow_q;
+
+  assign overflow_i = (shifted_i[SUM_WIDTH-1:TAP_WIDTH-1] != '0) & (shifted_i[SUM_WIDTH-1:TAP_WIDTH-1] != '1);
+  assign overflow_q = (shifted_q[SUM_WIDTH-1:TAP_WIDTH-1] != '0) & (shifted_q[SUM_WIDTH-1:TAP_WIDTH-1] != '1);
+  assign tap_saturated = rounded_valid & (overflow_i | overflow_q);
+
   ce_clock_gate u_output_gate (
     .clk     (clk),
     .enable  (rounded_valid),
diff --git a/rtl/guahayona_ce.sv b/rtl/guahayona_ce.sv
index 7d74b39..df18fc5 100644
--- a/rtl/guahayona_ce.sv
+++ b/rtl/guahayona_ce.sv
@@ -66,6 +66,7 @@ module guahayona_ce (
   logic         computing;
   logic         taps_pending;
   logic         overrun;
+  logic         saturation;
   logic [3:0]   burst_next;
 
   // RESET
@@ -123,6 +124,7 @@ module guahayona_ce (
     .drop          (drop),
     .train_error   (train_error),
     .overrun       (overrun),
+    .saturation    (saturation),
     .capture_busy  (capture_busy),
     .computing     (computing),
     .taps_pending  (taps_pending),
@@ -183,6 +185,7 @@ module guahayona_ce (
     .computing           (computing),
     .taps_pending        (taps_pending),
     .overrun             (overrun),
+    .saturation          (saturation),
     .burst_next          (burst_next)
   );
 
diff --git a/tb/guahayona_ce_tb.sv b/tb/guahayona_ce_tb.sv
index b9a8a87..2e2607b 100644
--- a/tb/guahayona_ce_tb.sv
+++ b/tb/guahayona_ce_tb.sv
@@ -174,6 +174,13 @@ module guahayona_ce_tb;
   logic         m_drop_seen = 1'b0;
   logic         m_train_error = 1'b0;
   logic         m_overrun_seen = 1'b0;
+  logic         m_saturation_seen = 1'b0;
+  bit           m_saturation_known = 1'b1;   // no clearing write has met a clamp in flight
+  longint       saturation_cleared = -1000;  // last write of 1 to STATUS bit 11 at cfg_in
+  longint       clamp_expected [bit [19:0]]; // cycle at which each clamping tap was expected
+  int           clamped_taps = 0;            // in the last reference estimate
+  longint       status_write_taken = -1;
+  longint       cfg_hold_until = 0;          // no configuration word is taken before this cycle
   int           m_drop_count = 0;
   int           m_overrun_count = 0;
   int           m_burst = 0;
@@ -239,6 +246,9 @@ module guahayona_ce_tb;
     m_drop_seen = 1'b0;
     m_train_error = 1'b0;
     m_overrun_seen = 1'b0;
+    m_saturation_seen = 1'b0;
+    m_saturation_known = 1'b1;
+    clamp_expected.delete();
     m_drop_count = 0;
     m_overrun_count = 0;
     m_burst = 0;
@@ -278,7 +288,18 @@ module guahayona_ce_tb;
     logic [2:0] value;
     logic [2:0] known;
     busy_state(value, known);
-    return {21'd0, m_overrun_seen, m_train_error, m_drop_seen, 5'd0, value};
+    return {20'd0, m_saturation_seen, m_overrun_seen, m_train_error, m_drop_seen, 5'd0, value};
+  endfunction
+
+  // A clamping tap sets STATUS bit 11 before it leaves res_out, so the bit is known only while
+  // no expected tap clamps
+  function automatic bit clamp_outstanding();
+    if (clamp_expected.size() == 0)
+      return 1'b0;
+    foreach (tap_exp[i])
+      if (clamp_expected.exists(tap_exp[i][57:38]))
+        return 1'b1;
+    return 1'b0;
   endfunction
 
   // MODEL: READS
@@ -304,7 +325,7 @@ module guahayona_ce_tb;
     mask = '1;
     value = '0;
     case (address)
-      REG_ID:            value = {16'd0, 8'd96, 4'd0, strap_id};
+      REG_ID:            value = {8'd0, 8'(REVISION), 8'd96, 4'd0, strap_id};
       REG_CONTROL:       value = {31'd0, m_enable};
       REG_SHIFT:         value = {28'd0, m_shift};
       REG_MODE:          value = {24'd0, m_mode};
@@ -312,6 +333,7 @@ module guahayona_ce_tb;
         value = status_value();
         busy_state(busy, known);
         mask[2:0] = known;
+        mask[11] = m_saturation_known && !clamp_outstanding();
       end
       REG_DROP_COUNT:    value = m_drop_count;
       REG_OVERRUN_COUNT: value = m_overrun_count;
@@ -371,6 +393,13 @@ module guahayona_ce_tb;
           m_train_error = 1'b0;
         if (data[10])
           m_overrun_seen = 1'b0;
+        if (data[11]) begin
+          saturation_cleared = cycle;
+          m_saturation_known = !clamp_outstanding();
+          if (m_saturation_known)
+            m_saturation_seen = 1'b0;
+        end
+        status_write_taken = cycle;
       end
       REG_DROP_COUNT:    m_drop_count = 0;
       REG_OVERRUN_COUNT: m_overrun_count = 0;
@@ -446,6 +475,7 @@ module guahayona_ce_tb;
     rx_last = rx_last_of(mode);
     tx_last = tx_last_of(mode);
     last_estimate.delete();
+    clamped_taps = 0;
 
     for (int tx = 0; tx <= tx_last; tx++) begin
       for (int n = 0; n < SAMPLES; n++) begin
@@ -476,6 +506,11 @@ module guahayona_ce_tb;
             end
             word = tap_word(strap_id, burst, rx, tx, lag, scale(sum_i, shift), scale(sum_q, shift));
             last_estimate.push_back(word);
+            if (clamps(sum_i, shift) || clamps(sum_q, shift)) begin
+              clamped_taps++;
+              clamp_expected[word[57:38]] = cycle;
+            end else if (clamp_expected.exists(word[57:38]))
+              clamp_expected.delete(word[57:38]);
           end
   endfunction
 
@@ -566,6 +601,16 @@ module guahayona_ce_tb;
     if (word !== expected)
       fail($sformatf("tap word %h (%s), expected %h (%s)", word, describe_tap(word), expected,
                      describe_tap(expected)));
+
+    // The bit is set by now, unless a clearing write may have come after the set
+    if (clamp_expected.exists(expected[57:38])) begin
+      if (clamp_expected[expected[57:38]] > saturation_cleared) begin
+        m_saturation_seen = 1'b1;
+        m_saturation_known = 1'b1;
+      end else
+        m_saturation_known = 1'b0;
+      clamp_expected.delete(expected[57:38]);
+    end
     if (int'(word[57:54]) == measure_burst && rx_first[word[53:50]] < 0)
       rx_first[word[53:50]] = cycle;
     if (tap_exp.size() == 0 && (cap_state == CAP_BUSY || cap_state == CAP_UNSURE)) begin
@@ -851,7 +896,7 @@ module guahayona_ce_tb;
 
     // configuration input
     if (!(cfg_in_valid && !cfg_in_took)) begin
-      if (armed && cfg_tx.size() > 0 && chance(cfg_in_rate)) begin
+      if (armed && cfg_tx.size() > 0 && cycle + 1 >= cfg_hold_until && chance(cfg_in_rate)) begin
         cfg_in_valid <= 1'b1;
         cfg_in_first <= cfg_tx[0].first;
         cfg_in_data <= cfg_tx[0].data;
@@ -2080,8 +2125,9 @@ module guahayona_ce_tb;
     ask_reg(REG_STATUS);
     wait_cfg_sent();
     reply_exp[$].word = reply_word(1, strap_id, 0, REG_STATUS,
-                                   {21'd0, m_overrun_seen, m_train_error, m_drop_seen, 8'h05});
+                                   {20'd0, m_saturation_seen, m_overrun_seen, m_train_error, m_drop_seen, 8'h05});
     reply_exp[$].mask = '1;
+    reply_exp[$].mask[11] = m_saturation_known;
     reply_exp[$].addr = -1;
     tick(200);
     res_out_mode = READY_ON;
@@ -2118,6 +2164,7 @@ module guahayona_ce_tb;
       push_burst(2);
       wait_idle(20000);
     end
+    saturation_cases();
     finish_run();
   endtask
 
@@ -2331,6 +2378,7 @@ module guahayona_ce_tb;
     start_run(1);
     train_at_frame();
     read_cut();
+    saturation_sweep();
     finish_run();
   endtask
 
@@ -2430,6 +2478,8 @@ module guahayona_ce_tb;
     logic [31:0] payload [$];
     cycle_limit = 140000;
     start_run(2);
+    ask_reg(REG_STATUS);
+    ask_reg(REG_ID);
     load_random_training(3);
     write_reg(REG_CONTROL, 1);
     write_reg(REG_SHIFT, 4);
@@ -2574,6 +2624,44 @@ module guahayona_ce_tb;
     ask_reg(REG_BURST);
     ask_reg(REG_OVERRUN_COUNT);
     wait_settled(20);
+
+    // reset in an estimate whose every tap clamps, after the first has set STATUS bit 11
+    begin
+      logic [127:0] words [$];
+      int seen;
+      repeat (16) words.push_back('0);
+      load_training(0, words);
+      write_reg(REG_CONTROL, 1);
+      write_reg(REG_SHIFT, 0);
+      write_reg(REG_MODE, 8'h01);
+      wait_settled(20);
+      fill_random_burst(128);
+      for (int rx = 0; rx < 2; rx++)
+        for (int n = 0; n < SAMPLES; n++) begin
+          next_i[rx][n] = 16;
+          next_q[rx][n] = 16;
+        end
+      push_burst(0);
+      wait_samples_sent();
+      while (cap_state == CAP_CAPTURE)
+        tick(1);
+      if (clamped_taps != 2 * LAGS)
+        fail($sformatf("bench: %0d taps of the estimate clamp, meant every one", clamped_taps));
+      seen = taps_seen;
+      while (taps_seen < seen + 10)
+        tick(1);
+      ask_reg(REG_STATUS);
+      wait_cfg_sent();
+      reply_exp[$].word[11] = 1'b1;
+      reply_exp[$].mask[11] = 1'b1;
+      wait_settled(5);
+      pulse_reset();
+      ask_reg(REG_STATUS);
+      wait_settled(5);
+      tick(6000);
+      ask_reg(REG_STATUS);
+      wait_settled(20);
+    end
     finish_run();
   endtask
 
@@ -2646,6 +2734,135 @@ module guahayona_ce_tb;
     finish_run();
   endtask
 
+  // SATURATION FLAG
+  // Transmit channel 0 has symbol 0 at -1 - j and every other symbol at 1 + j. Against samples
+  // x + jy with sample p moved by u + jv, every lag but p sums to 1,022(x + y) + u + v in I
+  // and 1,022(y - x) + v - u in Q, and lag p subtracts the move instead of adding it.
+  task automatic saturation_setup(int shift);
+    logic [127:0] words [$];
+    words.push_back(128'h3);
+    repeat (15) words.push_back('0);
+    load_training(0, words);
+    write_reg(REG_SHIFT, shift);
+    write_reg(REG_MODE, 8'h00);
+    write_reg(REG_CONTROL, 1);
+    wait_settled(20);
+  endtask
+
+  task automatic fill_saturation_burst(int x, int y, int u, int v, int p);
+    fill_random_burst(128);
+    for (int n = 0; n < SAMPLES; n++) begin
+      next_i[0][n] = x;
+      next_q[0][n] = y;
+    end
+    next_i[0][p] = x + u;
+    next_q[0][p] = y + v;
+  endtask
+
+  // Waits for the capture and checks that the bench's reference clamps as many taps as meant
+  task automatic saturation_capture(int clamps);
+    wait_samples_sent();
+    while (cap_state == CAP_CAPTURE)
+      tick(1);
+    if (clamped_taps != clamps)
+      fail($sformatf("bench: %0d taps of the estimate clamp, meant %0d", clamped_taps, clamps));
+  endtask
+
+  // Reads STATUS with bit 11 expected as given, also where the register model cannot tell
+  task automatic check_saturation(logic expected);
+    wait_cfg_sent();
+    if (m_saturation_known && m_saturation_seen !== expected)
+      fail($sformatf("bench: register model holds STATUS bit 11 at %0d, the case %0d", m_saturation_seen, expected));
+    m_saturation_seen = expected;
+    m_saturation_known = 1'b1;
+    ask_reg(REG_STATUS);
+    wait_settled(5);
+  endtask
+
+  task automatic saturation_estimate(string name, int x, int y, int u, int v, int clamps);
+    fill_saturation_burst(x, y, u, v, LANES);
+    push_burst(0);
+    saturation_capture(clamps);
+    wait_idle(20000);
+    check_saturation(clamps > 0);
+    $display("interface: %s in the estimate's last tap, STATUS bit 11 %0d", name, clamps > 0);
+    if (clamps > 0) begin
+      write_reg(REG_STATUS, 32'h0000_0800);
+      check_saturation(1'b0);
+    end
+  endtask
+
+  // Model cases 0, 2 and 5 clamp, so bit 11 is set when this starts. The tap that may clamp is
+  // the last of its estimate, lag 96, so the scaler's registers still hold it when the
+  // clearing write comes.
+  task automatic saturation_cases();
+    logic [31:0] others [3];
+    if (!m_saturation_known || m_saturation_seen !== 1'b1)
+      fail("bench: STATUS bit 11 is not known to be set after the model cases");
+    others = '{32'h0000_0700, 32'h0000_0000, 32'hFFFF_F7FF};
+    foreach (others[i]) begin
+      write_reg(REG_STATUS, others[i]);
+      check_saturation(1'b1);
+    end
+    write_reg(REG_STATUS, 32'h0000_0800);
+    check_saturation(1'b0);
+
+    saturation_setup(0);
+    saturation_estimate("I at exactly 32,767", 16, 16, -32, -31, 0);
+    saturation_estimate("I clamped to 32,767", 16, 16, -32, -32, 1);
+    saturation_estimate("I at exactly -32,768", -16, -16, 32, 32, 0);
+    saturation_estimate("I clamped to -32,768", -16, -16, 32, 33, 1);
+    saturation_estimate("Q at exactly 32,767", -16, 16, 32, -31, 0);
+    saturation_estimate("Q clamped to 32,767", -16, 16, 32, -32, 1);
+    saturation_estimate("Q at exactly -32,768", 16, -16, -32, 32, 0);
+    saturation_estimate("Q clamped to -32,768", 16, -16, -32, 33, 1);
+
+    // sums over 2^17 that fit after a shift of 2, and one that does not
+    saturation_setup(2);
+    saturation_estimate("I at exactly 32,767 after shift 2", 64, 64, -126, -126, 0);
+    saturation_estimate("I clamped to 32,767 after shift 2", 64, 64, -128, -128, 1);
+  endtask
+
+  // A clearing write whose effect falls from two cycles before to two cycles after the edge at
+  // which one clamping tap sets STATUS bit 11. Tap j of an estimate sets the bit at edge
+  // F + SET_CYCLES + 1,120 (j / 96) + j mod 96, where F is the edge that takes the frame start,
+  // and a payload word taken at cfg_in at edge W takes effect at edge W + WRITE_CYCLES.
+  task automatic saturation_sweep();
+    int lags [7];
+    int offsets [7];
+    lags = '{40, 40, 40, 40, 40, 150, 150};
+    offsets = '{-2, -1, 0, 1, 2, 0, 1};
+    saturation_setup(0);
+    foreach (lags[k]) begin
+      int index;
+      longint set_edge;
+      logic expected;
+      index = lags[k] < LANES ? LANES - 1 - lags[k] : 3 * LANES - 1 - lags[k];
+      fill_saturation_burst(16, 16, -32, -32, lags[k]);
+      push_burst(0);
+      while (cap_state != CAP_CAPTURE)
+        tick(1);
+      set_edge = cap_started + SET_CYCLES + (LANES + SAMPLES) * (index / LANES) + index % LANES;
+      push_cfg(1'b1, header(strap_id, OP_REG_WRITE, 1, REG_STATUS));
+      wait_cfg_sent();
+      cfg_hold_until = set_edge + offsets[k] - WRITE_CYCLES;
+      push_cfg(1'b0, 32'h0000_0800);
+      wait_cfg_sent();
+      cfg_hold_until = 0;
+      if (status_write_taken != set_edge + offsets[k] - WRITE_CYCLES)
+        fail($sformatf("bench: clearing write taken at cycle %0d, meant %0d", status_write_taken,
+                       set_edge + offsets[k] - WRITE_CYCLES));
+      saturation_capture(1);
+      wait_idle(20000);
+
+      // a set and a clear in one cycle leave the bit set
+      expected = offsets[k] <= 0;
+      check_saturation(expected);
+      $display("meet: clearing write effective %0d cycles from the set by tap %0d (lag %0d), STATUS bit 11 %0d",
+               offsets[k], index, lags[k], expected);
+    end
+  endtask
+
   // MAIN
   initial begin
     string test;
diff --git a/tb/guahayona_ce_tb_pkg.sv b/tb/guahayona_ce_tb_pkg.sv
index 32578a2..0977a7e 100644
--- a/tb/guahayona_ce_tb_pkg.sv
+++ b/tb/guahayona_ce_tb_pkg.sv
@@ -5,6 +5,11 @@ package guahayona_ce_tb_pkg;
   localparam int LANES = 96;
   localparam int CHANNELS = 12;
   localparam int BROADCAST = 15;
+  localparam int REVISION = 1;
+
+  // STATUS BIT 11 TIMING
+  localparam int SET_CYCLES = 2155;
+  localparam int WRITE_CYCLES = 1;
 
   // OPCODES AND REGISTERS
   localparam int OP_REG_WRITE = 1;
@@ -84,6 +89,15 @@ package guahayona_ce_tb_pkg;
     return rounded[15:0];
   endfunction
 
+  function automatic bit clamps(int value, int shift);
+    int rounded;
+    if (shift == 0)
+      rounded = value;
+    else
+      rounded = (value + (1 << (shift - 1))) >>> shift;
+    return rounded > 32767 || rounded < -32768;
+  endfunction
+
   function automatic int rx_last_of(logic [7:0] mode);
     return (mode[3:0] > 11) ? 11 : int'(mode[3:0]);
   endfunction
