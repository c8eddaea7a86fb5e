Status revision sign-off
========================

The four status configurations were run on the development build, whose
base layouts are release 1.7's (final DEFs byte-identical), with every
sign-off check but ``drc``. The DRC was drawn separately on
``torus_nme_status``. The release run, ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone, has not been made, so nothing
here is the release run's verdict. The commits are those of the status change's
run record and of this record.

Release bars on the development build
-------------------------------------

At the end of the session each of the four configurations was run whole
with ``--release`` on the same development build (commit c6e39f0, the
same layouts), in folders of their own, after the rows below had been
recorded:

================================ ============ ==================================
configuration                    verdict      checks
================================ ============ ==================================
``torus_nme_status``             SIGNOFF PASS 31 passed, ``drc`` 3 of 3
``torus_nme_status_fast``        SIGNOFF PASS 31 passed, ``drc`` 3 of 3
``torus_nme_eco_status``         SIGNOFF PASS 31 passed, ``drc`` 3 of 3
``torus_nme_eco_status_fast``    SIGNOFF PASS 31 passed, ``drc`` 3 of 3
================================ ============ ==================================

``antenna``, ``rebuilt`` and ``faults`` were not applicable, and the
``record`` check passed against the rows recorded here (21 of 21 items).
These are not the release run, which builds every level again from a
clean clone.

Partitions first
----------------

A top's power and IR checks read the sign-off report of its partition's
own run. The development build had none, so the four partition
configurations were run again on it in full: ``tap_group`` and
``tap_group_fast`` SIGNOFF PASS (29 passed), ``tap_group_eco`` and
``tap_group_eco_fast`` SIGNOFF PASS (30 passed). The first runs of the
rounding partition failed ``size``, ``equiv`` and ``gatesim`` because the
development build lacked the rounding partition's synthesized netlist
(``files.synth: there is no file build/eco/tap_group/synth/tap_group.v``).
It was synthesized again, byte-identical to release 1.7's, and both runs
were repeated.

The status tops
---------------

Each run had ``--record`` in a worktree of its own, and the rows were
merged into ``runs/signoff.csv``. Every run passed 29 checks, with
``antenna``, ``rebuilt`` and ``faults`` not applicable, ``record`` not
applicable while recording, and ``drc`` not run (verdict SIGNOFF
PARTIAL).

=============================== ========== ========= ========== ======= ======= ==========
configuration                   setup      hold      power      IR drop frozen  equiv, rtl
=============================== ========== ========= ========== ======= ======= ==========
``torus_nme_status``            +114.6 ps  +5.3 ps   193.88 mW  2.17%   16/16   6/6, 7/7
``torus_nme_status_fast``       +54.5 ps   +5.3 ps   213.04 mW  2.38%   16/16   6/6, 7/7
``torus_nme_eco_status``        +114.6 ps  +5.3 ps   194.01 mW  2.17%   16/16   6/6, 7/7
``torus_nme_eco_status_fast``   +54.5 ps   +5.3 ps   213.18 mW  2.39%   16/16   6/6, 7/7
=============================== ========== ========= ========== ======= ======= ==========

Release 1.7's tops read +113.7 / +54.8 ps, +5.2 ps, 193.88 / 213.03 mW
and 2.17 / 2.38%. The frozen check's figures on every run: no cell added,
removed, resized or moved, 34 nets rerouted. The bench passed 15 of 15
items with the patched bench, ``coverage`` 3 of 3, ``gatesim`` 24 of 24
(the runs on the final netlist, from three random starts and all ones,
included), ``mutants`` 2 of 2 with one survivor, release 1.7's known map
RAM read enable::

    note: survivor 13 (all): .../status/src/rtl/nme_ram_128x64.sv:30: u_group3.g_tap[0].u_map.rd_en stuck at 1 at pin ren_in of u_group3.g_tap[0].u_map.u_macro

No mutant of either draw lies in the new logic. ``lvs`` passed 7 of 7.

The extraction counts coupling, so wiring that only neighbours the new
wires reads differently: 1,319 nets outside the 34 changed ones changed
capacitance in the final SPEF, the largest by 1.3 fF (``_00810_``). That
was not traced net by net. It accounts for the small moves of the top's
slack (+0.9 ps setup at 1.0 GHz, -0.3 ps at 1.1 GHz) and of the flat
insertion below, since the clock tree's cells, places and sinks are
unchanged.

Project checks
--------------

``make status-checks`` ran the project's checks on both status tops at
both grades, 12 of 12 passed on each::

    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS flat_timing_standard setup WNS 114.6 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_standard insertion 450.4 ps at most, skew 48.3 ps at most
    PASS clock_slew_standard func slow 67.0 ps (20270 pins), ...
    PASS flat_timing_fast setup WNS 32.2 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)

With the rounding partitions the flat figures are the same but the fast
grade's setup, +31.7 ps, as in release 1.7. Against release 1.7's top the
insertion rose from 450.1 to 450.4 ps and the skew from 48.0 to 48.3 ps,
at the same latest sink (``u_cand_queue.u_ram_even.u_macro/wclk``) and
over the same 17,337 sinks. The scan chains and their lengths are
release 1.7's, since no spare flop was used. The four-state reset check
ran on the status RTL, the status top's synthesized netlist and its
layout netlist with each partition revision. ``make status-masks``
passed for both (V1 to V3 and M2 to M4 changed, M1 and V4 to M9 not), and
the GDS comparison found every cell but the top's own unchanged.

Hand-off and correlation
------------------------

``make handoff-status-all`` wrote and read back the views of both status
tops (GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of
each mode and grade) with their partitions' views::

    readback torus_nme.lef: 403.812 x 163.080 um, 595 signal pins
    readback torus_nme.v: 16440 instances, 595 ports
    readback torus_nme_SS.lib: 595 pins, 2354 timing arcs
    readback torus_nme.gds: top cell torus_nme, 403.812 x 163.080 um, 197 cells, 44 layers

``make status-correlation-torus_nme`` at both grades compared the flow's
final timing of the status top with the recorded sign-off runs: PASS at
both, 8 tables each, for example
``func slow setup: 7536 endpoints, flow less sign-off mean -0.6, least -34.9, most +0.8 ps``.

DRC draws
---------

The default draw of ``torus_nme_status`` in its release-bar run took 16
of the 40 windows over the change, with no judged marker. With it, 11
draws took 495 of the die's 697 windows and 39 of the 40 over the change.
The draws below were made before it.

The sign-off's DRC samples 140 of the die's 697 windows of about 10 um.
The layer comparison writes a box for every changed shape, and
``scripts/drc_windows.py --changed`` counts the windows that hold one: 40.
Four draws (seeds 2 to 5) took 27 of them. To reach the rest, runs of
seeds 6 to 40 were started and stopped once their windows were written,
which shows a seed's windows without running the deck. Seeds 22, 19, 20,
10 and 12 between them take 11 of the 13 left, and seed 32 takes window
(37, 2), which no seed to 31 took. All six were run in full. Window
(32, 3) was taken by no seed from 2 to 40.

====== ======================= ================ ====================== ========
seed   windows (new to the     over the change  verdict                time
       draws before it)        (of 40)
====== ======================= ================ ====================== ========
2      140 (140)               17               ``drc`` 3 of 3, 0      2827 s
3      140 (72)                19               ``drc`` 3 of 3, 0      2728 s
4      140 (51)                16               ``drc`` 3 of 3, 0      2708 s
5      140 (49)                15               ``drc`` 3 of 3, 0      2708 s
22     140 (34)                20               ``drc`` 3 of 3, 0      2712 s
19     140 (26)                20               ``drc`` 3 of 3, 0      2720 s
20     140 (24)                22               ``drc`` 3 of 3, 0      2710 s
10     140 (29)                18               ``drc`` 3 of 3, 0      2744 s
12     140 (26)                17               ``drc`` 3 of 3, 0      2753 s
32     140 (23)                17               ``drc`` 3 of 3, 0      613 s
all    474 of 697              39 of 40
====== ======================= ================ ====================== ========

The verdict column gives the items passed and the judged markers. Each
run used 2 threads, four or five side by side at low priority, but seed
32, which ran alone on 10 threads. Its first run stopped when the stopped
probe runs' folders filled the disk (``OSError: [Errno 28] No space left
on device``), and it was run again after they were removed. From the
window reading::

    drc_windows: 10 runs took 474 of the die's 697 windows (41 x 17 of 9.849 x 9.593 um)
    drc_windows: windows over the changed shapes: 39 of 40 taken; never taken: (32,3)

Every draw passed ``drc`` (3 of 3 items) with no judged marker. Each run
notes 92,000 to 105,000 markers in 17 rules that stock blocks break too,
which are not judged.

Not done
--------

- The release run from a clean clone, with all sixteen configurations.
- Window (32, 3) over the changed wiring was taken by no seed from 2 to
  40.
- No mutant of the new logic was drawn; the status test's ten bad designs
  stand in for them.
