--- a/rtl/ce_lane.sv
+++ b/rtl/ce_lane.sv
@@ -76,17 +76,30 @@
   assign addend_q_a = offset_q ^ {8{negate_a}};
   assign addend_q_b = offset_i ^ {8{~negate_b}};
 
-  // FIRST CYCLE LOAD
-  // The pending carry belongs to the sum, so the first cycle drops both.
+  // OPERANDS
+  // A drain loads the next lane's sum through the adder's base, with both addends and the
+  // pending carry forced to zero, so the register's D pin is driven by the adder itself and
+  // the ripple's glitches pass through no mux after it. The first cycle drops the sum and
+  // its pending carry.
+  logic                 accumulating;
   logic [SUM_WIDTH-1:0] base_i;
   logic [SUM_WIDTH-1:0] base_q;
   logic                 base_carry_i;
   logic                 base_carry_q;
-
-  assign base_i = sum_i & {SUM_WIDTH{~lane_command.first}};
-  assign base_q = sum_q & {SUM_WIDTH{~lane_command.first}};
-  assign base_carry_i = carry_i & ~lane_command.first;
-  assign base_carry_q = carry_q & ~lane_command.first;
+  logic [7:0]           operand_i_a;
+  logic [7:0]           operand_i_b;
+  logic [7:0]           operand_q_a;
+  logic [7:0]           operand_q_b;
+
+  assign accumulating = ~lane_command.drain;
+  assign base_i = lane_command.drain ? drain_i_in : (sum_i & {SUM_WIDTH{~lane_command.first}});
+  assign base_q = lane_command.drain ? drain_q_in : (sum_q & {SUM_WIDTH{~lane_command.first}});
+  assign base_carry_i = carry_i & ~lane_command.first & accumulating;
+  assign base_carry_q = carry_q & ~lane_command.first & accumulating;
+  assign operand_i_a = addend_i_a & {8{accumulating}};
+  assign operand_i_b = addend_i_b & {8{accumulating}};
+  assign operand_q_a = addend_q_a & {8{accumulating}};
+  assign operand_q_b = addend_q_b & {8{accumulating}};
 
   // ADD, SPLIT
   // The add is split at bit SPLIT. Both addends fall in the lower part, whose carry out is
@@ -99,24 +112,17 @@
   logic [SUM_WIDTH-SPLIT-1:0] upper_i;
   logic [SUM_WIDTH-SPLIT-1:0] upper_q;
 
-  assign lower_i = {1'b0, base_i[SPLIT-1:0]} + (SPLIT+1)'(addend_i_a) + (SPLIT+1)'(addend_i_b);
-  assign lower_q = {1'b0, base_q[SPLIT-1:0]} + (SPLIT+1)'(addend_q_a) + (SPLIT+1)'(addend_q_b);
+  assign lower_i = {1'b0, base_i[SPLIT-1:0]} + (SPLIT+1)'(operand_i_a) + (SPLIT+1)'(operand_i_b);
+  assign lower_q = {1'b0, base_q[SPLIT-1:0]} + (SPLIT+1)'(operand_q_a) + (SPLIT+1)'(operand_q_b);
   assign upper_i = base_i[SUM_WIDTH-1:SPLIT] + (SUM_WIDTH-SPLIT)'(base_carry_i);
   assign upper_q = base_q[SUM_WIDTH-1:SPLIT] + (SUM_WIDTH-SPLIT)'(base_carry_q);
 
   // SUMS
   always_ff @(posedge sum_clk) begin
-    if (lane_command.drain) begin
-      sum_i <= drain_i_in;
-      sum_q <= drain_q_in;
-      carry_i <= drain_carry_i_in;
-      carry_q <= drain_carry_q_in;
-    end else begin
-      sum_i <= {upper_i, lower_i[SPLIT-1:0]};
-      sum_q <= {upper_q, lower_q[SPLIT-1:0]};
-      carry_i <= lower_i[SPLIT];
-      carry_q <= lower_q[SPLIT];
-    end
+    sum_i <= {upper_i, lower_i[SPLIT-1:0]};
+    sum_q <= {upper_q, lower_q[SPLIT-1:0]};
+    carry_i <= lane_command.drain ? drain_carry_i_in : lower_i[SPLIT];
+    carry_q <= lane_command.drain ? drain_carry_q_in : lower_q[SPLIT];
   end
 
 endmodule
