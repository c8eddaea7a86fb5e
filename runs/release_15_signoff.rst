Release 1.5 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit
3462dda with an empty build folder and 8 threads, in 83 minutes. It
rebuilt both levels of both revisions from RTL to GDS at the fast grade,
ran the sign-off command with the release bars on the eight
configurations, each partition before its top and the two grades of each
side by side, and then the project's checks on both revisions at both
grades. The figures that the ``record`` check compares against were
recorded at the same commit's flow on four copies of one build, one for
each revision and grade, whose final DEFs are byte for byte those of this
one (the partition's, the top's and the rounding partition's were
compared). ``make handoff``, ``make correlation-LEVEL`` at both grades
and ``make drop-maps`` ran on this build, and ``make pictures`` drew the
layout pictures from it. ``make power-breakdown`` and ``make
power-whole-run`` ran on the recorded build (run record "Full-rate power
breakdown").

Power and drop are read in the testbench's full-rate window
(``power_from_ns`` to ``power_to_ns``) from this release on, so they are
not comparable with release 1.4's figures, which were read over the whole
run.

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
item lists the same survivors as in release 1.4: the partition's five
map-port mutants, which the partition's extra bench catches but the
release bars leave out, and the tops' map RAM read-enable survivor
(tb/README.rst).

The project's checks on the base revision::

    PASS scan_tap_group   4 chains of 921 to 924 flops (3693 in all), shifted at 100 MHz
    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS utilization      tap_group 53.6% start, 61.4% now; torus_nme 51.6% start, 52.9% now
    PASS slvt             4.4% at most (limit 32%)
    PASS channels         10.01 um widest (limit 12 um)
    PASS flat_timing_standard setup WNS 107.5 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_standard insertion 455.3 ps at most, skew 53.4 ps at most
    PASS clock_slew_standard func slow 66.4 ps (20268 pins), ..., shift fast 39.0 ps (20268 pins); limit partition 80 ps, top 80 ps
    PASS flat_timing_fast setup WNS 31.3 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_fast  insertion 455.3 ps at most, skew 53.4 ps at most
    PASS clock_slew_fast  func slow 66.4 ps (20268 pins), ..., shift fast 39.0 ps (20268 pins); limit partition 80 ps, top 80 ps
    12 passed, 0 failed

and on the rounding revision::

    masks changed: M2 M3 M4 V1 V2 V3                      (tap_group and torus_nme, flattened)
    PASS: only free masks changed (free: V1 M2 V2 M3 V3 M4)
    gds_frozen: PASS torus_nme: 194 cells the same on their own level, tap_group free to differ
    12 passed, 0 failed                                   (the same twelve checks, with the same figures)

The partition's hold minima leave 5.7 (pixel), 16.3 (map), 15.5
(configuration) and 50.1 ps (reset) above minimum plus margin on this
build. Flat timing's worst setup path at 0.909 ns is the partition's P4
square (+31.3 ps), as in the partition's own sign-off.

Figures
-------

=============================== ============ ============ ============ ============
figure                          tap_group    tap_group    torus_nme    torus_nme
                                1.0 GHz      1.1 GHz      1.0 GHz      1.1 GHz
=============================== ============ ============ ============ ============
setup slack, ps                 +122.4       +31.4        +105.9       +50.9
hold slack, ps                  +5.5         +5.5         +5.2         +5.2
cell area, um2                  3,378.8      3,378.8      2,475.6      2,475.6
power at full rate, mW          44.91        49.35        193.99       213.16
leakage, mW                     0.556        0.556        0.290        0.290
IR drop at full rate            0.27%        0.30%        2.17%        2.38%
placed cells                    21,771       21,771       16,910       16,910
die area, um2                   7,765.9      7,765.9      65,853.7     65,853.7
throughput, Gpixel/s            16.0         17.602       16.0         17.602
DRC and router markers          0            0            0            0
=============================== ============ ============ ============ ============

The power of the top includes the four partitions, each at its own run's
power on the same GDS. The rounding revision has the same area at each
level, +122.4 / +31.4 ps of setup and +5.5 ps of hold in the partition,
44.95 / 49.39 mW and 0.27 / 0.30% in the partition and 194.12 /
213.30 mW and 2.17 / 2.39% at the top. It took 81 of the partition's 608
spares, added, moved, removed and resized no cell (sign-off ``frozen``
and goals), and routed 294 nets again, three held nets released after the
first route. The top's die grew by 109 um2 against release 1.4, because
its synthesis reads the partition's new timing views, and stays under the
specification's 66,100 um2.

Correlation
-----------

``make correlation-tap_group correlation-torus_nme`` with
``GRADE=standard`` and ``GRADE=fast``, against this build's sign-off runs
of the same grade::

    tap_group func slow setup: 8015 endpoints, flow less sign-off mean -0.1, least -23.2, most +0.2 ps, 0 not in the flow's report
    torus_nme func slow setup: 7536 endpoints, flow less sign-off mean -0.3, least -38.7, most +1.6 ps, 0 not in the flow's report
    correlation: PASS tap_group, 8 tables
    correlation: PASS torus_nme, 8 tables

Among the 20 worst endpoints of each mode, corner and check, the flow and
the sign-off agree within 0.2 ps at the partition's register pins and
2.1 ps at the top's, at both grades. The larger differences are port
endpoints whose budgets count from a reference register.

Hand-off
--------

``make handoff`` wrote both revisions' views and read each back::

    readback tap_group_func_standard.sdc: clocks clk 1000 ps
    readback tap_group_func_fast.sdc: clocks clk 909 ps
    readback tap_group_shift.sdc: clocks clk 10000 ps
    readback tap_group.gds: top cell tap_group, 80.568 x 96.390 um, 157 cells, 34 layers
    readback torus_nme_func_standard.sdc: clocks clk 1000 ps, cfg_clk 2000 ps
    readback torus_nme_func_fast.sdc: clocks clk 909 ps, cfg_clk 1818 ps
    readback torus_nme_shift.sdc: clocks clk 10000 ps
    readback torus_nme.gds: top cell torus_nme, 403.812 x 163.080 um, 195 cells, 44 layers

Not checked
-----------

- The RAM's view is typical only, so every figure through a RAM, the RAM
  power and the IR drop that follows from it are estimates.
- The drop of both levels added at the partitions' own supply pins was not
  computed; each level's share is judged on its own.
- Dynamic drop, the current step when a scan starts and glitch power are
  not checked.
