Release 1.3 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit
03594c7 with an empty build folder and 8 threads, in 60 minutes. It
rebuilt both levels of both revisions from RTL to GDS at the fast grade,
ran the sign-off command with the release bars on the eight
configurations, each partition before its top and the two grades of each
side by side, and then the project's checks on both revisions at both
grades. The figures that the ``record`` check compares against were
recorded at the same commit's flow on another build, whose final DEFs are
byte for byte those of this one (the partition's and the top's were
compared). ``make handoff`` and ``make correlation-LEVEL`` at both grades
then ran on this build.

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

Each run's ``record`` check passed against runs/signoff.csv. The
mutants item caught 30 of 30 in the partitions with their extra bench,
and the release bars, which leave extra benches out, list the five
map-port survivors there (bars of 85% and 70% passed). The tops keep
the map RAM read-enable survivor (tb/README.rst).

The project's checks on the base revision::

    PASS scan_tap_group   4 chains of 921 to 924 flops (3693 in all), shifted at 100 MHz
    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS utilization      tap_group 53.6% start, 61.2% now; torus_nme 51.6% start, 53.0% now
    PASS slvt             5.3% at most (limit 32%)
    PASS channels         10.01 um widest (limit 12 um)
    PASS flat_timing_standard setup WNS 118.3 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_standard insertion 470.7 ps at most, skew 78.4 ps at most
    PASS clock_slew_standard func slow 66.7 ps (20266 pins), ..., shift fast 45.7 ps (20266 pins); limit partition 80 ps, top 80 ps
    PASS flat_timing_fast setup WNS 27.3 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_fast  insertion 470.7 ps at most, skew 78.4 ps at most
    PASS clock_slew_fast  func slow 66.7 ps (20266 pins), ..., shift fast 45.7 ps (20266 pins); limit partition 80 ps, top 80 ps
    12 passed, 0 failed

and on the rounding revision::

    masks changed: M2 M3 M4 V1 V2 V3                      (tap_group and torus_nme, flattened)
    PASS: only free masks changed (free: V1 M2 V2 M3 V3 M4)
    gds_frozen: PASS torus_nme: 199 cells the same on their own level, tap_group free to differ
    PASS flat_timing_standard setup WNS 118.3 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS flat_timing_fast setup WNS 27.3 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_fast  insertion 470.9 ps at most, skew 78.6 ps at most
    12 passed, 0 failed

The flat setup at both grades is the partition's P4 square on both
revisions. The boundary paths and the partition's hold minima on this
build are in the run record "Speed grades: closure".

Figures
-------

=============================== ============ ============ ============ ============
figure                          tap_group    tap_group    torus_nme    torus_nme
                                1.0 GHz      1.1 GHz      1.0 GHz      1.1 GHz
=============================== ============ ============ ============ ============
setup slack, ps                 +118.3       +27.3        +168.7       +78.3
hold slack, ps                  +5.1         +5.1         +5.1         +5.1
cell area, um2                  3,369.5      3,369.5      2,516.6      2,516.6
power, mW                       36.83        40.46        174.96       192.22
leakage, mW                     0.559        0.559        0.289        0.289
IR drop                         0.39%        0.43%        1.95%        2.14%
placed cells                    21,575       21,575       17,525       17,525
die area, um2                   7,765.9      7,765.9      65,853.7     65,853.7
throughput, Gpixel/s            16.0         17.602       16.0         17.602
DRC and router markers          0            0            0            0
=============================== ============ ============ ============ ============

The power of the top includes the four partitions, each at its own run's
power on the same GDS. The rounding revision has the same slack, area and
drop at each level and grade, with 36.83 / 40.46 mW in the partition and
174.98 / 192.24 mW at the top. It took 82 of the partition's 608 spares,
added, moved, removed and resized no cell (sign-off ``frozen`` and goals),
and routed 286 nets again. Its worst path is the base's, in the P4 square.

Correlation
-----------

``make correlation-tap_group correlation-torus_nme`` with
``GRADE=standard`` and ``GRADE=fast``, against this build's sign-off runs
of the same grade::

    tap_group func slow setup: 8011 endpoints, flow less sign-off mean -0.1, least -24.2, most +0.1 ps, 0 not in the flow's report
    torus_nme func slow setup: 7534 endpoints, flow less sign-off mean -0.6, least -37.6, most +1.0 ps, 0 not in the flow's report
    correlation: PASS tap_group, 8 tables
    correlation: PASS torus_nme, 8 tables

Among the 20 worst endpoints of each mode, corner and check, the flow and
the sign-off agree within 0.2 ps at the partition's register pins and
1.5 ps at the top's, at both grades. The larger differences are port
endpoints whose budgets count from a reference register, which the flow's
timer reads more pessimistically (README, open items).

Hand-off
--------

``make handoff`` wrote both revisions' views and read each back::

    readback tap_group_func_standard.sdc: clocks clk 1000 ps
    readback tap_group_func_fast.sdc: clocks clk 909 ps
    readback tap_group_shift.sdc: clocks clk 10000 ps
    readback torus_nme_func_standard.sdc: clocks clk 1000 ps, cfg_clk 2000 ps
    readback torus_nme_func_fast.sdc: clocks clk 909 ps, cfg_clk 1818 ps
    readback torus_nme_shift.sdc: clocks clk 10000 ps
    readback torus_nme.gds: top cell torus_nme, 403.812 x 163.080 um, 200 cells, 44 layers

Each functional SDC's first line names its grade, for example
``# torus_nme, mode func: speed grade fast, clk period 909 ps``. The LEF,
netlist and Liberty of each level agree on the pin count (329 and 595).

Not checked
-----------

- The RAM's view is typical only, so every figure through a RAM, the RAM
  power and the IR drop that follows from it are estimates.
- The drop of both levels added at the partitions' own supply pins was not
  computed; each level's share is judged on its own.
