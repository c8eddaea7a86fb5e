--- a/rtl/nme_axil.sv
+++ b/rtl/nme_axil.sv
@@ -30,6 +30,7 @@
   input  logic                                status_busy,
   input  logic                                status_clearing,
   input  logic [DROPS_W-1:0]                  status_drops,
+  input  logic                                status_empty,
   // configuration
   output logic                                ctrl_run,
   output logic [K_W-1:0]                      cfg_k_minus1,
@@ -174,7 +175,7 @@
     if (read_word_q == WORD_CTRL) begin
       read_value[0] = ctrl_run;
     end else if (read_word_q == WORD_STATUS) begin
-      read_value[1:0] = {status_clearing, status_busy};
+      read_value[2:0] = {status_empty, status_clearing, status_busy};
     end else if (read_word_q == WORD_DROPS) begin
       read_value[DROPS_W-1:0] = status_drops;
     end else if (read_word_q == WORD_WEIGHT) begin
--- a/rtl/nme_cand_queue.sv
+++ b/rtl/nme_cand_queue.sv
@@ -12,7 +12,8 @@
   input  logic                cand_ready,
   output logic                cand_valid,
   output logic [RECORD_W-1:0] cand_data,
-  output logic [DROPS_W-1:0]  drops
+  output logic [DROPS_W-1:0]  drops,
+  output logic                empty
 );
 
   // Record n sits in RAM n % 2 at word (n / 2) % 128, so a slot number
@@ -149,6 +150,11 @@
   assign cand_valid = stage_valid_q[0];
   assign cand_data = stage0_q;
 
+  // OCCUPANCY
+  // Taken from the count itself, with no register, so that it changes on
+  // the edge of the queue write that BUSY waits for.
+  assign empty = held_q == '0;
+
   // DROP COUNTER
   always_ff @(posedge clk) begin
     if (!rst_n || drops_clear) begin
--- a/rtl/torus_nme.sv
+++ b/rtl/torus_nme.sv
@@ -77,6 +77,7 @@
   logic [RECORD_W-1:0]     rec_data;
   logic                    collect_active;
   logic [DROPS_W-1:0]      drops;
+  logic                    queue_empty;
 
   // CONFIGURATION
   logic                             ctrl_run;
@@ -378,7 +379,8 @@
     .cand_ready  (cand_ready),
     .cand_valid  (cand_valid),
     .cand_data   (cand_data),
-    .drops       (drops)
+    .drops       (drops),
+    .empty       (queue_empty)
   );
 
   // HOST ACCESS
@@ -405,6 +407,7 @@
     .status_busy     (status_busy),
     .status_clearing (status_clearing),
     .status_drops    (drops),
+    .status_empty    (queue_empty),
     .ctrl_run        (ctrl_run),
     .cfg_k_minus1    (cfg_k_minus1),
     .cfg_min_count   (cfg_min_count),
