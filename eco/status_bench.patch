--- a/design.json
+++ b/design.json
@@ -59,8 +59,8 @@
       "+test=quiet +seed=4",
       "+test=burst +seed=5",
       "+test=overflow +seed=6",
-      "+test=resets +seed=7",
-      "+test=resets +seed=8",
+      "+test=resets +seed=7 +status",
+      "+test=resets +seed=8 +status",
       "+test=phase +host_phase=0 +reset_output",
       "+test=phase +host_phase=1 +reset_output",
       "+test=registers +seed=11 +clear_run +cfg_reset_edge",
--- a/model/README.rst
+++ b/model/README.rst
@@ -127,6 +127,10 @@
 - Map and register accesses take effect at once. The ``cfg_clk`` timing of
   the AXI ports, the two-cycle delay of ``RUN`` to the ingress and the
   reset synchronizers are left to the testbench.
+- In the status revision (``Engine(status_revision=True)``) a read of
+  ``STATUS`` also returns ``EMPTY`` in bit 2, set while the queue holds no
+  record after the last edge. The sampling cycle of the read is left to
+  the testbench, like the rest of the AXI timing.
 
 Murphi models
 -------------
--- a/model/nme_model.py
+++ b/model/nme_model.py
@@ -139,8 +139,9 @@
 class Engine:
     """Port-level model of torus_nme, one call of step() per clk edge."""
 
-    def __init__(self, config=None, rounding=False, taps=TAPS):
+    def __init__(self, config=None, rounding=False, taps=TAPS, status_revision=False):
         self.rounding = rounding
+        self.status_revision = status_revision
         self.taps = taps
         self.maps = [[BinState() for _ in range(BINS)] for _ in range(taps)]
         self.regs = config.copy() if config else Config()
@@ -164,6 +165,10 @@
     def busy(self):
         return self.run or self._in_flight(self.edge)
 
+    # No record held, in the RAMs or the output stage, after the last edge.
+    def empty(self):
+        return not self.queue
+
     # PIXEL AND CANDIDATE PATH
     def step(self, pix_valid=0, test=None, ref=None, cls=None, cand_ready=0, reset=False):
         """Advance one clk edge. Return (cand_valid, cand_data) after the edge."""
@@ -307,6 +312,8 @@
         if addr == CTRL:
             return OKAY, int(self.run)
         if addr == STATUS:
+            if self.status_revision:
+                return OKAY, int(self.busy()) | (int(self.empty()) << 2)
             return OKAY, int(self.busy())
         if addr == DROPS:
             return OKAY, self.drops
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -444,8 +444,9 @@
   run on the patched copy with ``ROUND_NEAREST`` set. The other cases under
   Results were run on the base revision only.
 - Wrap of the 48-bit pixel index.
-- ``STATUS`` and ``DROPS`` read while the ``clk`` domain is in reset, for
-  which no outcome is given.
+- ``DROPS`` read while the ``clk`` domain is in reset, for which no
+  outcome is given. ``STATUS`` in that reset is checked (see Status
+  revision).
 - Reset pulses shorter than 8 cycles.
 - A ``cfg_rst_n`` reset in the middle of a register write.
 - The phase during a chip reset, which is seen only after the release.
@@ -454,6 +455,126 @@
 - Local taps at or above ``TAPS_PER_GROUP`` in the map window, which exist
   only if ``TAPS_PER_GROUP`` is below 4.
 
+Status revision
+---------------
+
+In the status revision of the top ``STATUS[2]`` is ``EMPTY``. The copy of
+the bench for that revision checks it together with ``BUSY`` and
+``CLEARING`` on every read of ``STATUS`` that it makes, against its own
+queue model. It sees ``EMPTY`` only through the AXI port, so the check is
+the same on the RTL and on a netlist.
+
+- A read samples the state after the ``clk`` edge one cycle before the
+  ``cfg_clk`` edge that raises ``axi_rvalid``. The bench notes the host
+  sample that first sees ``axi_rvalid`` (before edge n), takes the read as
+  the state after edge n - 3, and keeps the values allowed after each of
+  the last 64 edges.
+- ``EMPTY`` must equal the model after every edge, with no tolerance: 1
+  when no record is held, counting a record written on that edge and not
+  one that left on it. The queue is cleared on the third edge after
+  ``rst_n`` falls, and from there until a record is written ``EMPTY``
+  must be 1.
+- ``BUSY`` must be 1 up to edge 15 of the last accepted pixel, and while
+  ``RUN`` is set from 2 edges after the response to its write. It must be
+  0 from edge 16 of the last pixel once ``RUN`` is clear and no clear or
+  write to ``CTRL`` is under way, and in a ``clk`` reset from its third
+  edge. The bench does not see the ``clk`` copy of ``RUN``, so either value
+  is taken around writes of ``CTRL``, during a clear, on the first two
+  edges of a ``clk`` reset, for 8 edges after ``rst_n`` rises, and after
+  pixels that may or may not have been taken.
+- ``CLEARING`` must be 0 in a ``clk`` reset, and elsewhere unless a clear
+  or a write to ``CTRL`` is under way.
+- Bits 31 to 3 must be 0. The four checks of an idle ``STATUS`` in the
+  runs above expect 0x4 (``EMPTY`` alone).
+
+The sign-off bench takes twelve runs at most, so the status test runs at
+the end of the two reset runs, which become ``+test=resets +seed=7
++status`` and ``+test=resets +seed=8 +status`` (host phases 1 and 0). It
+starts with a chip reset, and ``+test=status`` runs it alone. A poller
+reads ``STATUS`` back to back, one read every 6 ``clk`` cycles, during the
+traffic of each part.
+
+========== ===========================================================================
+part       covers
+========== ===========================================================================
+idle       ``rst_n`` alone for 8 to 13 cycles under the poller, reads that sample
+           edges 3 to 6 after ``rst_n`` rises, and ``cfg_rst_n`` alone and a chip
+           reset of 8 cycles, each followed by a read that must be taken on the
+           first edge on which ``axi_arready`` is back. Every read returns 0x4.
+hold       296 records with ``cand_ready`` low (256 held, 40 dropped) under the
+           poller. After ``RUN`` is cleared a read must give ``BUSY`` = 0 with
+           ``EMPTY`` = 0. The records then leave with ``cand_ready`` low on half
+           of the cycles. Then four single records, with reads aimed at the
+           edge before the write and the write edge (edges 14 and 15 of the
+           pixel), and at the edge before the record leaves and the edge on
+           which it leaves (``cand_ready`` high on that edge alone).
+stop       The firmware's stop in three rounds, with ``cand_ready`` low on 30%,
+           60% and 85% of cycles: traffic with random tap masks under the
+           poller, a write of ``CTRL.RUN`` = 0, reads of ``STATUS`` until one
+           gives ``BUSY`` = 0 and ``EMPTY`` = 1, a read of ``DROPS``, and
+           ``rst_n`` for 8 cycles. When that read returns the model must hold
+           no record, and the records made must equal those that left plus
+           ``DROPS``.
+resets     ``rst_n`` alone, ``cfg_rst_n`` alone and both, 8 cycles each, in the
+           middle of traffic with records held and ``cand_ready`` low on 70% of
+           cycles, the poller running through the reset. After ``cfg_rst_n``
+           the poller's first read must be taken on the first edge on which
+           ``axi_arready`` is back.
+========== ===========================================================================
+
+Every run passes in the simulator through ``make status-bench`` (status
+RTL with the base partition) and ``make status-eco-bench`` (with the
+rounding partition), with the four partition runs. Only the two reset runs
+grow, from 16,945 and 17,692 cycles to 24,565 and 25,182, and they check
+1,167 and 1,141 ``STATUS`` reads. In the sign-off's bench check
+(Verilator) they took 0.39 s and 0.75 s of CPU, and all twelve runs 6.8 s.
+The two reset runs also pass in the simulator from three random two-state
+start states of ``torus_nme``, and ``+test=status`` alone passes with
+``+seed`` 21 to 26. With ``+seed=7`` it takes 7,431 cycles, and its stop
+rounds print:
+
+===== ==================== ============ ======= ======= ======================
+round ``cand_ready`` low   records made left    dropped reads to the stop read
+===== ==================== ============ ======= ======= ======================
+0     30%                  365          365     0       5
+1     60%                  458          458     0       77
+2     85%                  522          376     146     304
+===== ==================== ============ ======= ======= ======================
+
+``make status-bench-cases`` applies each case of
+``tests/cases/status_bench`` to a copy of the status RTL and runs
+``+test=status +seed=7``, which must pass on the copy as it is and fail on
+every case with a mismatch of a ``STATUS`` read. The twelve runs were also
+run on every case by hand:
+
+========================== ======================================== ======== ======================================
+case                       change                                   failing  first mismatch of the status test
+========================== ======================================== ======== ======================================
+``empty_delayed``          ``EMPTY`` through one register           3 of 12  hold: 0 after the edge on which the
+                                                                             last record left
+``empty_below_two``        1 while fewer than 2 records are held    5 of 12  hold: 1 with one record held
+``empty_without_stage``    from the RAMs' count, output stage       8 of 12  hold: 1 with one record held
+                           left out
+``empty_stuck_low``        ``STATUS[2]`` held at 0                  12 of 12 startup: 0 with an empty queue
+``empty_stuck_high``       ``STATUS[2]`` held at 1                  9 of 12  hold: 1 with records held
+``empty_inverted``         1 while any record is held               12 of 12 startup: 0 with an empty queue
+``empty_eight_bits``       low 8 bits of the count only             3 of 12  hold: 1 with 256 records held
+``empty_early``            1 on the edge before the last leaves     4 of 12  hold: 1 with one record held
+``empty_low_in_reset``     0 while the ``clk`` domain is in reset   2 of 12  idle: 0 in a ``rst_n`` reset
+``busy_without_collector`` ``BUSY`` without the collector's stages  10 of 12 hold: ``BUSY`` 0 with pixels still on
+                                                                             their way to the queue
+========================== ======================================== ======== ======================================
+
+``signoff run signoff/torus_nme_status.toml --only
+lock,design,bench,coverage,mutants -j 4`` (folder ``build/so_status``)
+passed every item: the bench 15 of 15, 557 of 559 lines and 180 of 182
+branches covered, and 29 of 30 mutants caught over all modules and 20 of
+20 in control logic.
+The survivor is mutant 13, the map RAM's read enable held at 1 (see
+Surviving mutants). The draw holds no mutant of ``EMPTY`` or of
+``STATUS[2]``, so the cases above stand for the changes that it would make
+there (stuck at 0 or 1, inverted, part of the compare left out).
+
 Partition testbench
 ===================
 
@@ -698,3 +819,4 @@
 either. Its proof of this mutant ended without a result (an empty log
 under a 20-second limit). The mutant stays a survivor, and the mutants
 item passes with it.
+
--- a/tb/torus_nme_tb.sv
+++ b/tb/torus_nme_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] EITHER = 2'b01;   // bench only, never a response
+  localparam logic [31:0] STATUS_IDLE = 32'h4;    // EMPTY alone
 
   // GENERATOR STATES AND MODES
   localparam int G_OFF = 0;
@@ -160,8 +161,9 @@
   int burst_gap;
   bit burst_always;
   logic [TAPS-1:0] burst_mask;
-  int ready_mode;                       // 0 high, 1 low, 2 random, 4 high from ready_from
+  int ready_mode;                       // 0 high, 1 low, 2 random, 3 one edge, 4 high from ready_from
   int ready_low_pct;
+  longint ready_edge;                   // the one edge of mode 3
   longint ready_from;
   bit ign_real;                         // G_IGN drives the mode's pixels instead of random ones
   bit phase_noise;                      // cfg_phase random, the host clock unchanged
@@ -282,6 +284,28 @@
   bit clearing;
   int outcomes [4][3];                  // per reset kind: OKAY, SLVERR, no response
 
+  // STATUS MODEL
+  // For the state after each edge, the values of BUSY, CLEARING and EMPTY that
+  // the documents allow, kept for the last STATUS_HISTORY edges.
+  localparam int STATUS_HISTORY = 64;
+  longint status_edge [STATUS_HISTORY];
+  logic [2:0] status_may0 [STATUS_HISTORY];
+  logic [2:0] status_may1 [STATUS_HISTORY];
+  int status_held [STATUS_HISTORY];
+  bit ctrl_pending;                     // a write to CTRL is under way
+  longint busy_free_until;              // RUN may still differ in the clk domain
+  longint rd_rise;                      // sample that first saw axi_rvalid
+  longint rd_hs;                        // handshake edge of the last read
+  longint arready_back;                 // first host edge with axi_arready after cfg_rst_n rose
+  longint ctrl_issued;                  // drive point that issued the last write to CTRL
+  logic [31:0] status_value;            // last STATUS read and its sampled edge
+  longint status_sampled;
+  longint status_reads;
+  longint status_reads_empty;
+  longint status_reads_waiting;         // BUSY = 0 with EMPTY = 0
+  bit poll_on;
+  bit poll_active;
+
   // BASICS
   function automatic void fail(input string msg);
     errors++;
@@ -399,6 +423,7 @@
     burst_mask = '0;
     ready_mode = 0;
     ready_low_pct = 0;
+    ready_edge = -1;
     ready_from = -1;
     ign_real = 1'b0;
     phase_noise = 1'b0;
@@ -489,6 +514,25 @@
     for (int kind = 0; kind < 4; kind++)
       for (int i = 0; i < 3; i++)
         outcomes[kind][i] = 0;
+    for (int i = 0; i < STATUS_HISTORY; i++) begin
+      status_edge[i] = -1;
+      status_may0[i] = '1;
+      status_may1[i] = '1;
+      status_held[i] = 0;
+    end
+    ctrl_pending = 1'b0;
+    ctrl_issued = -1;
+    busy_free_until = -1;
+    rd_rise = -1;
+    rd_hs = -1;
+    arready_back = -1;
+    status_value = '0;
+    status_sampled = -1;
+    status_reads = 0;
+    status_reads_empty = 0;
+    status_reads_waiting = 0;
+    poll_on = 1'b0;
+    poll_active = 1'b0;
   endfunction
 
   function automatic void reg_defaults();
@@ -725,6 +769,7 @@
     case (ready_mode)
       0: cand_ready = 1'b1;
       1: cand_ready = 1'b0;
+      3: cand_ready = (upcoming == ready_edge);
       4: cand_ready = (upcoming >= ready_from);
       default: cand_ready = (rnd(100) >= ready_low_pct);
     endcase
@@ -896,12 +941,98 @@
     end
   endfunction
 
+  // STATUS MODEL
+  // EMPTY follows the model's queue exactly. BUSY and CLEARING are pinned only where
+  // the documents pin them, and either value is taken around writes of CTRL, a clear,
+  // the drain of the last pixels and the edges on which a reset may or may not act.
+  function automatic void status_record(input longint n);
+    int slot;
+    bit empty;
+    bit in_flight;
+    bit busy_free;
+    longint quiet_from;
+    logic [2:0] may0;
+    logic [2:0] may1;
+    empty = (exp_q.size() == 0);
+    quiet_from = (last_acc_edge > last_inert_edge ? last_acc_edge : last_inert_edge) + LATENCY + 1;
+    in_flight = n <= last_acc_edge + LATENCY;
+    busy_free = ctrl_pending || clearing || n <= busy_free_until || n < quiet_from;
+    may0[2] = !empty;
+    may1[2] = empty;
+    may0[1] = 1'b1;
+    may1[1] = clearing || ctrl_pending || n <= busy_free_until;
+    if (in_flight || (reg_run && !ctrl_pending && n > busy_free_until)) begin
+      may0[0] = 1'b0;
+      may1[0] = 1'b1;
+    end else begin
+      may0[0] = 1'b1;
+      may1[0] = busy_free;
+    end
+
+    // clk reset
+    // The queue is cleared on its third edge, and BUSY may still show the pixels that it
+    // cuts off before that. The domain is released within four edges of the rise, so
+    // its RUN copy may come back a few edges later.
+    if (clk_fall >= 0 && n >= clk_fall) begin
+      if (n <= clk_fall + 1) begin
+        may0[1:0] = 2'b11;
+        may1[1:0] = 2'b11;
+      end else if (clk_rise < 0 || n < clk_rise) begin
+        may0 = 3'b011;
+        may1 = 3'b100;
+      end else if (n <= clk_rise + 7) begin
+        may0[1:0] = 2'b11;
+        may1[0] = 1'b1;
+        if (in_flight)
+          may0[0] = 1'b0;
+        may1[1] = ctrl_pending || (clearing && ctrl_issued >= clk_rise);
+      end
+    end
+
+    slot = int'(n % longint'(STATUS_HISTORY));
+    status_edge[slot] = n;
+    status_may0[slot] = may0;
+    status_may1[slot] = may1;
+    status_held[slot] = exp_q.size();
+    if (cfg_rise >= 0 && arready_back <= cfg_rise && n > cfg_rise && host_rise(n) && axi_arready === 1'b1)
+      arready_back = n;
+  endfunction
+
+  // A read of STATUS returns the state after the edge one clk cycle before the cfg_clk
+  // edge that raises axi_rvalid.
+  function automatic void status_compare(input logic [31:0] value, input longint e);
+    int slot;
+    string name;
+    slot = int'(e % longint'(STATUS_HISTORY));
+    status_value = value;
+    status_sampled = e;
+    status_reads++;
+    if (e < 0 || status_edge[slot] != e) begin
+      fail($sformatf("bench: no STATUS model for the state after edge %0d", e));
+      return;
+    end
+    if (value[31:3] !== '0)
+      fail($sformatf("STATUS read %h, unlisted bits not 0", value));
+    for (int b = 0; b < 3; b++) begin
+      name = (b == 0) ? "BUSY" : ((b == 1) ? "CLEARING" : "EMPTY");
+      if ($isunknown(value[b]) || (value[b] == 1'b0 && !status_may0[slot][b]) ||
+          (value[b] == 1'b1 && !status_may1[slot][b]))
+        fail($sformatf("STATUS.%s read %b for the state after edge %0d, expected %b (%0d records held)", name,
+                       value[b], e, status_may1[slot][b], status_held[slot]));
+    end
+    if (value[2] === 1'b1)
+      status_reads_empty++;
+    if (value[0] === 1'b0 && value[2] === 1'b0)
+      status_reads_waiting++;
+  endfunction
+
   // SAMPLE POINT
   function automatic void sample_cycle();
     longint n;
     n = edge_no + 1;
     check_axi(n);
     check_candidates(n);
+    status_record(n);
     case (drv_tag)
       G_ACC: begin
         if (n < acc_ok_from || n >= acc_ok_until || acc_ok_from < 0)
@@ -1119,6 +1250,7 @@
         r_expected = 1'b1;
         r_from = edge_no + 1 + 4;
         last_hs_edge = edge_no + 1;
+        rd_hs = edge_no + 1;
         host_wait_drive();
         axi_arvalid = 1'b0;
         break;
@@ -1141,6 +1273,8 @@
       if (axi_rvalid === 1'b1) begin
         if (seen && {axi_rresp, axi_rdata} !== held_value)
           fail("read response changed while axi_rvalid waited for axi_rready");
+        if (!seen)
+          rd_rise = edge_no + 1;
         seen = 1'b1;
         held_value = {axi_rresp, axi_rdata};
         if (axi_rready)
@@ -1168,6 +1302,8 @@
       fail($sformatf("read of %h ended with SLVERR and data %h", addr, data));
     if (resp !== OKAY && resp !== SLVERR)
       fail($sformatf("read of %h answered %b", addr, resp));
+    if ({addr[15:2], 2'b00} == A_STATUS && resp === OKAY)
+      status_compare(data, rd_rise - 3);
     host_wait_drive();
     axi_rready = 1'b1;
   endtask
@@ -1187,7 +1323,15 @@
       if (wr_stop && acc_ok_until > edge_no + 2)
         acc_ok_until = edge_no + 2;
       wr_issued = 1'b1;
+      ctrl_pending = ({wr_addr[15:2], 2'b00} == A_CTRL);
+      if (ctrl_pending)
+        ctrl_issued = edge_no;
       axi_write_core(wr_addr, wr_data, wr_strb, wr_resp, wr_done);
+      if (ctrl_pending) begin
+        ctrl_pending = 1'b0;
+        if (busy_free_until < edge_no + 2)
+          busy_free_until = edge_no + 2;
+      end
       wr_go = 1'b0;
     end
   endtask
@@ -1635,6 +1779,8 @@
     release_seen = 1'b0;
     axi_drop();
     reg_defaults();
+    if (busy_free_until < e + 8)
+      busy_free_until = e + 8;
     if (acc_ok_until > e)
       acc_ok_until = e;
   endfunction
@@ -1782,7 +1928,7 @@
     wait_edge(cfg_rise + 8);
     if (!startup_done)
       fail("AXI outputs never released after the first chip reset");
-    reg_expect(A_STATUS, 32'h0);
+    reg_expect(A_STATUS, STATUS_IDLE);
     reg_expect(A_DROPS, 32'h0);
     check_config_regs();
   endtask
@@ -2347,7 +2493,7 @@
     clearing = 1'b1;
     apply_resets(0, 8, -1, 0, 1'b0);
     wait_edge(clk_rise + 3);
-    reg_expect(A_STATUS, 32'h0);
+    reg_expect(A_STATUS, STATUS_IDLE);
     clearing = 1'b0;
     for (int i = 0; i < WORDS; i++)
       map_known[i] = 2'b00;
@@ -2357,7 +2503,7 @@
     length = 8 + rnd(8);
     apply_resets(0, length + 6, 3, length, 1'b0);
     wait_edge(clk_rise + 3);
-    reg_expect(A_STATUS, 32'h0);
+    reg_expect(A_STATUS, STATUS_IDLE);
     apply_resets(4, length, 0, length + 6, 1'b0);
     reg_expect(A_CTRL, 32'h0);
     set_gray_standard();
@@ -2483,7 +2629,7 @@
       fail($sformatf("write with no strobes answered %b", resp));
     reg_write(A_CTRL, 32'h3, SLVERR);
     check_config_regs();
-    reg_expect(A_STATUS, 32'h0);
+    reg_expect(A_STATUS, STATUS_IDLE);
 
     // map words, both halves, partial strobes
     clear_maps();
@@ -3134,6 +3280,275 @@
     end
   endtask
 
+  // STATUS REVISION TESTS
+  // Reads STATUS back to back while poll_on is set. A read cut off by a cfg_rst_n
+  // reset is dropped, and the next one is presented as soon as the reset is released,
+  // so it lands in the first cfg_clk cycle.
+  task automatic status_poller();
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit done;
+    forever begin
+      wait (poll_on);
+      poll_active = 1'b1;
+      while (poll_on) begin
+        if (host_in_reset)
+          wait (!host_in_reset);
+        axi_read(A_STATUS, data, resp, done);
+        if (!done && !host_in_reset)
+          @(ev_drive);
+      end
+      poll_active = 1'b0;
+    end
+  endtask
+
+  task automatic poll_start();
+    poll_on = 1'b1;
+  endtask
+
+  task automatic poll_stop();
+    poll_on = 1'b0;
+    wait (!poll_active);
+  endtask
+
+  // A read of STATUS that samples the state after edge e. It is issued on the host edge
+  // three edges before, so e must be at least four edges ahead.
+  task automatic status_read_at(input longint e, output logic [31:0] value);
+    logic [1:0] resp;
+    if (!host_rise(e - 3) || e - 3 <= edge_no)
+      fail($sformatf("bench sequence: no read can sample the state after edge %0d", e));
+    while (edge_no < e - 3)
+      @(ev_drive);
+    reg_read(A_STATUS, value, resp);
+    if (resp !== OKAY)
+      fail("read of STATUS not OKAY");
+    if (status_sampled != e)
+      fail($sformatf("bench timing: STATUS read sampled edge %0d, aimed at %0d", status_sampled, e));
+  endtask
+
+  // Class 3 detects at T = 0 and nothing learns, so a pixel cycle with a difference on
+  // any tap gives a record, and no map word changes.
+  task automatic status_config(input bit every_cycle);
+    configure(1, 0, 8'h00, 8'h08, same_thr(8'h00));
+    gen_mode = M_BURST;
+    burst_always = every_cycle;
+    burst_left = 0;
+    burst_gap = 0;
+    g_bubble_pct = 0;
+    for (int t = 0; t < TAPS; t++) begin
+      g_class[t] = 3;
+      g_ref[t] = 300 + 16 * t;
+    end
+  endtask
+
+  task automatic status_idle();
+    logic [31:0] value;
+    logic [1:0] resp;
+    longint reads;
+
+    // rst_n alone, read back to back through resets of 8 to 13 cycles
+    poll_start();
+    for (int i = 0; i < 6; i++) begin
+      apply_resets(0, 8 + i, -1, 0, 1'b0);
+      wait_cycles(3 + i);
+    end
+    wait_cycles(12);
+    poll_stop();
+
+    // reads that sample the first edges on which the clk domain is surely released
+    for (int k = 0; k < 4; k++) begin
+      @(ev_drive);
+      while (!host_rise(edge_no + 10 + longint'(k)))
+        @(ev_drive);
+      apply_resets(0, 8, -1, 0, 1'b0);
+      status_read_at(clk_rise + 3 + longint'(k), value);
+      if (value !== STATUS_IDLE)
+        fail($sformatf("STATUS %h on edge %0d after a clk reset released on %0d", value, status_sampled, clk_rise));
+    end
+
+    // cfg_rst_n alone, then both, with the first read in the first cfg_clk cycle
+    for (int kind = R_CFG; kind <= R_CHIP; kind++) begin
+      apply_resets(kind == R_CFG ? -1 : 0, 8, 0, 8, 1'b0);
+      reads = status_reads;
+      reg_read(A_STATUS, value, resp);
+      if (status_reads != reads + 1 || rd_hs != arready_back)
+        fail($sformatf("first STATUS read after a reset of kind %0d taken on edge %0d, axi_arready back on %0d", kind,
+                       rd_hs, arready_back));
+      if (value !== STATUS_IDLE)
+        fail($sformatf("STATUS %h after a reset of kind %0d", value, kind));
+    end
+  endtask
+
+  task automatic status_hold();
+    logic [31:0] value;
+    longint accept;
+    longint e;
+    int guard;
+    status_config(1'b1);
+
+    // the queue fills with cand_ready low, and BUSY falls while its records wait
+    ready_mode = 1;
+    start_scan();
+    poll_start();
+    run_pixels(QUEUE_DEPTH + 40);
+    stop_scan(1'b0);
+    guard = 0;
+    while (guard < 400 && !(status_value[0] === 1'b0 && status_sampled > last_acc_edge + LATENCY)) begin
+      @(ev_sample);
+      guard++;
+    end
+    poll_stop();
+    if (status_value[2:0] !== 3'b000)
+      fail($sformatf("STATUS %b with %0d records waiting, expected BUSY = 0 and EMPTY = 0", status_value[2:0],
+                     exp_q.size()));
+    if (exp_q.size() != QUEUE_DEPTH || drops_model != 40)
+      fail($sformatf("bench sequence: %0d records held and %0d dropped", exp_q.size(), drops_model));
+    reg_expect(A_DROPS, 32'(drops_model));
+
+    // they leave under random back-pressure
+    ready_mode = 2;
+    ready_low_pct = 50;
+    poll_start();
+    guard = 0;
+    while (exp_q.size() > 0 && guard < 4000) begin
+      @(ev_drive);
+      guard++;
+    end
+    wait_cycles(20);
+    poll_stop();
+
+    // one record at a time, with reads on both sides of its write and of its leaving
+    ready_mode = 1;
+    start_scan();
+    for (int trial = 0; trial < 4; trial++) begin
+      @(ev_drive);
+      while (host_rise(edge_no + 2 + LATENCY - 4) != (trial % 2 == 0))
+        @(ev_drive);
+      run_pixels(1);
+      accept = last_acc_edge;
+      e = host_rise(accept + LATENCY - 4) ? accept + LATENCY - 1 : accept + LATENCY;
+      status_read_at(e, value);
+      if (value[2] !== (e < accept + LATENCY))
+        fail($sformatf("STATUS.EMPTY %b after edge %0d, record written on %0d", value[2], e, accept + LATENCY));
+      e = host_rise(edge_no + 2) ? edge_no + 5 : edge_no + 6;
+      ready_edge = (trial < 2) ? e : e + 1;
+      ready_mode = 3;
+      status_read_at(e, value);
+      if (value[2] !== (ready_edge == e))
+        fail($sformatf("STATUS.EMPTY %b after edge %0d, last record leaves on %0d", value[2], e, ready_edge));
+      guard = 0;
+      while (exp_q.size() > 0 && guard < 20) begin
+        @(ev_drive);
+        guard++;
+      end
+      if (guard >= 20)
+        fail($sformatf("record not taken on edge %0d", ready_edge));
+      ready_mode = 1;
+    end
+    stop_scan(1'b1);
+    ready_mode = 0;
+  endtask
+
+  // The firmware's stop: clear RUN, poll STATUS until one read gives BUSY = 0 and
+  // EMPTY = 1, then reset the clk domain. No record may be lost to that reset.
+  task automatic status_stop();
+    logic [31:0] value;
+    logic [1:0] resp;
+    longint made;
+    longint taken;
+    int dropped;
+    int reads;
+    int waiting;
+    status_config(1'b0);
+    for (int round = 0; round < 3; round++) begin
+      made = records_made;
+      taken = records_taken;
+      ready_mode = 2;
+      ready_low_pct = (round == 0) ? 30 : ((round == 1) ? 60 : 85);
+      start_scan();
+      poll_start();
+      @(ev_drive);
+      gen_left = -1;
+      gen_state = G_ACC;
+      wait_cycles(500 + 150 * round + rnd(100));
+      poll_stop();
+
+      stop_scan(1'b0);
+      reads = 0;
+      waiting = 0;
+      forever begin
+        reg_read(A_STATUS, value, resp);
+        reads++;
+        if (value[0] === 1'b0 && value[2] === 1'b0)
+          waiting++;
+        if ((value[0] === 1'b0 && value[2] === 1'b1) || reads >= 2000)
+          break;
+      end
+      if (reads >= 2000)
+        fail("STATUS never read BUSY = 0 and EMPTY = 1 after RUN was cleared");
+      if (exp_q.size() != 0 || pend_q.size() != 0)
+        fail($sformatf("STATUS read BUSY = 0 and EMPTY = 1 with %0d records still to leave",
+                       exp_q.size() + pend_q.size()));
+      reg_expect(A_DROPS, 32'(drops_model));
+      dropped = drops_model;
+      apply_resets(0, 8, -1, 0, 1'b0);
+      wait_edge(clk_rise + 3);
+      if (records_made - made != records_taken - taken + longint'(dropped))
+        fail($sformatf("stop sequence: %0d records made, %0d left, %0d dropped", records_made - made,
+                       records_taken - taken, dropped));
+      $display("stop sequence %0d: %0d records made, %0d left, %0d dropped and counted, %0d reads to BUSY = 0 and EMPTY = 1, %0d of them with BUSY = 0 and EMPTY = 0",
+               round, records_made - made, records_taken - taken, dropped, reads, waiting);
+    end
+    ready_mode = 0;
+  endtask
+
+  // Each reset in the middle of traffic, with records held and STATUS read back to back.
+  task automatic status_resets();
+    longint reads;
+    for (int kind = R_CLK; kind <= R_CHIP; kind++) begin
+      status_config(1'b0);
+      ready_mode = 2;
+      ready_low_pct = 70;
+      start_scan();
+      poll_start();
+      @(ev_drive);
+      gen_left = -1;
+      gen_state = G_ACC;
+      wait_cycles(150 + rnd(40));
+      if (exp_q.size() == 0)
+        note("no record held when the reset starts");
+      apply_resets(kind == R_CFG ? -1 : 0, 8, kind == R_CLK ? -1 : 0, 8, 1'b1);
+      if (kind != R_CLK) begin
+        reads = status_reads;
+        wait (status_reads > reads);
+        if (rd_hs != arready_back)
+          fail($sformatf("first STATUS read after a reset of kind %0d taken on edge %0d, axi_arready back on %0d",
+                         kind, rd_hs, arready_back));
+      end
+      wait_cycles(120);
+      poll_stop();
+      if (reg_run)
+        stop_scan(1'b1);
+      else
+        wait_idle();
+      ready_mode = 0;
+      wait_drained();
+      reg_expect(A_DROPS, 32'(drops_model));
+    end
+  endtask
+
+  task automatic test_status();
+    startup();
+    axi_jitter = 1'b0;
+    phase_noise = 1'b0;
+    ready_mode = 0;
+    clear_maps();
+    status_idle();
+    status_hold();
+    status_stop();
+    status_resets();
+  endtask
+
   // MAIN
   task automatic finish_run();
     ready_mode = 0;
@@ -3150,6 +3565,8 @@
       $display("FIGURE power_to_ns %0.3f", window_edge_ns[window_to]);
     end
     $display("FIGURE cycles %0d", edge_no);
+    $display("status: %0d reads checked against the model, %0d with EMPTY = 1, %0d with BUSY = 0 and EMPTY = 0",
+             status_reads, status_reads_empty, status_reads_waiting);
     $display("run %s: %0d records checked, %0d notes", test_name, records_taken, notes);
     finished = 1'b1;
     if (errors == 0)
@@ -3213,6 +3630,11 @@
 
   initial begin
     wait (ready);
+    status_poller();
+  end
+
+  initial begin
+    wait (ready);
     case (test_name)
       "workload": test_workload();
       "flat": test_flat();
@@ -3233,6 +3655,7 @@
       "reset_output": test_reset_output();
       "cfg_reset_edge": test_cfg_reset_edge();
       "clear_run": test_clear_run();
+      "status": test_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -3244,6 +3667,11 @@
       test_cfg_reset_edge();
     if (test_name != "clear_run" && $test$plusargs("clear_run"))
       test_clear_run();
+
+    // The sign-off bench takes twelve runs at most, so a run given +status also
+    // carries the status revision's test, after a chip reset.
+    if (test_name != "status" && $test$plusargs("status"))
+      test_status();
     finish_run();
   end
 
