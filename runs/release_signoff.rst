Release sign-off
================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
ed16dc8, with an empty build folder and 8 threads. It rebuilt both levels
of the base revision and then the rounding revision from RTL to GDS, ran
the sign-off command on the four configurations, each partition before
its top, and then the project's checks on both revisions. It took 60
minutes. The recorded figures are in runs/signoff.csv (commit 45476cc).

Every configuration passed, and so did the project's checks of both
revisions::

    SIGNOFF PASS tap_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS torus_nme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tap_group_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS torus_nme_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    gds_frozen: PASS torus_nme: 175 cells the same on their own level, tap_group free to differ
    9 passed, 0 failed      (base revision)
    9 passed, 0 failed      (rounding revision)

The target itself still ended with ``Error 1``: in a clean clone the build
folder did not exist when ``tee`` first wrote the run's log, so the
partition's lines went only to the console and the loop counted a failure.
Commit 45476cc makes the folder first. The lock check was not applicable
because the clone stood outside the project's usual place. The release
runs below were made from a checkout where it applies.

After the fix, ``make signoff SIGNOFF_ARGS=--record`` ran again in a clean
clone of commit 33fa1f8, in the project's usual place and with an empty
build folder. It ended with exit 0 after 49 minutes. The four verdicts
were SIGNOFF PASS again, now with the lock check passing (28, 29, 29 and
30 items passed), both revisions' checks gave 9 passed and 0 failed, and
the recorded figures came out unchanged, so runs/signoff.csv did not
change.

Excerpts
--------

The rounding partition (``tap_group_eco``)::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        2 of 2 items passed
    figures: cells_added=70 cells_removed=36 cells_resized=21 cells_moved=0 cells_added_or_moved=70

The rounding top (``torus_nme_eco``)::

    PASS  frozen       4 of 4 items passed        ports, netlist, clock_tree, logic: 0 changes
    PASS  levels       1 of 1 items passed        tap_group_eco passed on this GDS and RTL
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed        cells added, removed and resized: 0

The project's checks, base revision (rounding revision in brackets where
it differs)::

    PASS scan_torus_nme   20 chains of 761 to 924 flops (17825 in all), shifted at 100 MHz
    PASS reset_x          6 runs, 0 with unknown or wrong handshake outputs
    PASS flat_timing      setup WNS 36.7 ps (27.6 ps) TNS 0.0 ps, hold WNS 8.1 ps TNS 0.0 ps
    PASS slvt             10.5% at most (limit 32%)
    PASS clock_tree       insertion 490.2 ps at most, skew 50.3 ps at most
    PASS clock_slew       func slow 67.0 ps (20414 pins) ... limit partition 80 ps, top 80 ps

Before and after
----------------

Against the base revision of the same run, and against the last whole
run before this one (run record "Sign-off of both levels", commit d336b64).

.. list-table::
   :header-rows: 1

   * - figure
     - d336b64, base
     - this run, base
     - this run, rounding
   * - setup slack, partition / top
     - +52.5 / +6.8 ps
     - +54.2 / +60.0 ps
     - +35.2 / +60.0 ps
   * - hold slack, partition / top
     - +7.6 / +16.3 ps
     - +7.9 / +8.7 ps
     - +7.8 / +8.7 ps
   * - flat timing setup / hold
     - +12.4 / +3.4 ps
     - +36.7 / +8.1 ps
     - +27.6 / +8.1 ps
   * - clock insertion / skew, flat
     - 460 / 70 ps
     - 490.2 / 50.3 ps
     - 490.2 / 50.3 ps
   * - clock-path slew, worst tree pin
     - not limited
     - 67.0 ps (limit 80)
     - 67.0 ps
   * - IR drop, partition / top
     - 0.44 / 2.22%
     - 0.37 / 2.23%
     - 0.37 / 2.23%
   * - SLVT share, at most
     - 5.9%
     - 10.5%
     - 10.5%
   * - placed cells, partition / top
     - 22,710 / 24,153
     - 22,432 / 23,658
     - 22,466 / 23,658
   * - hold buffers, partition / top
     - 2,634 / 6,342
     - 2,278 / 3,998
     - 2,278 / 3,998
   * - power, partition / top
     - 
     - 36.9 / 176.5 mW
     - 36.9 / 176.5 mW

The rounding revision costs the partition 19 ps of setup slack: the new
carry gates sit on the variance loop, and the threshold swap restores 25
ps of the layout's own margin. Everything else of the rounding revision
is the base's.

Hold buffers by cause
---------------------

``make CHECK_STAGE=final hold-causes`` on this run's layouts. The counts
differ from those of the run record "Hold repair by cause", which was
measured before the clock-path slew limit and the top's placement regions
were merged in.

========= ============= ======= =========== ====== ===========
level     class         buffers endpoints   needed margin only
========= ============= ======= =========== ====== ===========
tap_group scan shift        318         293     25         268
tap_group port input        807         292    284           8
tap_group RAM pin         1,090         541    169         372
tap_group register pair      16         198      0         198
tap_group other              47           0      0           0
torus_nme scan shift        566         239     47         192
torus_nme port input      2,131         508    429          79
torus_nme port output         3           1      0           1
torus_nme RAM pin           263         158     80          78
torus_nme partition pin      15          19      0          19
torus_nme register pair   1,012         788      2         786
torus_nme other               8           0      0           0
========= ============= ======= =========== ====== ===========

"Needed" endpoints would miss hold without their buffers. The port inputs
need theirs, because the budgets give inputs a minimum delay of 0. The
top's register-pair buffers are almost all margin: the repair after global
routing reads the clock trunk later than the sign-off does, and they stay
until that repair sees extracted clocks.

Release runs
------------

The four configurations were then run with the release bars, ``signoff
run signoff/NAME.toml -j 8 --release``, one after the other, from a
checkout of commit 90666ad in the project's usual place, on the build of
the run above and against the figures that it recorded (runs/signoff.csv
as committed in 45476cc)::

    SIGNOFF PASS tap_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS torus_nme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tap_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS torus_nme_eco: 31 passed; not applicable: antenna, rebuilt, faults

In each, ``lock`` passed and ``record`` passed (17 or 18 figures within
2% of runs/signoff.csv). Nothing is open: signoff/pending is empty.
``make handoff`` then built and read back the views of both revisions
from the same build.

Not checked
-----------

- Figures that rest on the RAM's typical-only view are estimates.
- The top's frozen check reads its netlist only. The sign-off refuses a
  start that is the final layout itself, and the rounding top's DEF is the
  base top's. The GDS comparison of the project stands in for placement,
  wiring, pins and outline.
- The ``rtl`` check rests 320 of 11,702 compare points of the partition on
  20,000 random cycles; ``equiv`` and the project's equivalence proof are
  full proofs.
