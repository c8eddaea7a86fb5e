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

RESULTS

What is left
------------

- The status revision's four configurations, on the mended status
  change, and ``torus_nme_2x2_fast``, with the release bars.
- A release run of one commit from a clean clone, with at most five
  runs at once (the recipe's pool; each run needs about 4.5 GB).
- The hand-off, correlation and pictures were made on this build
  (``make handoff``, ``make correlation-tap_group`` at both grades, ``make
  pictures``), and are to be made again on the release build.
