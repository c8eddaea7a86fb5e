Release 1.8 sign-off
====================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_RECORD=1`` started at 04:14
in a clean clone of commit 88d3173 with an empty build folder. It built
every layout from RTL to GDS in one make in about 15 minutes (both
partition revisions, both tops of both revisions, the status revision
with either partition and the square derivative with either), then:

1. The four partition configurations with the release bars, side by side
   with three cores each, 04:30 to 05:01.
2. The twelve tops' figures, recorded in runs of their own (``--only
   size,placement,routing,slack,power,bench,exceptions --record``, each in
   ``build/signoff_record``), five at a time, 05:01 to 05:53. Every one
   ended SIGNOFF PARTIAL with 7 checks passed; these are the rows now in
   ``runs/signoff.csv``.
3. The twelve top configurations with the release bars, five at a time
   with three cores each, from 05:53; the last two (torus_nme_2x2_eco and torus_nme_2x2_eco_fast, from 08:35, ended at 09:50).
4. The project's checks on every layout at both grades.

``signoff/pending`` was empty. No other whole sign-off run shared the
machine. Beside the pool ran: one DRC draw of the status top on the
development build (``--seed 38``, during step 1) and two on this build
(``--seed 39`` and ``--seed 40``, during the last two runs of step 3),
``make handoff``, ``make correlation-tap_group`` during step 2, the
tops' correlations during step 3, ``make pictures``, and the project's
checks themselves (``make checks eco-checks derivative-checks
status-checks check-status-patch-case derivative-eco-checks``, two at a
time, from 07:29), so that their results were in before the recipe's own
pass of the same targets in step 4. The recipe's own pass of step 4 was still running when this record was written; its exit status is not claimed.

The final DEFs of the base top, the derivative, the status top and the
rounding status top are byte for byte those of the development build of
commit 6f51548, which the run record "Reset and clear mends" read, and
``make pictures`` on this build drew every picture in runs/ byte for
byte as that build had. The earlier attempts are in the run record
"Release 1.8 sign-off, first run".

Recorded figures
----------------

The partitions' rows of ``runs/signoff.csv`` are release 1.7's, and all
four partition runs passed ``record`` against them (19 of 19 items): the
partition's layout did not change. The twelve tops' rows were recorded
again from this build before their release runs, and each top run passed
``record`` against them (20 of 20 or 21 of 21 items). Against the rows
recorded in the first run, from commit 10f0168, only the status tops'
routed wire moved, from 307,314 to 307,317 um, with the join net moved
below M5 (commit 6f51548). The rows that changed against release 1.7,
base top at 1.0 GHz:

================== ============== ==============
figure             release 1.7    release 1.8
================== ============== ==============
synthesized cells  10,366         10,347
cell area, um2     2,442.1        2,468.2
setup slack, ps    +113.7         +105.4
hold slack, ps     +5.2           +5.3
power, mW          193.88         194.01
routed wire, um    312,772        306,842
excepted endpoints 1,278          1,280
================== ============== ==============

Verdicts
--------

With the release bars, from ``build/signoff_logs``::

    SIGNOFF PASS tap_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tap_group_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tap_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tap_group_eco_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS torus_nme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_eco_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_status: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_status_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_eco_status: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_eco_status_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_2x2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_2x2_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_2x2_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_2x2_eco_fast: 31 passed; not applicable: antenna, rebuilt, faults

The DRC draws took 140 of the base top's and the status top's 697
windows and 136 of the derivative's 676, with no judged marker. The
status run's ``frozen`` check passed 16 of 16 items on the mended change,
and its ``equiv``, ``lvs`` and ``gatesim`` 6, 7 and 24 items.

DRC over the status change
--------------------------

The status change's altered shapes lie in 39 of the status top's
windows. ``scripts/drc_windows.py`` (``make status-drc-windows``) read
which of them the draws took::

    torus_nme_status: drc pass, 140 windows (140 not taken before), markers 0
      over the changed shapes: 12 of 39 windows
    torus_nme_status_fast: drc pass, 140 windows (0 not taken before), markers 0
      over the changed shapes: 12 of 39 windows
    torus_nme_eco_status: drc pass, 140 windows (0 not taken before), markers 0
      over the changed shapes: 12 of 39 windows
    torus_nme_eco_status_fast: drc pass, 140 windows (0 not taken before), markers 0
      over the changed shapes: 12 of 39 windows
    --seed 38 (development build): drc pass, 140 windows (61 not taken before), markers 0
      over the changed shapes: 17 of 39 windows
    --seed 39: drc pass, 140 windows (42 not taken before), markers 0
      over the changed shapes: 13 of 39 windows
    --seed 40: drc pass, 140 windows (42 not taken before), markers 0
      over the changed shapes: 15 of 39 windows
    drc_windows: 7 runs took 285 of the die's 697 windows (41 x 17 of 9.849 x 9.593 um)
    drc_windows: windows over the changed shapes: 24 of 39 taken;
      never taken: (20,3) (21,2) (22,1) (24,1) (25,1) (26,1) (28,1) (29,1) (31,1) (32,1) (33,1) (35,1) (37,2) (37,4) (37,5)

The four status configurations' release runs took the same windows.
Every draw passed with no judged marker.

The project's checks
--------------------

Every check passed on every layout at both grades. Base outline, base
revision::

    PASS scan_tap_group   4 chains of 921 to 924 flops (3693 in all), shifted at 100 MHz
    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS utilization      tap_group 53.6% start, 61.4% now; torus_nme 51.6% start, 52.9% now
    PASS slvt             4.5% at most (limit 32%)
    PASS channels         10.01 um widest (limit 12 um)
    PASS flat_timing_standard setup WNS 105.3 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_standard insertion 466.3 ps at most, skew 48.3 ps at most
    PASS clock_slew_standard func slow 66.5 ps (20292 pins), ...
    PASS flat_timing_fast setup WNS 32.2 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps (extracted parasitics, propagated clocks)

The other layouts, in the same terms:

============================ ============== ============== =============== ============== ===============
check                        rounding top   status top     rounding status derivative     rounding deriv.
============================ ============== ============== =============== ============== ===============
flat setup 1.0 / 1.1 GHz, ps +105.3 / +31.7 +103.3 / +32.2 +103.3 / +31.7  +107.7 / +32.2 +107.7 / +31.7
flat hold, ps                +5.3           +5.4           +5.4            +5.2           +5.2
insertion, skew, ps          466.3, 48.3    466.5, 48.5    466.5, 48.5     415.8, 44.2    415.8, 44.2
clock slew (slow), ps        66.5           66.5           66.5            64.6           64.6
SLVT, utilization at start   4.5%, 51.6%    4.5%, 51.6%    4.5%, 51.6%     4.4%, 51.7%    4.4%, 51.7%
scan chains, reset_x runs    20, 6          20, 6          20, 6           20, 6          20, 6
============================ ============== ============== =============== ============== ===============

The mask comparisons (``make eco-masks``, ``make status-masks``) found
only V1 to V3 and M2 to M4 changed: the rounding revision against the
base at both levels of both outlines, and the status tops against their
base tops. ``scripts/checks/gds_frozen.py`` found the status tops' 196
other cells the same. The status change's cases passed: the splice case,
and the patch script's four (reach, missing register, used spare, and the
join net given an M5 wire, passed over for ``_04204_``).

Figures
-------

============================ ================== ================== ================== ==================
figure, 1.0 / 1.1 GHz        tap_group          torus_nme          torus_nme_2x2      status top
============================ ================== ================== ================== ==================
setup slack, ps              +123.2 / +32.2     +105.4 / +50.4     +107.3 / +47.4     +103.4 / +48.4
hold slack, ps               +5.5               +5.3               +5.2               +5.4
power at full rate, mW       44.91 / 49.35      194.01 / 213.17    194.18 / 213.36    194.01 / 213.18
IR drop at full rate         0.27 / 0.30%       2.17 / 2.38%       1.54 / 1.69%       2.17 / 2.38%
cell area, um2               3,377.9            2,468.2            2,536.1            2,468.2
routed wire, um              109,761            306,842            334,428            307,317
============================ ================== ================== ================== ==================

The rounding revision reads +122.7 / +31.7 ps, +5.6 ps, 44.94 / 49.38 mW
at the partition; 194.14 / 213.32 mW and 2.17 / 2.39% on the base top,
194.31 / 213.50 mW and 1.54 / 1.69% on the derivative, and 194.14 / 213.32 mW and 2.17 / 2.39% on the status top,
with the same slack as the base revision's tops but +5.2 ps of hold on
the base top.

Hand-off, correlation and pictures
----------------------------------

``make handoff`` wrote both outlines' views of every revision (base,
rounding, status and rounding status) and read each back (exit 0). The
base top::

    readback torus_nme.lef: 403.812 x 163.080 um, 595 signal pins
    readback torus_nme.v: 16967 instances, 595 ports
    readback torus_nme_SS.lib: 595 pins, 2354 timing arcs
    readback torus_nme.gds: top cell torus_nme, 403.812 x 163.080 um, 197 cells, 44 layers

``make correlation-tap_group correlation-torus_nme
status-correlation-torus_nme derivative-correlation-torus_nme`` ran with
``GRADE=standard`` and ``GRADE=fast`` against this build's sign-off runs,
and each gave ``correlation: PASS``, 8 tables. In the slow functional
setup table at 1.0 GHz the flow reads the partition's endpoints 0.1 ps
below sign-off on average, the base and status tops' 0.6 ps and the
derivative's 0.2 ps; the largest gap at a top is 39.5 ps (37.7 ps in
release 1.7). Which endpoints carry the largest gaps was not read again
for this run. ``make pictures`` drew the figures in runs/ anew, byte for
byte as before.

Not checked
-----------

- The RAM's view is typical only, so every figure through a RAM, the RAM
  power and the IR drop that follows from it are estimates.
- The sign-off's DRC samples windows. The top configurations took their
  release draws, and the status top three more; 15 of the 39
  windows over the status change were never taken. The extra draws of
  release 1.7's partition stand, since its layout is unchanged.
- Dynamic drop, the current step when a scan starts and glitch power are
  not checked.
