Release 1.8 sign-off, first run
===============================

The release run of the reset and clear mends did not complete. It found
one fault in the status change, which is mended (commit 6f51548), and
ran out of memory once when more runs were started beside it. This record
gives what ran, what passed and what is left for the next run.

The runs
--------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_RECORD=1`` started at 23:54
in a clean clone of commit 10f0168 with an empty build folder. It built
every layout in one make in about 15 minutes, and the final DEFs of the
base top, the derivative and the status top are byte for byte those of
the development build that the run record "Reset and clear mends" read.
Then:

1. The four partition runs, side by side with three cores each, took 37
   minutes and gave SIGNOFF PASS with the release bars, ``record``
   included against release 1.7's rows, since the partition's layout is
   release 1.7's::

       SIGNOFF PASS tap_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       SIGNOFF PASS tap_group_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       SIGNOFF PASS tap_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
       SIGNOFF PASS tap_group_eco_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

2. The twelve tops' figures were recorded from the same build, in runs of
   their own (``--only size,placement,routing,slack,power,bench,exceptions
   --record``), 50 minutes five at a time. Every one ended SIGNOFF PARTIAL
   with 7 checks passed. These are the rows now in ``runs/signoff.csv``.

3. The tops' release runs started at 01:36, five at a time. The first
   status run failed ``frozen`` (below). We stopped it, which also
   stopped the pool from starting the rest, and started the four
   derivative runs by hand from the same build with the same arguments.
   With nine runs at once the machine ran out of memory (each run holds
   about 4.5 GB) and killed ``torus_nme_fast``'s run and the extraction
   of ``torus_nme_2x2_fast``'s routing check, which then ended ERROR::

       Out of memory: Killed process 19156 (python3) total-vm:8434416kB, anon-rss:4646680kB
       ERROR routing      5 of 6 items passed, 1632 s

   ``torus_nme_fast`` was started again. The project's own checks ran at
   the end of the recipe.

A first attempt, in a clean clone of cb3f25a, had passed ``--release
--record`` to every run, and the sign-off refused each at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That is why the recipe records the tops' figures first, in their own runs,
when ``SIGNOFF_RECORD=1`` is given.

The status change's frozen failure
----------------------------------

::

    FAIL  frozen       14 of 16 items passed, 184 s
            fail layer/M5: 1 changes: _04228_ (VIA45 gone from 165.036 26.988)
            fail layer/V4: 1 changes: _04228_ (VIA45 gone from 165.036 26.988)

The cause and the mend are in the run record "Reset and clear mends"
(section "The status change's join net"). Every other check of that run
that had finished passed, ``lvs``, ``equiv`` and ``gatesim`` among them.

Results
-------

With the release bars, from the logs of the release build::

    SIGNOFF PASS torus_nme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_eco_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_2x2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_2x2_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_2x2_eco_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS torus_nme_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``torus_nme_fast`` is its second run, started after the first was killed.

Each passed ``record`` against the rows recorded in step 2 (20 of 20 and
21 of 21 items). The DRC draws took 140 of the base top's 697 windows and
136 of the derivative's 676, with no judged marker. ``torus_nme_2x2_fast``
and the four status configurations have no verdict from this run.

============================ ================== ================== ==================
figure, 1.0 / 1.1 GHz        tap_group          torus_nme          torus_nme_2x2
============================ ================== ================== ==================
setup slack, ps              +123.2 / +32.2     +105.4 / +50.4     +107.3 / +47.4
hold slack, ps               +5.5               +5.3               +5.2
power at full rate, mW       44.91 / 49.35      194.01 / 213.17    194.18 / 213.36
IR drop at full rate         0.27 / 0.30%       2.17 / 2.39%       1.54 / 1.69%
cell area, um2               3,377.9            2,468.2            2,536.1
routed wire, um              109,761            306,842            334,428
============================ ================== ================== ==================

The tops' 1.1 GHz drop is the rounding revision's run (``torus_nme_eco_fast``
and ``torus_nme_2x2_eco_fast``); the base revision's fast-grade figures of
slack and power are those recorded in step 2. The project's checks on the
base outline's layouts, at the end of the recipe::

    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS utilization      tap_group 53.6% start, 61.4% now; torus_nme 51.6% start, 52.9% now
    PASS slvt             4.5% at most (limit 32%)
    PASS channels         10.01 um widest (limit 12 um)
    PASS flat_timing_standard setup WNS 105.3 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    PASS clock_tree_standard insertion 466.3 ps at most, skew 48.3 ps at most
    PASS clock_slew_standard func slow 66.5 ps (20292 pins), ...
    PASS flat_timing_fast setup WNS 32.2 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps (extracted parasitics, propagated clocks)

The flat insertion rose from 450.1 ps (release 1.7) to 466.3 ps, under
the 600 ps limit, on the new placement. The checks of the other layouts
were still running when this record was written, and are not claimed.

What is left
------------

- The status revision's four configurations, on the mended status
  change, and ``torus_nme_2x2_fast``, with the release bars.
- A release run of one commit from a clean clone, with at most five
  runs at once (the recipe's pool; each run needs about 4.5 GB).
- The hand-off, correlation and pictures were made on this build
  (``make handoff``, ``make correlation-tap_group`` at both grades, ``make
  pictures``), and are to be made again on the release build.
