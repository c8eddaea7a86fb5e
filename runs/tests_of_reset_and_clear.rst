Tests of the reset output, the configuration reset edge and RUN during a clear
==============================================================================

The RTL of feb1538 broke three rules of the interface note ("Resets" and
"Registers"). We wrote a test for each,
ran it on the RTL before the fixes (``rtl/`` of feb1538) and on the fixed
RTL (``rtl/`` at the head of this branch, the fixes of 1738aff), and kept
the verdict lines.

Causes and fixes
----------------

- ``cand_valid`` must be 0 from the second ``clk`` edge after ``rst_n``
  falls (E2), so that no record is transferred on E3, the edge that clears
  the queue. The candidate output stage was reset with the rest of the
  queue on E3, so a record could leave on that edge. The fix clears the
  stage's valid bits from the reset synchronizer's first stage, one edge
  ahead of the rest.
- A ``cfg_rst_n`` reset that clears ``RUN`` on R5, the ``cfg_clk`` edge on
  which the ``clk`` domain leaves its own reset, gave the pixel accepted
  on R6 the reset configuration: the held copy was loaded from registers
  that ``cfg_rst_n`` had just cleared. The load is now decided
  with the next value of the run copy, and the copy loads all through a
  ``clk`` reset, so a configuration written then is held before ``RUN``
  can start a scan.
- Pixels accepted during a map clear made the clear skip bins, while
  ``CLEARING`` still fell. A write that sets ``RUN`` while ``CLEARING`` is
  1 now ends with SLVERR and changes nothing.

The tests
---------

======================== ======================================================== =================================
test                     drives                                                   checks
======================== ======================================================== =================================
``reset_output``         ``rst_n`` alone for 9 to 11 cycles, 40 times, with 40    ``cand_valid`` 0 after E2 (E3
                         records held: falls at 0, 2, 10, 30, 50, 70, 90 and 98%  within 50 ps of an edge), and
                         of the cycle after E0 and at two random points, with     no record taken on or after the
                         ``cand_ready`` low or raised before E1, E2 or E3         clearing edge
``cfg_reset_edge``       ``rst_n`` alone released after R0, and ``RUN`` cleared   the 0 to 5 pixels taken from R6
                         by ``cfg_rst_n`` falling after each of R0 to R5 (and R2  on are learned and judged with
                         again) or by ``CTRL`` = 0 executed on R5 or R7. Then a   the configuration from before
                         configuration written in a ``clk`` reset, with ``RUN``   the resets, and the one written
                         set in the reset or after it                             in reset is used after it
``clear_run``            four map clears over scattered non-zero words, each      SLVERR, ``CTRL`` still 0, no
                         with a write of ``RUN`` 0, 20 and twice 0 to 20 cycles   pixel taken, every word zero
                         after the clear's response, then 20 to 80 pixel cycles   once ``CLEARING`` falls
======================== ======================================================== =================================

The sign-off bench takes twelve runs at most, so ``+reset_output`` rides
on both phase runs and ``+cfg_reset_edge`` and ``+clear_run`` on the
registers and cfg_hold runs. Each test also runs alone with ``+test=NAME``.
A failed case prints a verdict line past the bench's 40-line limit.

Before and after
----------------

A scratch copy of the tree (``build/old``, not committed) held ``rtl/`` of
feb1538 and the testbench of this branch (commit c85fc27). Each run below
was made there and on the fixed tree in the simulator, with the project's
cell models and the command line that ``make bench`` uses for one run
(``tools/``), at 1.0 ns.

=========================================================== ========================= ============================
plusargs                                                    before (feb1538)          after
=========================================================== ========================= ============================
``+test=reset_output +seed=1``                              FAIL, 79 mismatches       PASS, 3,617 cycles
``+test=cfg_reset_edge +seed=1``                            FAIL, 74 mismatches       PASS, 12,779 cycles
``+test=clear_run +seed=1``                                 FAIL, 613 mismatches      PASS, 32,847 cycles
``+test=phase +host_phase=0 +reset_output``                 FAIL, 79 mismatches       PASS, 13,306 cycles
``+test=phase +host_phase=1 +reset_output``                 FAIL, 79 mismatches       PASS, 13,205 cycles
``+test=registers +seed=11 +clear_run +cfg_reset_edge``     FAIL, 726 mismatches      PASS, 86,519 cycles
``+test=cfg_hold +seed=12 +cfg_reset_edge +clear_run``      FAIL, 590 mismatches      PASS, 57,952 cycles
=========================================================== ========================= ============================

The verdict lines on the RTL before the fixes::

    reset_output alone, and both phase runs (edges 3613, 13302, 13201):
    reset_output: 40 resets, cand_valid high too late in 28, a record taken in reset in 21, the extra edge taken near an edge in 12
    MISMATCH edge 3613: reset_output: 28 of 40 rst_n resets left cand_valid 1 past E2 (E3 near an edge), 21 let a record leave on or after the clearing edge

    cfg_reset_edge alone (the registers and cfg_hold runs print the same three at other edges):
    MISMATCH edge 651: cfg_reset_edge, cfg_rst_n after R2: 1 of the 1 pixels taken on edges 632 to 632 after the clk reset, from index 0, gave no record
    MISMATCH edge 2973: cfg_reset_edge, cfg_rst_n after R1: 1 of the 1 pixels taken on edges 2954 to 2954 after the clk reset, from index 0, gave no record
    MISMATCH edge 4133: cfg_reset_edge, cfg_rst_n after R2: 1 of the 1 pixels taken on edges 4114 to 4114 after the clk reset, from index 0, gave no record

    clear_run alone (all four rounds fail alike, here and in the registers and cfg_hold runs):
    MISMATCH edge 4047: clear_run: write of RUN 0 cycles after the response to CTRL.CLEAR answered 00, expected SLVERR
    MISMATCH edge 8099: clear_run: 108 of 295 map halves written before CTRL.CLEAR not zero after CLEARING fell (RUN written 0 cycles after the clear's response)

Every run on the old RTL also fails at edge 6, in the first chip reset,
with ``cand_valid is x after edge 6 (E2, counting the last edge before
rst_n fell as E0)``: the every-cycle check of ``cand_valid`` from E2 sees
the output register before its reset acts. That line belongs to the
first fix too. In the phase runs the phase test itself passed, and the
first reset output mismatch comes after it.

On the fixed RTL each of these runs ends with ``BENCH PASS``. Note that
the configuration written in a ``clk`` reset passes on both RTLs, because
the old load was not held off by ``RUN``. It guards the second half of
the fix, and the probe ``config_not_loaded_in_reset`` below shows that it
fails when the copy does not load in reset. Only ``cfg_rst_n`` falls after
R1 and R2 (``RUN`` cleared on R5) failed before the fixes. The other
falls and both writes passed on both RTLs.

Runs on the fixed tree
----------------------

Every target passed, each in 13 to 14 s (twelve runs of the top's bench and
four of the partition's, in the simulator):

============================ ========================================================
target                       result
============================ ========================================================
``make bench``               16 of 16 PASS
``make eco-bench``           16 of 16 PASS
``make status-bench``        16 of 16 PASS
``make status-eco-bench``    16 of 16 PASS
``make status-bench-cases``  all 10 wrong designs rejected by a ``STATUS`` mismatch
============================ ========================================================

The twelve runs also pass in Verilator (12 of 12 in the probe script's
baseline build below), with the same transcript as the simulator's, and
each new test passes alone at ``+seed=1``.

Fault probes
------------

``tb/fault_probes.py`` changes one RTL text per probe. The fixes changed
the line of ``config_always_loaded``, which now sets the load to 1 in
place of ``~(busy_next | ctrl_run)``. ``cand_valid_not_reset`` still found
its text, since the reset condition of the output stage lies outside it.
It now includes that condition, so the probe holds the valid bits under
both resets. A new probe, ``config_not_loaded_in_reset``, sets the load
to 0 in a ``clk`` reset, the half of the second fix that the old RTL did
not need. The run::

    nice python3 tb/fault_probes.py config_always_loaded cand_valid_not_reset config_not_loaded_in_reset --parallel 2 --jobs 2

It took 32 minutes on 4 CPUs and printed::

    baseline: 12 of 12 runs pass
    config_always_loaded        4 of 12 runs fail, aimed run fails: MISMATCH edge 8898: cand_data 000000000075ffff, expected 000000000075c100 (index 117 mask c100)
    cand_valid_not_reset        6 of 12 runs fail, aimed run fails: MISMATCH edge 637: cand_valid is 1 after edge 637 (E2, counting the last edge before rst_n fell as E0)
    config_not_loaded_in_reset  2 of 12 runs fail, aimed run fails: MISMATCH edge 52916: record 00000000000000f8 written on edge 52914 not presented by edge 52916
    fault_probes: 4 passed, 0 failed

The aimed runs are cfg_hold, the two resets runs and registers. In the
registers run ``config_not_loaded_in_reset`` ends with the verdict of the
configuration written in a ``clk`` reset (seen on a scratch copy in the
simulator)::

    MISMATCH edge 55715: cfg_reset_edge, configuration written in a clk reset, RUN written in the reset: 2825 mismatches in the records and map words of the pixels after the release

Sign-off function checks
------------------------

``nice signoff run CONFIG -j 4 --only lock,design,bench,coverage,mutants``,
one configuration after the other::

    torus_nme (build/so_top)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 498 s
            note: survivor 13 (all): rtl/nme_ram_128x64.sv:30: u_group3.g_tap[0].u_map.rd_en stuck at 1 at pin ren_in of u_group3.g_tap[0].u_map.u_macro

    torus_nme_status (build/so_status)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        15 of 15 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 488 s
            note: survivor 13 (all): .../status/src/rtl/nme_ram_128x64.sv:30: u_group3.g_tap[0].u_map.rd_en stuck at 1 at pin ren_in of u_group3.g_tap[0].u_map.u_macro

Both gave 557 of 559 lines and 180 of 182 branches covered, and 29 of 30
mutants caught over all modules and 20 of 20 in control logic. The
survivor in both is mutant 13, the map RAM read enable held at 1, which
the testbench notes list under "Surviving mutants". Neither draw put a
mutant into the fixed lines. Mutant 94 of both holds the synchronizer's
first stage at 0, which now also drives the early reset, and was caught.
Both runs end with ``SIGNOFF PARTIAL``, since only these five checks were
asked for.

Not run
-------

- The other 18 fault probes were not run on the fixed RTL. Their rows in
  the testbench notes are from an earlier run.
- The new tests in Verilator from random initial values
  (``+verilator+rand+reset``), and the gate-level runs.
- The old RTL in Verilator. The before and after runs were made in the
  simulator only.
- The sign-off's other checks. Both runs end with ``SIGNOFF PARTIAL``
  for that reason.

The new tests also passed in the simulator from three random two-state
start states of ``torus_nme`` (the four runs that carry them, 12 runs), at
the fast grade's 0.909 ns (4 runs), and alone with ``+seed`` 21 to 26 (18
runs).
