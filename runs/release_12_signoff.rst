Release 1.2 sign-off
====================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
b1be8e7 with an empty build folder and 8 threads, in 79 minutes. It
rebuilt both levels of both revisions from RTL to GDS, ran the sign-off
command on the four configurations, each partition before its top, and
then the project's checks on both revisions. ``signoff run --release``
then ran on each configuration of the same build, with its own output
folder.

The project's flat timing check stopped in that run on both revisions,
and with it the clock tree and clock slew checks that read its sessions::

    Error: flat_timing.tcl, 202 domain error: argument not in valid range
    6 passed, 3 failed

The spare flops' clock pins, tied low, have no clock arrival, and the
check took one of them as a partition's reference register. Commit
ccb4bab leaves pins that no clock reaches out of the sinks and the
references. ``make checks`` and ``make eco-checks`` then ran again on the
same build at that commit. The commit changes no file that the layouts or
the sign-off runs read.

Verdicts
--------

From the recorded run::

    SIGNOFF PASS tap_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS torus_nme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tap_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS torus_nme_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

and from the release bars::

    SIGNOFF PASS tap_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS torus_nme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tap_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS torus_nme_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks at commit ccb4bab, on the base revision::

    PASS scan_tap_group   4 chains of 921 to 924 flops (3693 in all), shifted at 100 MHz
    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS flat_timing      setup WNS 65.3 ps TNS 0.0 ps, hold WNS 5.5 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS utilization      tap_group 53.7% start, 61.1% now; torus_nme 51.6% start, 53.0% now
    PASS slvt             8.8% at most (limit 32%)
    PASS channels         10.03 um widest (limit 12 um)
    PASS clock_tree       insertion 446.6 ps at most, skew 71.2 ps at most
    PASS clock_slew       func slow 66.5 ps (20324 pins), ..., shift fast 35.3 ps (20324 pins); limit partition 80 ps, top 80 ps
    9 passed, 0 failed

and on the rounding revision::

    masks changed: M2 M3 M4 V1 V2 V3                      (tap_group, flattened)
    masks changed: M2 M3 M4 V1 V2 V3                      (torus_nme, flattened)
    PASS: only free masks changed (free: V1 M2 V2 M3 V3 M4)
    gds_frozen: PASS torus_nme: 179 cells the same on their own level, tap_group free to differ
    PASS flat_timing      setup WNS 39.1 ps TNS 0.0 ps, hold WNS 5.5 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree       insertion 446.7 ps at most, skew 71.3 ps at most
    9 passed, 0 failed

The rounding partition's frozen check, from its report::

    pass base_layers 0 changes
    pass clock_tree 0 changes
    pass layer/M5 0 changes (and M6, V4, V5)
    cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 263

Figures
-------

=============================== ============ ============ ============ ============ ============ ============
figure                          tap_group    tap_group    torus_nme    torus_nme    tap_group    torus_nme
                                1.1          1.2          1.1          1.2          _eco 1.2     _eco 1.2
=============================== ============ ============ ============ ============ ============ ============
setup slack, ps                 +40.5        +89.9        +79.1        +80.1        +39.1        +80.1
hold slack, ps                  +5.0         +5.2         +5.5         +4.2         +5.5         +4.1
cell area, um2                  3,236.6      3,338.6      2,304.7      2,464.2      3,338.6      2,464.2
power, mW                       36.76        36.82        174.45       174.84       36.82        174.86
IR drop                         0.37%        0.37%        2.28%        2.29%        0.37%        2.29%
placed cells                    20,455       21,478       15,533       16,731       21,478       16,731
spare cells and ties            0            822          0            1,470        822          1,470
routed wire, um                 109,149      110,330      300,706      306,025      110,941      306,025
DRC markers in stock rules      11,793       12,839       61,098       62,672       12,845       62,672
=============================== ============ ============ ============ ============ ============ ============

The 1.1 columns are those of the run record "Release 1.1 sign-off" (commit
ef9d082). The power of the top includes the four partitions. The
partition's power rose by 0.07 mW against release 1.1: leakage by 0.01 mW
(0.553 to 0.565 mW, the spares among it) and the clock network by 0.04 mW
(0.867 to 0.910 mW) on a different tree.

The rounding revision took 72 of the partition's 608 spares, added,
moved, removed and resized no cell, and routed 263 nets again, 53 of them
by branches that keep their old wiring.

Mutants
-------

The recorded runs caught 30 of 30 mutants (20 of 20 in control logic) in
both partitions, with the partition testbench as an extra bench, and 29
of 30 at both tops (the map RAM read enable survives, tb/README.rst). The
release bars leave extra benches out: there the partitions caught 29 of
30 and 16 of 20, the five map-port survivors of release 1.1, which still
pass the bars of 85% and 70%.

Not checked
-----------

- The RAM's view is typical only, so every figure through a RAM, the RAM
  power and the IR drop that follows from it are estimates.
- ``make correlation-LEVEL`` and ``make handoff`` did not run on this
  build.
