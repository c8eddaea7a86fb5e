Release 1.6 sign-off
====================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit
ad6958e with an empty build folder and 8 threads, in 167 minutes, and exited 2 because
the derivative's four sign-off runs failed. It
rebuilt both levels of both revisions of the base outline from RTL to GDS
at the fast grade, then the square derivative's top in ``build/2x2`` with
the same partitions and synthesis linked in, ran the sign-off command with
the release bars on the twelve configurations, each partition before its
tops and the two grades of each side by side, and then the project's
checks on both outlines and both revisions at both grades. The
derivative's figures for the ``record`` check were recorded at 34812f7 on
a build whose final DEFs are byte for byte this one's. ``make handoff``
(both outlines, both revisions), ``make derivative-correlation-torus_nme``
at both grades, ``make layout-compare``, ``make drop-maps`` and ``make
pictures`` ran on this build.

The base outline did not move: the final DEFs of the partition, the top,
the rounding partition and the rounding top are byte for byte those of the
release 1.5 build (``cmp``).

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
    SIGNOFF FAIL torus_nme_2x2 (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL torus_nme_2x2_fast (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL torus_nme_2x2_eco (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL torus_nme_2x2_eco_fast (not signed off): 30 passed; failed: drc; not applicable: antenna, rebuilt, faults

The derivative's four runs fail the same item::

    FAIL  drc          3 of 4 items passed, 1375 s
          fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (51.96, 207.56) in torus_nme, (51.99, 207.56) in torus_nme, (51.96, 209.87) in torus_nme and 19 more; stock blocks have none
          note: the deck ran on 136 of the die's 676 windows; --seed draws others

The markers lie inside release 1.5's partition, at the pins of its
mirrored RAMs (run record "M4 spacing at the mirrored RAMs' pins"). This
run had an empty ``signoff/pending``. The rule is now listed there for the
derivative's configurations, so a run without the release bars gives
SIGNOFF OPEN for them, and the release bars still fail them. Every other
check of the derivative passed, the ``record`` check among them.

The project's checks passed on all four layouts (base and rounding
revision of each outline), 12 of 12 each. On the derivative's base
revision::

    PASS scan_tap_group   4 chains of 921 to 924 flops (3693 in all), shifted at 100 MHz
    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS utilization      tap_group 53.6% start, 61.4% now; torus_nme 51.7% start, 53.0% now
    PASS slvt             6.3% at most (limit 32%)
    PASS channels         10.01 um widest (limit 12 um)
    PASS flat_timing_standard setup WNS 119.7 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_standard insertion 411.4 ps at most, skew 58.9 ps at most
    PASS clock_slew_standard func slow 64.6 ps (20323 pins), ..., shift fast 44.2 ps (20323 pins); limit partition 80 ps, top 80 ps
    PASS flat_timing_fast setup WNS 31.3 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_fast  insertion 411.4 ps at most, skew 58.9 ps at most
    PASS clock_slew_fast  func slow 64.6 ps (20323 pins), ..., shift fast 44.2 ps (20323 pins); limit partition 80 ps, top 80 ps
    12 passed, 0 failed

and on its rounding revision the same twelve with the same figures, with::

    PASS: only free masks changed (free: V1 M2 V2 M3 V3 M4)    (tap_group and torus_nme, flattened)
    PASS torus_nme: 195 cells the same on their own level, tap_group free to differ

The base outline's checks give release 1.5's figures on both revisions
(flat setup +107.5 / +31.3 ps, hold +5.2 ps, insertion 455.3 ps, skew
53.4 ps, clock slew 66.4 ps). The partition's hold minima leave 13.6
(pixel), 12.2 (map), 4.1 (configuration) and 57.9 ps (reset) of room on
the derivative. The derivative's floorplan check on its stitched
placement passed (outline 0.999, channels 10.01 um, pins on their edges,
the south row mirrored, no cell in a keep-out, 20 chains).

Figures
-------

=============================== ============ ============ ============ ============
figure                          torus_nme    torus_nme    torus_nme    torus_nme
                                1.0 GHz      1.1 GHz      _2x2 1.0 GHz _2x2 1.1 GHz
=============================== ============ ============ ============ ============
setup slack, ps                 +105.9       +50.9        +119.7       +64.7
hold slack, ps                  +5.2         +5.2         +5.2         +5.2
cell area, um2                  2,475.6      2,475.6      2,512.3      2,512.3
power at full rate, mW          193.99       213.16       194.10       213.27
IR drop at full rate            2.17%        2.38%        1.54%        1.69%
placed cells                    16,910       16,910       17,171       17,171
die area, um2                   65,853.7     65,853.7     65,736.8     65,736.8
die width over height           2.476        2.476        0.999        0.999
routed wire, um                 309,013      309,013      342,378      342,378
=============================== ============ ============ ============ ============

The tops' power includes their four partitions, each at its own run's
power on the same GDS. The rounding revision of the derivative has the
same area and slack, 194.22 / 213.41 mW and 1.54 / 1.69% of drop. The
partition's figures are release 1.5's, unchanged: +122.4 / +31.4 ps of
setup, +5.5 ps of hold, 44.91 / 49.35 mW and 0.27 / 0.30% of drop.

The derivative's worst drop is 11.84 mV on VDD at ``u_group2``'s supply
pins at 1.1 GHz, and 11.82 mV on VSS at ``u_group0``'s (``make
drop-maps``). The base's is 16.69 mV on VSS at ``u_group2``.

Pictures
--------

Both tops of the release build at 0.5 um a pixel, each unit in its own
colour and the spare cells in blue (``make pictures``): the base row,
then the square derivative.

.. image:: layout_small.png

.. image:: layout_small_torus_nme_2x2.png

Correlation
-----------

``make derivative-correlation-torus_nme`` with ``GRADE=standard`` and
``GRADE=fast``, against this build's sign-off runs of the same grade::

    torus_nme func slow setup: 7536 endpoints, flow less sign-off mean -0.3, least -31.8, most +2.5 ps, 0 not in the flow's report
    correlation: PASS torus_nme, 8 tables

Among the 20 worst endpoints of each mode, corner and check, the flow and
the sign-off agree within 0.5 ps at the top's register pins at both
grades. The larger differences, up to 27.3 ps, are port endpoints whose
budgets count from a reference register, as in the base.

Hand-off
--------

``make handoff`` wrote both outlines' views of both revisions and read
each back. The derivative's top::

    readback torus_nme.lef: 256.284 x 256.500 um, 595 signal pins
    readback torus_nme.v: 17177 instances, 595 ports
    readback torus_nme_SS.lib: 595 pins, 2354 timing arcs
    readback torus_nme_func_standard.sdc: clocks clk 1000 ps, cfg_clk 2000 ps
    readback torus_nme_func_fast.sdc: clocks clk 909 ps, cfg_clk 1818 ps
    readback torus_nme_shift.sdc: clocks clk 10000 ps
    readback torus_nme.gds: top cell torus_nme, 256.284 x 256.500 um, 196 cells, 44 layers

Not checked
-----------

- The RAM's view is typical only, so every figure through a RAM, the RAM
  power and the IR drop that follows from it are estimates.
- The sign-off's DRC samples windows. Only the derivative's sample took
  the M4.S.2 places, and the partition's own and the base top's runs
  passed on theirs.
- Dynamic drop, the current step when a scan starts and glitch power are
  not checked.
