Release 1.4 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit
88a8304 with an empty build folder and 8 threads, in 80 minutes. It
rebuilt both levels of both revisions from RTL to GDS at the fast grade,
ran the sign-off command with the release bars on the eight
configurations, each partition before its top and the two grades of each
side by side, and then the project's checks on both revisions at both
grades. The figures that the ``record`` check compares against were
recorded at the same commit's flow on two other builds, one a grade,
whose final DEFs are byte for byte those of this one (the partition's,
the top's and the rounding partition's were compared). ``make handoff``,
``make correlation-LEVEL`` at both grades, ``make power-breakdown`` and
``make pictures`` then ran on this build.

Verdicts
--------

With the release bars::

    SIGNOFF PASS tap_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tap_group_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS torus_nme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tap_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tap_group_eco_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS torus_nme_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_eco_fast: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check passed against runs/signoff.csv. The mutants
item caught 29 of 30 in each partition draw and 16 of 20 control mutants
(bars of 85% and 70%), the same five map-port survivors as in release 1.3,
which the partition's extra bench catches but the release bars leave out.
The tops keep the map RAM read-enable survivor, now at its line in the
gated wrapper (tb/README.rst).

The project's checks on the base revision::

    PASS scan_tap_group   4 chains of 921 to 924 flops (3693 in all), shifted at 100 MHz
    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS utilization      tap_group 53.6% start, 61.1% now; torus_nme 51.7% start, 53.0% now
    PASS slvt             4.6% at most (limit 32%)
    PASS channels         10.01 um widest (limit 12 um)
    PASS flat_timing_standard setup WNS 81.3 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_standard insertion 480.0 ps at most, skew 45.1 ps at most
    PASS clock_slew_standard func slow 66.9 ps (20334 pins), ..., shift fast 38.8 ps (20334 pins); limit partition 80 ps, top 80 ps
    PASS flat_timing_fast setup WNS 26.3 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_fast  insertion 480.0 ps at most, skew 45.1 ps at most
    PASS clock_slew_fast  func slow 66.9 ps (20334 pins), ..., shift fast 38.8 ps (20334 pins); limit partition 80 ps, top 80 ps
    12 passed, 0 failed

and on the rounding revision::

    masks changed: M2 M3 M4 V1 V2 V3                      (tap_group and torus_nme, flattened)
    PASS: only free masks changed (free: V1 M2 V2 M3 V3 M4)
    gds_frozen: PASS torus_nme: 193 cells the same on their own level, tap_group free to differ
    PASS scan_tap_group   4 chains of 921 to 924 flops (3693 in all), shifted at 100 MHz
    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS utilization      tap_group 53.6% start, 61.1% now; torus_nme 51.7% start, 53.0% now
    PASS slvt             4.6% at most (limit 32%)
    PASS channels         10.01 um widest (limit 12 um)
    PASS flat_timing_standard setup WNS 81.2 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_standard insertion 480.0 ps at most, skew 45.1 ps at most
    PASS clock_slew_standard func slow 66.9 ps (20334 pins), ..., shift fast 38.8 ps (20334 pins); limit partition 80 ps, top 80 ps
    PASS flat_timing_fast setup WNS 26.2 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_fast  insertion 480.0 ps at most, skew 45.1 ps at most
    PASS clock_slew_fast  func slow 66.9 ps (20334 pins), ..., shift fast 38.8 ps (20334 pins); limit partition 80 ps, top 80 ps
    12 passed, 0 failed

The flat setup at both grades is the top's ``cand_ready`` input into the
queue's record count (``u_cand_queue.stored_q[8]``), +81.3 / +26.3 ps,
16 ps under the top's own sign-off on the same path, which was not
traced. The partition's P4 square follows at +33.5 ps at 0.909 ns. The
partition's hold minima on this build leave 4.8 (pixel), 5.6 (map), 0.4
(configuration) and 36.5 ps (reset) above minimum plus margin.

Figures
-------

=============================== ============ ============ ============ ============
figure                          tap_group    tap_group    torus_nme    torus_nme
                                1.0 GHz      1.1 GHz      1.0 GHz      1.1 GHz
=============================== ============ ============ ============ ============
setup slack, ps                 +124.5       +33.5        +97.5        +42.5
hold slack, ps                  +5.3         +5.3         +5.1         +5.1
cell area, um2                  3,358.9      3,358.9      2,482.8      2,482.8
power, mW                       18.42        20.21        90.87        99.71
leakage, mW                     0.557        0.557        0.288        0.288
IR drop                         0.23%        0.25%        0.88%        0.96%
placed cells                    21,570       21,570       16,769       16,769
die area, um2                   7,765.9      7,765.9      65,744.6     65,744.6
throughput, Gpixel/s            16.0         17.602       16.0         17.602
DRC and router markers          0            0            0            0
=============================== ============ ============ ============ ============

The power of the top includes the four partitions, each at its own run's
power on the same GDS. The rounding revision has the same area and drop
at each level and grade, +123.4 / +32.4 ps of setup and +5.4 ps of hold
in the partition, and 18.42 / 20.21 mW in the partition and 90.88 / 99.72 mW at the
top. It took 82 of the partition's 608 spares, added, moved, removed and
resized no cell (sign-off ``frozen`` and goals), and routed 278 nets again
(220 in full and 58 branched, no held net released). Its worst path at both grades is pipeline 1's
variance loop through the patch, from ``u_cfg.low_mask_held[2]`` into
``variance_stage[6][31]`` (+123.4 / +32.4 ps); the mean loop keeps
+95.4 ps at 0.909 ns (``timing/func/SS/sta.tsv`` of the sign-off).

Power by group
--------------

``make power-breakdown`` on this build's four base runs (mW at 1.0 /
1.1 GHz; the groups of release 1.3 are in the run record "Power breakdown
of release 1.3"):

=================================== ================ ================
group                               tap_group        torus_nme
=================================== ================ ================
four partitions                                      73.67 / 80.82
RAMs, with their clock pins         15.25 / 16.77    6.16 / 6.78
clock network                       1.76 / 1.94      5.42 / 5.97
registers, other                    0.34 / 0.37      1.53 / 1.68
logic of synthesis                  0.35 / 0.39      1.53 / 1.69
cells added by the layout           0.16 / 0.18      2.26 / 2.48
leakage                             0.56 / 0.56      0.29 / 0.29
of the RAMs: clock pins             3.24 / 3.56      0.16 / 0.18
total                               18.42 / 20.21    90.87 / 99.71
=================================== ================ ================

Correlation
-----------

``make correlation-tap_group correlation-torus_nme`` with
``GRADE=standard`` and ``GRADE=fast``, against this build's sign-off runs
of the same grade::

    tap_group func slow setup: 8015 endpoints, flow less sign-off mean -0.1, least -23.6, most +0.2 ps, 0 not in the flow's report
    torus_nme func slow setup: 7536 endpoints, flow less sign-off mean -0.7, least -37.7, most +0.7 ps, 0 not in the flow's report
    correlation: PASS tap_group, 8 tables
    correlation: PASS torus_nme, 8 tables

Among the 20 worst endpoints of each mode, corner and check, the flow and
the sign-off agree within 0.8 ps at the partition's register pins and
1.7 ps at the top's, at both grades. The queue RAMs' gate enables stand
among the top's 20 worst setup endpoints at 0.909 ns (+78.5 and +88.0 ps
in sign-off). The larger differences are port endpoints whose budgets
count from a reference register.

Hand-off
--------

``make handoff`` wrote both revisions' views and read each back::

    readback tap_group_func_standard.sdc: clocks clk 1000 ps
    readback tap_group_func_fast.sdc: clocks clk 909 ps
    readback tap_group_shift.sdc: clocks clk 10000 ps
    readback tap_group.gds: top cell tap_group, 80.568 x 96.390 um, 154 cells, 34 layers
    readback torus_nme_func_standard.sdc: clocks clk 1000 ps, cfg_clk 2000 ps
    readback torus_nme_func_fast.sdc: clocks clk 909 ps, cfg_clk 1818 ps
    readback torus_nme_shift.sdc: clocks clk 10000 ps
    readback torus_nme.gds: top cell torus_nme, 403.812 x 162.810 um, 194 cells, 44 layers

Not checked
-----------

- The RAM's view is typical only, so every figure through a RAM, the RAM
  power and the IR drop that follows from it are estimates.
- The drop of both levels added at the partitions' own supply pins was not
  computed; each level's share is judged on its own.
- A mutant that held a RAM gate's enable at 1 would change power alone,
  which the bench cannot see. The sign-off's draw did not pick one. The
  wrapper's own test (``make check-ram-gate``) fails on that wrapper.
