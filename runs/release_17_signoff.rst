Release 1.7 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit
6da6e14 with an empty build folder and 8 threads, in 187 minutes,
and exited 0. It rebuilt both levels of both revisions of both
outlines from RTL to GDS at the fast grade, ran the sign-off command with
the release bars on the twelve configurations, each partition before its
tops and the two grades of each side by side, and then the project's
checks on both outlines and both revisions at both grades.
``signoff/pending`` was empty. The final DEFs of every level equal those
of the dev build that the run records "RAM grid from the pin edge" and
this one read.

The first attempt
-----------------

A first run in a clean clone of f6b9c84 passed the partition at both
grades and then failed the base top's ``electrical`` check at both::

    FAIL  electrical   11 of 13 items passed, 124 s
            fail slew/func/SS: 1 pins over; worst u_group3/scan_en 0.2763 ns (at most 0.2708)
            fail slew/shift/SS: 1 pins over; worst u_group3/scan_en 0.2763 ns (at most 0.2708)

The partition's view limits ``scan_en`` to 270.8 ps (266.3 ps in release
1.6), and the new top drove ``u_group3``'s pin from a BUFx2 that also
feeds two BUFx12f, 40 fF in all, at 273 ps from the driver. Both modes
hold ``scan_en`` by case analysis, so the flow's timer gave the net no
edge (36.7 ps at the pin) and its design-rule repair passed it by, while
sign-off checks the slew all the same. With the case analysis lifted the
flow's timer reads 276.1 ps, as sign-off does. The top's post-route stage
now repairs design rules once more with the case analysis on
``scan_en`` and ``test_mode`` lifted, which resized that one buffer
(commit 6da6e14). The ``electrical`` and ``slack`` checks then passed on
both outlines at both grades on the dev build, and the run was started
again from the new commit.

Rebuilding the rounding revision for that fix gave a different patch on
the same base: 82 cells instead of 81, with a second place where tap 1's
mean carry is made again. The patch script's result followed the order
of its Python sets, which Python salts anew in every run. With salts 0 and
1 it took 81 cells, as the first release run had, and with salts 2 and 3
it refused the base with the same message as on one base in release 1.5
(run record "IR drop at full rate")::

    rounding_netlist: FAIL tap 1 mean carry _13047_ also reaches register g_tap[2].u_pipe.mean_stage[4][0] through gates that make it again outside its net, and no set of their pins can take the new carry, so this base cannot take the patch; ...

Release 1.5's refusal may therefore have been the salt rather than that
base. The Makefile now fixes the salt for every script of the build
(``PYTHONHASHSEED=0``). The spare anchors on the partition's global
placement came out the same under salts 0 and 5. The script itself still
depends on set order, which is open.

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
    SIGNOFF PASS torus_nme_2x2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_2x2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_2x2_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_2x2_eco_fast: 31 passed; not applicable: antenna, rebuilt, faults

The derivative's DRC, which failed rule M4.S.2 in release 1.6, passed on
its default draw::

    PASS  drc          3 of 3 items passed, 1569 s
            note: the deck ran on 136 of the die's 676 windows; --seed draws others

The ``record`` check passed in every run against release 1.6's rows of
``runs/signoff.csv``, within its tolerance. The rows were then recorded
again from this build, each configuration with ``--only
size,placement,routing,slack,power,bench --record`` in a folder of its
own, the tops after their partitions' passing runs, and merged into
``runs/signoff.csv``.

The project's checks passed on all four layouts, 12 of 12 each. On the
base outline's base revision::

    PASS scan_tap_group   4 chains of 921 to 924 flops (3693 in all), shifted at 100 MHz
    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS utilization      tap_group 53.6% start, 61.4% now; torus_nme 51.6% start, 52.9% now
    PASS slvt             4.4% at most (limit 32%)
    PASS channels         10.01 um widest (limit 12 um)
    PASS flat_timing_standard setup WNS 115.8 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_standard insertion 450.1 ps at most, skew 48.0 ps at most
    PASS clock_slew_standard func slow 67.0 ps (20270 pins), ...
    PASS flat_timing_fast setup WNS 32.2 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)

The derivative reads +111.2 / +32.2 ps of flat setup, +5.2 ps of hold,
409.2 ps of insertion, 42.3 ps of skew and 64.6 ps of clock slew. On both
outlines the rounding revision changed only the free masks (V1 to V3 and
M2 to M4) at both levels, and its top's GDS equals the base's outside the
partitions (196 and 192 cells). The partition's hold minima leave this
much room over minimum plus the flat check's margin:

=================== ============ ==============
inputs              torus_nme    torus_nme_2x2
=================== ============ ==============
pixels (tap)        14.8 ps      15.9 ps
map requests        18.7 ps      6.5 ps
configuration       18.7 ps      4.4 ps
reset               47.7 ps      51.9 ps
=================== ============ ==============

The derivative's configuration inputs kept 4.1 ps in release 1.6.

Figures
-------

=============================== ============ ============ ============ ============
figure                          torus_nme    torus_nme    torus_nme    torus_nme
                                1.0 GHz      1.1 GHz      _2x2 1.0 GHz _2x2 1.1 GHz
=============================== ============ ============ ============ ============
setup slack, ps                 +113.7       +54.8        +111.8       +56.8
hold slack, ps                  +5.2         +5.2         +5.1         +5.1
cell area, um2                  2,442.1      2,442.1      2,523.9      2,523.9
power at full rate, mW          193.88       213.03       194.20       213.38
IR drop at full rate            2.17%        2.38%        1.54%        1.69%
placed cells                    16,434       16,434       17,283       17,283
die area, um2                   65,853.7     65,853.7     65,736.8     65,736.8
routed wire, um                 312,772      312,772      343,994      343,994
=============================== ============ ============ ============ ============

The tops' power includes their four partitions, each at its own run's
power on the same GDS. The partition has +123.2 / +32.2 ps of setup,
+5.5 ps of hold, 44.91 / 49.35 mW and 0.27 / 0.30% of drop, and its
rounding revision +122.7 / +31.7 ps, +5.6 ps, 44.94 / 49.38 mW and 0.27 /
0.30%. The rounding tops read 194.01 / 213.17 mW (2.17 / 2.39%) and
194.33 / 213.53 mW (1.54 / 1.69%). The rounding revision took 81 of the
partition's 608 spares, left 38 replaced cells in place and routed 240
nets again on M2 to M4.

Hand-off, correlation and pictures
----------------------------------

``make handoff`` wrote both outlines' views of both revisions and read
each back (exit 0). The derivative's top::

    readback torus_nme.lef: 256.284 x 256.500 um, 595 signal pins
    readback torus_nme.v: 17289 instances, 595 ports
    readback torus_nme_SS.lib: 595 pins, 2354 timing arcs
    readback torus_nme.gds: top cell torus_nme, 256.284 x 256.500 um, 193 cells, 44 layers

``make correlation-tap_group correlation-torus_nme
derivative-correlation-torus_nme`` ran with ``GRADE=standard`` and
``GRADE=fast`` against this build's sign-off runs, and each gave
``correlation: PASS``, 8 tables. At 1.0 GHz the flow reads the
partition's endpoints 0.1 ps below sign-off on average and the top's 0.4
ps; the largest gaps (up to 37.7 ps at the top) are port endpoints whose
budgets count from a reference register, as before. ``make pictures``
drew the figures in runs/ anew from this build.

Not checked
-----------

- The RAM's view is typical only, so every figure through a RAM, the RAM
  power and the IR drop that follows from it are estimates.
- The sign-off's DRC samples windows. The extra draws are in the run
  record "RAM grid from the pin edge".
- Dynamic drop, the current step when a scan starts and glitch power are
  not checked.
