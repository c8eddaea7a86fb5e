--- a/rtl/tap_pipe.sv
+++ b/rtl/tap_pipe.sv
@@ -1,4 +1,4 @@
-// Map update and detection pipeline of one tap.
+// Map update and detection pipeline of one tap, rounding revision.
 module tap_pipe
   import nme_pkg::*;
 (
@@ -132,19 +132,23 @@
   endfunction
 
   // UPDATE STEPS
-  // V + ((x - V) >>> k) is summed as V + (x >>> k) + ~(V >>> k) plus the carry
-  // that the k dropped bits of x - V give into bit k. Each loop is then one
-  // multi-operand sum, with no subtract ahead of the shift.
+  // V + ((x - V + 2^(k-1)) >>> k) is summed as V + (x >>> k) + ~(V >>> k) plus
+  // the carry that the k dropped bits of x - V and the rounding half give into
+  // bit k. Each loop is then one multi-operand sum, with no subtract ahead of
+  // the shift.
   function automatic logic [MEAN_W-1:0] mean_next(
     input logic [MEAN_W-1:0] mean,
     input logic [MEAN_W-1:0] aligned,
     input logic [SHIFTS-1:0] select,
     input logic [SHIFTS-1:0] mask
   );
-    logic [SHIFTS:0] low;
-    logic            carry;
-    low = {1'b0, ~mean[SHIFTS-1:0] & mask} + 1'b1;
-    carry = |(low & ~{1'b0, mask});
+    logic half;
+    logic below;
+    logic carry;
+    // The step carries unless the dropped bits of the mean exceed one half.
+    half = |(mean[SHIFTS-1:0] & select);
+    below = |(mean[SHIFTS-2:0] & mask[SHIFTS-1:1]);
+    carry = ~(half & below);
     return mean + ~shift_mean(mean, select) + aligned + MEAN_W'(carry);
   endfunction
 
@@ -157,12 +161,19 @@
   );
     logic [SHIFTS+1:0] low;
     logic [1:0]        carry;
+    logic              half;
+    logic [1:0]        rounded;
     low = {2'b0, shifted_low} + {2'b0, ~variance[SHIFTS-1:0] & mask} + 1'b1;
     carry = '0;
     for (int step = 0; step < SHIFTS; step++) begin
       carry = carry | (low[step + 1 +: 2] & {2{select[step]}});
     end
-    return variance + shifted + ~shift_variance(variance, select) + VAR_W'(carry);
+
+    // The half adds one more carry where bit k - 1 of the low sum is set.
+    // carry[1] stays clear while the mask matches k, so no third bit is needed.
+    half = |(low[SHIFTS-1:0] & select);
+    rounded = {carry[1] | (carry[0] & half), carry[0] ^ half};
+    return variance + shifted + ~shift_variance(variance, select) + VAR_W'(rounded);
   endfunction
 
   function automatic logic [DISTANCE_W-1:0] distance(input logic [D_W-1:0] sample, input logic [MEAN_W-1:0] mean);
--- a/tb/nme_tb_pkg.sv
+++ b/tb/nme_tb_pkg.sv
@@ -2,7 +2,7 @@
 
   // ARITHMETIC REVISION
   // The rounding revision sets this bit and changes nothing else in the bench.
-  localparam bit ROUND_NEAREST = 1'b0;
+  localparam bit ROUND_NEAREST = 1'b1;
 
   // MAP WORD FIELDS
   localparam int COUNT_MAX = 4095;
