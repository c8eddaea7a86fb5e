Releases
========

Each release is one commit of this repository, and every earlier release
builds from its own commit with ``make``. A release's limits are those of
its own copy of ``signoff/*.limits.toml``.

Release 1.9
-----------

Release 1.9 corrects the interface note's timing of a refused write of
``CTRL.CLEAR``. The release is commit 3e44238. The RTL, the testbench, the constraints, the flow, the
limits and the layouts are release 1.8's: against commit 88d3173, from
which release 1.8's layouts were built and signed off, only documents,
run records and one failing case of the status patch script differ. The
sign-off verdicts and figures are therefore release 1.8's (run record
"Release 1.8 sign-off"); no layout or sign-off run was made for this
release.

What changed
~~~~~~~~~~~~

- Interface note, "Configuration interface": a write of ``CTRL.CLEAR``
  that does not set ``RUN``, made while ``RUN`` = 0 and ``BUSY`` = 0, is
  answered on the ``cfg_clk`` edge after the one that executes it, as
  before. Any other write of ``CTRL.CLEAR`` is refused by the ``cfg_clk``
  side and answered like a register write, on the executing edge. The
  note had given every write of ``CTRL.CLEAR`` the later edge.

What is signed off
~~~~~~~~~~~~~~~~~~

Release 1.8's sixteen configurations, with its verdicts and figures.

What is closed
~~~~~~~~~~~~~~

- The interface note gives the answer edge of every write of
  ``CTRL.CLEAR``, as the RTL has it.

What is open
~~~~~~~~~~~~

- The bench does not check the edge on which a write of ``CTRL.CLEAR``
  is answered; the corrected sentence rests on a reading of the RTL's
  write decode and map bridge.
- Every open item of release 1.8 stands, with the README's list.

Release 1.8
-----------

Release 1.8 mends three defects of the top's RTL, in every revision that
carries the top, and carries the status revision of the top. The
partition's RTL did not change, so both partition revisions are release
1.7's. Both tops were laid out anew from the mended RTL with release
1.7's core and pins held, and the status revision is taken as a
metal-only change of the new base top. The release is commit 27ad7c7.
Its layouts were built and signed off by ``make signoff SIGNOFF_ARGS=--release SIGNOFF_RECORD=1`` in a
clean clone of commit 88d3173, which gave SIGNOFF PASS with the release
bars on all sixteen configurations; the project's checks ran on every
layout at both grades on the same build (run record "Release 1.8
sign-off"). The partitions passed ``record`` against release 1.7's rows
of ``runs/signoff.csv``; the tops' rows were recorded from the same build
before their release runs. The commits after 88d3173 change documents,
run records and one failing case of the status patch script, not the
layouts. The earlier attempts are in the run record "Release 1.8
sign-off, first run".

What changed
~~~~~~~~~~~~

- ``cand_valid`` is 0 from the second ``clk`` edge after ``rst_n`` falls,
  so no record leaves on the edge that clears the queue. The ``clk``
  reset synchronizer's first plain flop (``core_early_n``) clears the
  candidate output stage's valid bits one edge ahead of the rest. Before,
  a record could be transferred on that edge.
- The held configuration's load is decided with the run copy's next value
  and is on throughout a ``clk`` reset. Before, a ``cfg_rst_n`` reset that
  cleared ``RUN`` as the ``clk`` domain left its own reset gave the next
  pixel the reset configuration.
- A write that sets ``RUN`` while ``STATUS.CLEARING`` is 1 ends with
  SLVERR and changes nothing, so no pixel is accepted during a clear.
  Before, pixels during a clear made it skip bins while ``CLEARING`` still
  fell.
- The testbench checks ``cand_valid`` from the second edge and has three
  new tests (``reset_output``, ``cfg_reset_edge``, ``clear_run``), which
  fail on release 1.7's RTL and pass on this one (run record "Tests of
  the reset output, the configuration reset edge and RUN during a
  clear").
- Both tops keep release 1.7's core and every pin. The floorplan takes a
  held core size and a generated list of pin places (``flow/pins/``,
  ``scripts/pin_positions.py``). Without it the new synthesis would have
  made the base top one row lower and moved 399 of its 597 pins.
- The status revision of the top: ``STATUS[2]`` = ``EMPTY``, a metal-only
  change of the base top on 12 of its spares (``eco/status.patch``,
  ``eco/status_bench.patch``, ``eco/status_netlist.py``), with the base
  and with the rounding partitions, in four configurations
  (``torus_nme_status``, ``torus_nme_eco_status`` and their fast grades).
  The square derivative has no status revision. The patch script takes
  the join net only among nets wired below M5, since the join net is
  routed again in full and M5 to M9 are frozen; its failing case gives
  the chosen join net an M5 wire in a copy of the DEF and sees it passed
  over.
- The rounding patch script no longer follows the order of Python's sets,
  and the hash salt is free. Its patch under salts 0 to 3 is release
  1.7's, byte for byte (run record "Rounding patch script and the hash
  salt").
- The interface note gives the rules that it left open: the edges of
  ``BUSY`` and ``DROPS``, the sampling of ``BUSY`` and ``CLEARING`` for
  register writes, a ``CLEAR`` written in a ``clk`` reset, unlisted bits,
  map access timing, a transfer held behind a response, map accesses
  answered before a ``clk`` reset and the write-back edge that a ``clk``
  reset keeps. The specification's grade table no longer gives a power
  limit, since the sign-off sets no power goal.
- ``make signoff`` builds every layout first and then runs the sign-off
  in a pool, the partitions first. ``SIGNOFF_RECORD=1`` records the tops'
  figures from the same build before their release runs.

No ECO script or patch of an earlier release became unneeded: the
rounding patch still makes the rounding partition, and the status patch
runs on the new base top. Releases 1.7 and earlier build from their own
commits.

What is signed off
~~~~~~~~~~~~~~~~~~

============================ ========================== ================ ================
configuration                level                      1.0 GHz          1.1 GHz
============================ ========================== ================ ================
``tap_group``                partition, base            SIGNOFF PASS     SIGNOFF PASS
``torus_nme``                top, base                  SIGNOFF PASS     SIGNOFF PASS
``tap_group_eco``            partition, rounding        SIGNOFF PASS     SIGNOFF PASS
``torus_nme_eco``            top, rounding              SIGNOFF PASS     SIGNOFF PASS
``torus_nme_status``         status top, base           SIGNOFF PASS     SIGNOFF PASS
``torus_nme_eco_status``     status top, rounding       SIGNOFF PASS     SIGNOFF PASS
``torus_nme_2x2``            square top, base           SIGNOFF PASS     SIGNOFF PASS
``torus_nme_2x2_eco``        square top, rounding       SIGNOFF PASS     SIGNOFF PASS
============================ ========================== ================ ================

The fast grade's configurations are the names above with ``_fast``. Each
verdict is that of the run with the release bars and an empty pending
list.

==================================== ================ ================ ================ ================
figure, 1.0 / 1.1 GHz                tap_group        torus_nme        torus_nme_2x2    status top
==================================== ================ ================ ================ ================
setup slack, ps                      +123.2 / +32.2   +105.4 / +50.4   +107.3 / +47.4   +103.4 / +48.4
hold slack, ps                       +5.5             +5.3             +5.2             +5.4
power at full rate, mW               44.91 / 49.35    194.01 / 213.17  194.18 / 213.36  194.01 / 213.18
IR drop at full rate                 0.27 / 0.30%     2.17 / 2.38%     1.54 / 1.69%     2.17 / 2.38%
cell area, um2                       3,377.9          2,468.2          2,536.1          2,468.2
routed wire, um                      109,761          306,842          334,428          307,317
==================================== ================ ================ ================ ================

Against release 1.7 the partition's figures are the same. The base top
lost 8.3 / 4.4 ps of setup and gained 26.1 um2 of cells, and the
derivative lost 4.5 / 9.4 ps of setup and gained 12.2 um2, within every
limit, on a netlist synthesized from the mended RTL (10,347 cells against
10,366).

What is closed
~~~~~~~~~~~~~~

- The three defects of the top's RTL, each with a test that fails on
  release 1.7's RTL and passes on this one.
- All sixteen configurations: SIGNOFF PASS with the release bars, and the
  project's checks on every layout at both grades (12 of 12 on each of the six layouts).
- Both tops keep release 1.7's outline and all 595 signal pins.
- The status revision on the new base top, with either partition: 12
  spares, 34 nets routed again on M2 to M4, only V1 to V3 and M2 to M4
  changed, new path +320.9 / +229.9 ps of setup and +176.9 ps of hold.
- ``make handoff`` (every revision of both outlines), ``make
  correlation-LEVEL``, ``make derivative-correlation-torus_nme`` and
  ``make status-correlation-torus_nme`` at both grades ran on the release
  build.

What is open
~~~~~~~~~~~~

- The square derivative's status revision.
- The status change's new wiring lies in 39 DRC windows; the release
  draw and three more took 24 of them.
- The bench's case of a configuration written in a ``clk`` reset passes
  on release 1.7's RTL too; a fault probe stands for that half of the
  mend.
- An AXI master that is not reset with ``cfg_rst_n``, against the
  integration notes, could complete a transfer on the edge on which the
  ``cfg_clk`` logic takes its reset.
- Every open item of release 1.7 stands, with the README's list.

Release 1.7
-----------

Release 1.7 is a revision of the partition ``tap_group`` whose RAM grid is
laid from each RAM's pin edge, with both outlines, both revisions and both
grades built again on it and signed off. The RTL, the constraints, the
testbench and the limits are release 1.6's. The release is commit 4b824d3.
Its layouts were built and signed off by ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of commit 6da6e14, which also
ran the project's checks on both outlines, both revisions and both grades
(run record "Release 1.7 sign-off"). The sign-off's ``record`` check of
that run compared this release's figures with release 1.6's rows in
``runs/signoff.csv``, within its tolerance. The rows were then recorded
again on the release build.

What changed
~~~~~~~~~~~~

- The power grid stage lays the RAM grid's upright straps from each RAM's
  pin edge, found from the RAM's signal pins and the instance's
  orientation. A mirrored RAM gets the mirror image of an unmirrored RAM's
  straps. In releases 1.5 and 1.6 the last M5 strap of each mirrored RAM
  stood on its pin column, and the M4 enclosure of its via on a supply pin
  stood 34 nm from a signal pin's access wire, under rule M4.S.2's 40 nm:
  24 places in each partition, 96 in each top (run records "M4 spacing at
  the mirrored RAMs' pins" and "RAM grid from the pin edge").
- The final stage still narrows the M4 enclosure of the grid vias onto
  the RAM pins, which rule M4.W.3 needs; it applies to the same one via
  kind as before.
- The top's post-route stage repairs the design rules of the test nets
  with their case analysis lifted. The first release run failed the base
  top's ``electrical`` check: ``scan_en`` reached ``u_group3`` at 276 ps
  against the partition pin's 271 ps limit, on a net that both modes hold
  constant, so the flow's repair had passed it by.
- Every Python script of the build runs with a fixed hash salt. The
  rounding patch script's choice of where a carry is made again followed
  the order of its sets, and under some salts it refused this release's
  base, as it had refused one base in release 1.5.
- Two readings for run records: the grid vias' M4 against other M4 at
  every RAM of a GDS (``scripts/ram_pin_reading.py``), and the windows
  that sampled DRC runs took (``scripts/drc_windows.py``).

Which releases carry the places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions of releases 1.5 and 1.6 (the same layout) carry the 24
places, and both tops of release 1.6 and the top of release 1.5 carry 96.
The partitions of releases 1.0 to 1.4, rebuilt from their own commits
and read the same way, have none: their RAM grid had 0.12 um straps at
2.16 um, whose last pair ends 1.31 um from the pin column. The grid
script was the same at every commit. Release 1.5's denser straps, added
for the drop at full rate, brought the last strap onto the pin column.

What is signed off
~~~~~~~~~~~~~~~~~~

============================ ===================== ================ ================
configuration                level                 1.0 GHz          1.1 GHz
============================ ===================== ================ ================
``tap_group``                partition, base       SIGNOFF PASS     SIGNOFF PASS
``torus_nme``                top, base             SIGNOFF PASS     SIGNOFF PASS
``tap_group_eco``            partition, rounding   SIGNOFF PASS     SIGNOFF PASS
``torus_nme_eco``            top, rounding         SIGNOFF PASS     SIGNOFF PASS
``torus_nme_2x2``            square top, base      SIGNOFF PASS     SIGNOFF PASS
``torus_nme_2x2_eco``        square top, rounding  SIGNOFF PASS     SIGNOFF PASS
============================ ===================== ================ ================

The fast grade's configurations are the names above with ``_fast``. Each
verdict is that of the run with the release bars and an empty pending
list.

==================================== ================ ================ ================
figure, 1.0 / 1.1 GHz                tap_group        torus_nme        torus_nme_2x2
==================================== ================ ================ ================
setup slack, ps                      +123.2 / +32.2   +113.7 / +54.8   +111.8 / +56.8
hold slack, ps                       +5.5             +5.2             +5.1
power at full rate, mW               44.91 / 49.35    193.88 / 213.03  194.20 / 213.38
IR drop at full rate                 0.27 / 0.30%     2.17 / 2.38%     1.54 / 1.69%
cell area, um2                       3,377.9          2,442.1          2,523.9
placed cells                         21,770           16,434           17,283
routed wire, um                      109,761          312,772          343,994
==================================== ================ ================ ================

Against release 1.6 the partition's figures moved by less than 1 ps of
slack, 0.01 mW and 0.001 of a point of drop. The tops were laid out anew
on a netlist that synthesis gave from the partition's moved timing views
(run record "RAM grid from the pin edge"): the base top gained 7.8 / 3.9
ps of setup and lost 33.5 um2 of cells, and the derivative lost 7.9 / 7.9
ps of setup and gained 11.6 um2, within every limit.

What is closed
~~~~~~~~~~~~~~

- Rule M4.S.2 at the mirrored RAMs' pins: 0 places at every RAM of the
  partition at both revisions and of both tops, against 24 and 96. The
  queue RAMs, unmirrored, read 0 before and after.
- Both outlines at both grades and both revisions: SIGNOFF PASS with the
  release bars, and the project's checks 12 of 12 on each of the four
  layouts (flat setup +115.8 / +32.2 ps and +111.2 / +32.2 ps, hold +5.1 and +5.2 ps; the derivative's configuration inputs keep 4.4 ps of room over minimum plus margin, against 4.1 ps in release 1.6).
- The partition's DRC was drawn again: 9 draws at the base revision and 8
  at the rounding revision, 77 of its 90 windows, no judged marker. Each
  top outline was drawn four more times (5 draws in all), taking 8 (base
  row) and 15 (derivative) of the 32 windows on the partitions' west pin
  columns at the RAMs, with no judged marker.
- ``make eco-masks`` (V1 to V3 and M2 to M4 only, both outlines), ``make
  handoff`` (both outlines, both revisions), ``make correlation-LEVEL`` and
  ``make derivative-correlation-torus_nme`` at both grades ran on the
  release build.

What is open
~~~~~~~~~~~~

- The sign-off's DRC never took the partition's 12 windows over the RAMs
  and its south-west corner in 22 seeds. The grid via reading stands for
  the RAM edges.
- The rounding patch script still depends on the order of its sets; the
  fixed salt only makes it repeat.
- Every open item of release 1.6 below stands, except the derivative's
  DRC and the 96 places of the base outline, which are closed.

Release 1.6
-----------

Release 1.6 adds a derivative of the top in a square outline,
``torus_nme_2x2``, for a slot of about 1:1. It has the same RTL, top
netlist, limits and partition master as release 1.5: the routed
``tap_group`` and its rounding revision, unchanged, placed four times in
two rows of two with the top's logic and queue RAMs in a strip between
the rows. Only the top's layout is new, and the base outline stays the
released design. The release is commit 4de0534. Its layouts were built
and signed off by ``make signoff SIGNOFF_ARGS=--release`` in a clean clone
of commit ad6958e, which also ran the project's checks on both outlines,
both revisions and both grades (run record "Release 1.6 sign-off"). The
derivative's figures for the sign-off's ``record`` check were recorded
on a build of 34812f7 whose final DEFs are byte-identical to the release
build's.

The derivative is not signed off. Its sign-off DRC finds rule M4.S.2 at
the pins of the partitions' mirrored RAMs, in release 1.5's partition GDS,
which this release reuses unchanged (run record "M4 spacing at the
mirrored RAMs' pins"). The same places are in the base outline, whose
sign-off samples other windows and passes.

What changed
~~~~~~~~~~~~

- The specification's "Square derivative" gives the derivative's plan:
  outline, arrangement, pins and their paths into the strip with track
  counts, wire lengths, clock reach, grid and bumps, and the partition's
  boundary. A reviewer with no part in it worked 17 cases through it
  (design review, "Square derivative"; run record "Review of the square
  derivative's plan"), and the plan was fixed.
- The derivative's layout uses the base's scripts with its own settings
  (``flow/settings/torus_nme_2x2.tcl``), floorplan and placement regions,
  found by query. ``TOP_LAYOUT`` names the top's layout, and every target
  of the derivative runs in ``build/2x2`` as ``make derivative-TARGET``,
  with the base partition, rounding partition and synthesis linked in.
- Three faults of the first routes and checks were fixed in the
  derivative's settings and floorplan: its M6 straps sit half a pitch off
  the base's, the RAM stack keeps every M6 pair clear of the RAM edges,
  and its hold repair keeps the partition inputs above their minima plus
  the flat check's margin (run record "Square derivative: arrangement and
  closure"). The partition's clock-pin buffers are placed on the side that
  the ports face. The base's final DEFs are byte for byte release 1.5's.
- Four sign-off configurations, a floorplan check that takes two rows of
  partitions and a mirrored south row, a channel check of two rows, the
  derivative's early check in CI, a layout comparison of both outlines
  (``make layout-compare``), and ``make eco-masks``, ``make handoff`` and
  ``make pictures`` over both outlines.
- The README is cut to the design, one table of targets against results
  and the open items, and the release-by-release tables moved here. The
  integration notes say what the full-rate power holds for each RAM and
  give the derivative's outline, pins, bumps, power and current.

What is signed off
~~~~~~~~~~~~~~~~~~

============================ ===================== ================ ================
configuration                level                 1.0 GHz          1.1 GHz
============================ ===================== ================ ================
``tap_group``                partition, base       SIGNOFF PASS     SIGNOFF PASS
``torus_nme``                top, base             SIGNOFF PASS     SIGNOFF PASS
``tap_group_eco``            partition, rounding   SIGNOFF PASS     SIGNOFF PASS
``torus_nme_eco``            top, rounding         SIGNOFF PASS     SIGNOFF PASS
``torus_nme_2x2``            square top, base      FAIL (drc)       FAIL (drc)
``torus_nme_2x2_eco``        square top, rounding  FAIL (drc)       FAIL (drc)
============================ ===================== ================ ================

The fast grade's configurations are the names above with ``_fast``. Each
verdict is that of the run with the release bars and an empty pending
list. The derivative's runs fail only ``drc``, rule M4.S.2, now listed in
``signoff/pending``.

==================================== ================ ================
figure, 1.0 / 1.1 GHz                torus_nme        torus_nme_2x2
==================================== ================ ================
die, um                              403.8 x 163.1    256.3 x 256.5
setup slack, ps                      +105.9 / +50.9   +119.7 / +64.7
hold slack, ps                       +5.2             +5.2
flat setup, ps                       +107.5 / +31.3   +119.7 / +31.3
clock insertion and skew, ps         455.3, 53.4      411.4, 58.9
power at full rate, mW               193.99 / 213.16  194.10 / 213.27
IR drop at full rate                 2.17 / 2.38%     1.54 / 1.69%
cell area, um2                       2,475.6          2,512.3
placed cells                         16,910           17,171
routed wire, um                      309,013          342,378
spine reach from the pins, at most   310.4 um         230.0 um
==================================== ================ ================

What is closed
~~~~~~~~~~~~~~

- The derivative's layout at both grades and both revisions: every
  sign-off check but ``drc`` passes, the ``record`` check among them, and
  the project's checks pass on both revisions at both grades (12 of 12
  each), as they do on the base outline. Its floorplan check passes on
  the stitched placement.
- The derivative's drop at full rate is 1.54 / 1.69% against the top's
  2.5% share, and its clock reaches the latest sink in 411.4 ps against
  the base's 455.3 ps.
- ``make handoff`` (both outlines, both revisions), ``make
  derivative-correlation-torus_nme`` at both grades (register endpoints
  within 0.5 ps of sign-off), ``make drop-maps``, ``make layout-compare``
  and ``make pictures`` ran on the release build.

What is open
~~~~~~~~~~~~

- The derivative is not signed off: ``drc`` fails rule M4.S.2 inside its
  partitions, listed in ``signoff/pending`` for its four configurations.
  The fix keeps the RAM grid's straps off the pin column of a mirrored RAM
  in the partition, which changes the partition and so both outlines.
- The base outline carries the same 96 places. Its sign-off passes because
  its sampled windows miss them.
- Every open item of release 1.5 below stands for both outlines, except
  that the derivative's top drop at 1.1 GHz is 1.69%.

Release 1.5
-----------

Release 1.5 measures power and static IR drop at full rate and closes the
drop at full rate at both grades on both revisions: the same function,
outline and floorplan style. The release is commit f4f3e80. Its
layouts were built and signed off by ``make signoff SIGNOFF_ARGS=--release``
in a clean clone of commit 3462dda, which also ran the project's checks
on both revisions at both grades (run record "Release 1.5 sign-off"). The
figures that the sign-off's ``record`` check compares against were
recorded on a build of the same flow whose final DEFs are byte-identical.
The limits take power in the testbench's full-rate window and have no
power goal. The drop shares are unchanged (0.5% in the partition, 2.5% at
the top).

What changed
~~~~~~~~~~~~

- The testbench's workload run prints the first and last edge of the
  learning scan's full-rate stretch (``power_from_ns``, ``power_to_ns``)
  and fails if a tap missed a pixel inside it. Nothing else in the
  testbench changed (tb/README.rst).
- Power at full rate was broken down by group at both grades, with each
  clock gate's enable duty in the window and release 1.4's whole-run
  figure beside it (run record "Full-rate power breakdown"). The partition
  draws 44.91 / 49.35 mW at full rate against 18.44 / 20.23 mW over the
  whole run. The specification's "Power" says which figure the sign-off
  reads and why, and lists what a later power job could take. The
  integration notes give the full-rate power and current of each level.
- On release 1.4's layouts at full rate the partition's drop was 0.59 /
  0.64%, over its 0.5% share, at the east row ends beside the RAMs and at
  the RAMs themselves. The partition's RAM grid has M5 straps of 0.312 um
  at 1.08 um, every row end beside a RAM that lies far from the last M5
  pair gets a pair of its own, and the final stage narrows the M4
  enclosure of the grid vias onto the RAM pins, which the top's DRC
  flagged. Three attempts are recorded (run record "IR drop at full
  rate").
- The flat timing check counts the top's port budgets from the top's own
  reference register, as the top's sign-off does. The 16 ps gap on
  ``cand_ready`` into the queue was the check's (run record "Flat timing
  against the top's sign-off").
- The top's setup drop between releases 1.3 and 1.4 was traced to a
  logic rebuild that release 1.3's global route repair made only because
  that stage started on a near miss. It is not a regression, and no flow
  change was made (run record "Top setup between releases 1.3 and 1.4").
- The partition's input hold minima sit 5 ps lower, so that each class
  has room over minimum plus margin (specification, "Partition port
  budgets"). The configuration inputs keep 15.5 ps of room on the release
  build.
- IR drop maps of both levels at both grades (``make drop-maps``) and the
  sign-off's power check over the whole run for comparison (``make
  power-whole-run``).

What is signed off
~~~~~~~~~~~~~~~~~~

======================== ===================== ================ ================
configuration            level                 1.0 GHz          1.1 GHz
======================== ===================== ================ ================
``tap_group``            partition, base       SIGNOFF PASS     SIGNOFF PASS
``torus_nme``            top, base             SIGNOFF PASS     SIGNOFF PASS
``tap_group_eco``        partition, rounding   SIGNOFF PASS     SIGNOFF PASS
``torus_nme_eco``        top, rounding         SIGNOFF PASS     SIGNOFF PASS
======================== ===================== ================ ================

The fast grade's configurations are the names above with ``_fast``. Each
verdict is that of the run with the release bars.

============================== ================ ================ ================ ================
figure, 1.0 / 1.1 GHz          tap_group 1.4    tap_group 1.5    torus_nme 1.4    torus_nme 1.5
============================== ================ ================ ================ ================
power over the whole run, mW   18.42 / 20.21    18.44 / 20.23    90.87 / 99.71    90.64 / 99.45
power at full rate, mW                          44.91 / 49.35                     193.99 / 213.16
IR drop, whole run             0.23 / 0.25%                      0.88 / 0.96%
IR drop, full rate                              0.27 / 0.30%                      2.17 / 2.38%
cell area, um2                 3,358.9          3,378.8          2,482.8          2,475.6
placed cells                   21,570           21,771           16,769           16,910
hold buffers                   349              424              1,566            1,543
clock tree buffers             210              211              250              213
setup slack, ps                +124.5 / +33.5   +122.4 / +31.4   +97.5 / +42.5    +105.9 / +50.9
hold slack, ps                 +5.3             +5.5             +5.1             +5.2
============================== ================ ================ ================ ================

The rounding revision took 81 of the partition's 608 spares, added,
moved, removed and resized no cell, routed 294 nets again (three held nets
released after the first route) and changed the masks V1 to V3 and M2 to M4 at both levels. Its
partition has +122.4 / +31.4 ps of setup and +5.5 ps of hold, 44.95 /
49.39 mW and 0.27 / 0.30% of drop at full rate, and its top 194.12 /
213.30 mW and 2.17 / 2.39%. The project's checks passed on both
revisions at both grades (12 passed, 0 failed each), with the rounding top's GDS equal to the base's outside the partition and only the free masks changed, and ``make handoff`` and ``make
correlation-LEVEL`` at both grades ran on the release build.

Release 1.4 against 1.5 by group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table adds to the one above. The 1.4 figures come from its release
sign-off (commit 88a8304, run record "Release 1.4 sign-off") and ``make
power-breakdown`` on it, all over the whole workload run. The 1.5 figures
come from the sign-off runs recorded on the build of commit 3462dda, whose
final DEFs equal the release build's: ``make power-breakdown`` on them in
the full-rate window, ``make power-whole-run`` on the same layouts over the
whole run, ``make checks`` and ``make cell-breakdown`` (run records
"Full-rate power breakdown" and "Release 1.5 sign-off"). The top's window
groups are its own cells beside the four partitions.

======================================================== =================== ============================== =================== ====================
figure, 1.0 / 1.1 GHz                                    tap_group 1.4       tap_group 1.5                  torus_nme 1.4       torus_nme 1.5
======================================================== =================== ============================== =================== ====================
window: four partitions, mW                                                                                                     179.66 / 197.42
window: RAMs, Liberty clock pins, mW                                         21.52 / 23.67                                      1.04 / 1.15
window: RAMs, stated power and other pins, mW                                12.08 / 13.29                                      6.01 / 6.61
window: clock tree, clock gates, register clock pins, mW                     6.65 / 7.31                                        4.29 / 4.72
window: registers, other, mW                                                 1.63 / 1.79                                        0.81 / 0.89
window: logic of synthesis, mW                                               2.19 / 2.41                                        0.72 / 0.80
window: cells added by the layout, mW                                        0.30 / 0.32                                        1.17 / 1.29
window: leakage, mW                                                          0.56                                               0.29
setup repair buffers and gates                           767                 860                            2,307               2,434
flat timing, setup and hold, ps                                                                             +81.3 / +26.3, +5.1 +107.5 / +31.3, +5.2
rounding revision: spares used                           82 of 608           81 of 608                      none                none
rounding revision: nets routed again                     278 (none released) 294 (three held nets released) none                none
rounding revision: masks changed                         V1 to V3, M2 to M4  V1 to V3, M2 to M4             V1 to V3, M2 to M4  V1 to V3, M2 to M4
rounding revision: setup slack, ps                       +123.4 / +32.4      +122.4 / +31.4                 +97.5 / +42.5       +105.9 / +50.9
======================================================== =================== ============================== =================== ====================

Release 1.4's flat timing is that of the check before its correction.
The full-rate window draws 2.4 times the whole run's power in the
partition, where every map RAM reads and writes on every edge, so the RAM
clock gates of release 1.4 stay open throughout the window. The new M5
pairs stand inside the east row ends beside the RAMs, where the RAMs'
clock buffers stood at the end of one-sided rails (run record "IR drop at
full rate"). The top's drop of 2.17 / 2.38% is taken at the partitions'
pins, with the upper grid unchanged. The lower input hold minima of the
partition added 75 hold buffers to it and leave the pixel inputs 5.7 ps
of room. The design has 16 registers from the west port to the queue and
5 cycles from map read to write-back, against the specification's 16 and
at most 8 cycles.

Placed cells by origin
~~~~~~~~~~~~~~~~~~~~~~

The classes are those of the run record "Placed cells by origin", counted
by ``make cell-breakdown`` on the recorded build of 3462dda, whose final
DEFs equal the release build's. The specification plans about 106,000
placed cells in all. Taps, end caps, fill and decap are not placed cells.

===================================== ============== ========= =======
cells                                 tap_group (x4) torus_nme all
===================================== ============== ========= =======
synthesized registers and clock gates 3,703          3,065     17,877
synthesized gates                     15,324         7,319     68,615
port buffers                          325            552       1,852
tie cells split by repair             0              131       131
scan-enable buffers                   101            90        494
design-rule repair buffers            1              93        97
setup repair buffers and gates        860            2,434     5,874
hold buffers                          424            1,543     3,239
clock tree buffers                    211            213       1,057
spare cells and their ties            822            1,470     4,758
placed cells                          21,771         16,910    103,994
===================================== ============== ========= =======

What is closed
~~~~~~~~~~~~~~

- Power and static IR drop at full rate. The testbench marks the learning
  scan's full-rate stretch, the sign-off reads power and drop there, and
  the power is broken down by group with each gate's duty in the window
  (run record "Full-rate power breakdown"). The partition's grid got an M5
  pair inside each row end beside a RAM and a denser RAM grid, which took
  its drop from 0.59 / 0.64% to 0.27 / 0.30% at full rate, and the final
  stage narrows the grid vias onto the RAM pins that the top's DRC flagged
  (run record "IR drop at full rate"). IR drop maps of both levels at both
  grades (``make drop-maps``).
- The flat timing check counts the top's port budgets from the top's own
  reference register, as the top's sign-off does (run record "Flat timing
  against the top's sign-off"). The top's setup drop of release 1.4 was
  traced to a logic rebuild in release 1.3, not a regression (run record
  "Top setup between releases 1.3 and 1.4").
- The partition's input hold minima leave 5 ps of room over minimum plus
  margin by rule.

What is open
~~~~~~~~~~~~

- Every power figure rests mostly on the RAMs' stated power and
  typical-only Liberty view, and is an estimate, as are the figures of
  paths through the RAMs and the drop at the RAMs.
- The top's drop at full rate is 2.38% at 1.1 GHz against its 2.5% share.
- The step between a stopped engine and one at full rate was not
  measured, and the current step when a scan starts is not checked.
- No power was recovered at full rate; the specification lists what a
  later power job could take.
- Hold sits at the flow's 5 ps margin at both levels.
- The final setup slack moves by about 14 ps between near-identical
  inputs.
- The partition's own DRC samples 36 windows and did not see the grid
  via enclosures that the top's DRC flagged; the final stage now mends
  them on every build.
- The rounding patch script refuses a base on which a carry's logic
  feeds another tap's registers, as on attempt 2's base.
- The top's mutants item keeps the map RAM read-enable survivor, and at
  the release bars the partition's five map-port mutants show as
  survivors (the extra bench does not count there).
- The flow's timer reads port budgets on a reference register more
  pessimistically than sign-off.
- The sign-off's frozen check of the rounding top reads its netlist only;
  the project's GDS comparison stands in for the top's layout.

signoff/pending is empty.

Release 1.4
-----------

Release 1.4 is a power recovery at both speed grades: the same function,
outline and floorplan style, both revisions, with a clock gate in front
of every RAM. The release is commit e945c9a. Its layouts were built and
signed off by ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
commit 88a8304, which also ran the project's checks on both revisions at
both grades (run record "Release 1.4 sign-off"). The figures that the
sign-off's ``record`` check compares against were recorded on a build of
the same flow whose final DEFs are byte-identical. The testbench is
release 1.2's. The limits lower the power goals to 35.5 / 39.0 mW for the
partition and 169.0 / 186.0 mW for the top.

What changed
~~~~~~~~~~~~

- The power of release 1.3 was broken down by group on the sign-off's own
  workload and parasitics (run record "Power breakdown of release 1.3"):
  58% of the partition went into the RAMs' clock pins, which the RAMs'
  Liberty view charges on every edge while the engine takes a pixel in
  only 14% of the workload's cycles. The top's hold buffers were traced by
  cause (run record "Hold buffers at the top").
- The recovery plan (specification, "Power") was reviewed by a reviewer
  who had not written it, and its 23 findings are in the design review
  with what covers each.
- RAM clock gate: each RAM wrapper gates both clock pins of its macro
  with one ICG, open when the macro reads or writes (doc/restructuring.rst).
  The clock tree stage hangs the gate with its RAM on the register tree.
  A test of the wrapper runs in CI (``make check-ram-gate``).
- The partition's hold minima are derived by the rule from the release
  1.3 build and the first 1.4 build (map requests 20 ps, configuration
  25 ps, reset 30 ps), and the flat timing check fails where a class
  arrives inside its minimum plus the 22 ps margin.
- The rounding patch script moves a carry that timing repair made a
  second time inside a load, or stops naming the carry, on any base
  (run record "Rounding patch on near-identical bases").
- Tried and not kept: the clock tree stage's repair on failing paths
  only (run record "Clock tree stage repair: failing paths only") and the
  kit's delay cells in the top's hold repair (run record "Hold buffers at
  the top").

What is signed off
~~~~~~~~~~~~~~~~~~

======================== ===================== ================ ================
configuration            level                 1.0 GHz          1.1 GHz
======================== ===================== ================ ================
``tap_group``            partition, base       SIGNOFF PASS     SIGNOFF PASS
``torus_nme``            top, base             SIGNOFF PASS     SIGNOFF PASS
``tap_group_eco``        partition, rounding   SIGNOFF PASS     SIGNOFF PASS
``torus_nme_eco``        top, rounding         SIGNOFF PASS     SIGNOFF PASS
======================== ===================== ================ ================

The fast grade's configurations are the names above with ``_fast``. Each
verdict is that of the run with the release bars.

============================ ============ ============ ============ ============
figure                       tap_group    tap_group    torus_nme    torus_nme
                             1.3          1.4          1.3          1.4
============================ ============ ============ ============ ============
power at 1.0 GHz, mW         36.83        18.42        174.96       90.87
power at 1.1 GHz, mW         40.46        20.21        192.22       99.71
RAM clock pins, 1.0 GHz, mW  21.52        3.24         10.76        0.16
cell area                    3,369.5      3,358.9      2,516.6      2,482.8
placed cells                 21,575       21,570       17,525       16,769
hold buffers                 331          349          2,110        1,566
clock tree buffers           213          210          222          250
setup slack at 1.0 GHz, ps   +118.3       +124.5       +168.7       +97.5
setup slack at 1.1 GHz, ps   +27.3        +33.5        +78.3        +42.5
hold slack, ps               +5.1         +5.3         +5.1         +5.1
IR drop at 1.0 / 1.1 GHz     0.39 / 0.43% 0.23 / 0.25% 1.95 / 2.14% 0.88 / 0.96%
============================ ============ ============ ============ ============

Cell area in um2. The power of the top includes the four partitions, and
RAM figures are estimates. Flat timing passed at +81.3 / +26.3 ps of setup
and +5.1 ps of hold, on the top's ``cand_ready`` input. The rounding
revision took 82 of the partition's 608 spares, added, moved, removed and
resized no cell, routed 278 nets again (no held net released) and changed
the masks V1 to V3 and M2 to M4 at both levels. Its partition has
+123.4 / +32.4 ps of setup and +5.4 ps of hold, and 18.42 / 20.21 mW,
and its top 90.88 / 99.72 mW. Its worst path is pipeline 1's variance
loop through the patch, from the held low mask of ``group_cfg`` (the mean
loop keeps +95.4 ps at 0.909 ns). The project's
checks passed on both revisions at both grades (12 passed, 0 failed each),
with the rounding top's GDS equal to the base's outside the partition and
only the free masks changed. ``make handoff`` and ``make correlation-LEVEL``
at both grades ran on the release build.

What is closed
~~~~~~~~~~~~~~

- RTL: since the freeze at commit 8bf24f6 only the RAM wrapper changed,
  for power, with its gate's test enable wired in the partition and the
  queue (doc/restructuring.rst).
- Power within the release 1.4 goals at both grades and levels. The
  power of release 1.3 was broken down by group on the sign-off's own
  workload (``make power-breakdown``, run record "Power breakdown of release
  1.3"), the recovery plan was reviewed with every finding and what covers
  it in the design review, and a clock gate in front of every RAM took
  the partition from 36.83 to 18.42 mW and the top from 174.96 to
  90.87 mW at 1.0 GHz (run record "Power recovery"). A test of the RAM
  wrapper shows that no clock edge reaches a macro with both enables low,
  and fails on the ungated wrapper.
- The top's hold buffers traced by cause: 1,841 of release 1.3's 2,110
  served the pixel inputs and their locked 0 ps minimum, and the rise
  from 1,424 came from the ingress clock, the repair's cell choice and
  rounding (run record "Hold buffers at the top").
- The partition's hold minima hold on the build itself: the flat timing
  check fails where an input class arrives inside its minimum plus the
  22 ps margin, and the minima were lowered by the rule.
- The rounding patch script maps a correct patch when timing repair made
  a carry a second time inside a load, or stops naming the carry (run
  record "Rounding patch on near-identical bases").

What is open
~~~~~~~~~~~~

- Every power figure rests mostly on the RAMs' stated power and
  typical-only Liberty view, and is an estimate, as are the figures of
  paths through the RAMs.
- Hold sits at the flow's 5 ps margin at both levels. The configuration
  inputs of the partition arrive 0.4 ps above their minimum plus the
  margin on the release build.
- The final setup slack moves by about 14 ps between near-identical
  inputs. Limiting the clock tree stage's repair made it 20 ps, and the
  global route stage's repair is the next place to look.
- The gates make the block's current follow its load. The step when a
  scan starts is not checked, since sign-off judges static drop only.
- Smaller power groups were left (about 3 mW of ingress and spine
  registers while stopped, 0.2 mW a partition of configuration loads).
- The top's mutants item keeps the map RAM read-enable survivor, and at
  the release bars the partition's five map-port mutants show as
  survivors (the extra bench does not count there).
- No change on generic clusters or spare flops was tried, and the held
  route's release acts on the router's markers only.
- The flow's timer reads port budgets on a reference register more
  pessimistically than sign-off.
- The sign-off's frozen check of the rounding top reads its netlist only;
  the project's GDS comparison stands in for the top's layout.

signoff/pending is empty.

Release 1.3
-----------

Release 1.3 is a second speed grade of the same layout: each level and
revision has one layout, built at 1.1 GHz (0.909 ns) and signed off at
both 1.0 and 1.1 GHz. The release is commit 76b9f1c. Its layouts
were built and signed off by ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of commit 03594c7, which also ran the project's checks on both
revisions at both grades (run record "Release 1.3 sign-off"). The figures
that the sign-off's ``record`` check compares against were recorded on a
build of the same commit's flow. The RTL and the testbench are those of
release 1.2. The limits add the fast grade's own files and raise the
area and power goals.

What changed
~~~~~~~~~~~~

- Speed grades (specification, "Speed grades"): the constraints of both
  grades come from ``constraints/grades.tcl``, with the period and the
  port budgets as variables of the grade, and every stage, synthesis
  included, works at the fast grade. Eight sign-off configurations share
  their parts, the fast grade's named ``_fast``, and the project's timing
  checks run at both grades. The hand-off has a functional SDC for each
  grade.
- The 1.2 layouts were timed at 0.909 ns before any change, the closure
  plan was reviewed by a reviewer who had not written it, and each step of
  the closure is recorded (run records "Speed grades: trial of the 1.2
  layouts at 0.909 ns" and "Speed grades: closure").
- A loop margin in the partition's setup repair: 60 ps more uncertainty
  at the update-loop registers, so that the rounding revision's spares
  fit at 0.909 ns (run record "Rounding revision at 1.1 GHz").
- The placement stage's repair changes only the paths under its aim, and
  its outcome follows from its inputs (run record "Placement repair:
  outcome from its inputs").
- The top's grid in the south strip and over the queue RAMs carries the
  1.1 GHz current (run record "Static IR drop at 1.1 GHz"), and every RAM
  flush with a core edge stands with an M5 track on its pins.
- The rounding revision's held route releases a held neighbour on M2 to
  M4 where the router cannot close around it, and an SLVT patch cell takes
  an SLVT spare. The map requests' minimum input delay at the partition is
  27 ps (was 28).

What is signed off
~~~~~~~~~~~~~~~~~~

======================== ===================== ================ ================
configuration            level                 1.0 GHz          1.1 GHz
======================== ===================== ================ ================
``tap_group``            partition, base       SIGNOFF PASS     SIGNOFF PASS
``torus_nme``            top, base             SIGNOFF PASS     SIGNOFF PASS
``tap_group_eco``        partition, rounding   SIGNOFF PASS     SIGNOFF PASS
``torus_nme_eco``        top, rounding         SIGNOFF PASS     SIGNOFF PASS
======================== ===================== ================ ================

The fast grade's configurations are the names above with ``_fast``. Each
verdict is that of the run with the release bars.

============================ ============ ============ ============ ============
figure                       tap_group    tap_group    torus_nme    torus_nme
                             1.2          1.3          1.2          1.3
============================ ============ ============ ============ ============
cell area                    3,338.6      3,369.5      2,464.2      2,516.6
power at 1.0 GHz, mW         36.82        36.83        174.84       174.96
power at 1.1 GHz, mW         not run      40.46        not run      192.22
placed cells                 21,478       21,575       16,731       17,525
setup slack at 1.0 GHz, ps   +89.9        +118.3       +80.1        +168.7
setup slack at 1.1 GHz, ps   -1.1         +27.3        +2.1         +78.3
hold slack, ps               +5.2         +5.1         +4.2         +5.1
IR drop at 1.0 / 1.1 GHz     0.37% / -    0.39 / 0.43% 2.29% / -    1.95 / 2.14%
============================ ============ ============ ============ ============

Cell area in um2. The 1.2 figures at 1.1 GHz are those of the trial of its
layouts, timing only (the top's own paths; its partition pins read
-1.2 ps). The power of the top includes the four partitions. The
rounding revision took 82 of the partition's 608 spares, added, moved,
removed and resized no cell, routed 286 nets again (one held net released
by the route) and changed the masks V1 to V3 and M2 to M4 at both levels.
Its partition has +118.3 / +27.3 ps of setup and +5.1 ps of hold at
1.0 / 1.1 GHz, on the base's own worst path. The project's checks passed on
both revisions at both grades (12 passed, 0 failed each), with the
rounding top's GDS equal to the base's outside the partition and only the
free masks changed.

What is closed
~~~~~~~~~~~~~~

- Two speed grades of one layout: every level and revision is built at
  1.1 GHz and signed off at 1.0 and 1.1 GHz (eight configurations). The
  constraints of both grades come from one source (``constraints/grades.tcl``),
  and the project's timing checks run at both grades. The 1.2 layouts
  were timed at 0.909 ns first (run record "Speed grades: trial of the 1.2
  layouts at 0.909 ns"), the closure plan was reviewed with every finding
  and what covers it in the design review, and each closure step is in the
  run record "Speed grades: closure".
- The flow's final timing against the sign-off's, endpoint by endpoint
  (``make correlation-LEVEL``, at both grades): within 0.2 ps in the
  partition and 1.5 ps at the top at every register endpoint among the 20
  worst of each mode, corner and check on the release build.
- A loop margin in the partition's setup repair, so that the rounding
  revision's spares fit on the update loops at 1.1 GHz (run record
  "Rounding revision at 1.1 GHz"), and a held ECO route that releases a
  held neighbour on M2 to M4 where the router cannot close around it.
- The top's power grid for the 1.1 GHz current (run record "Static IR
  drop at 1.1 GHz"), and RAMs placed so that an M5 track lies on their
  pins whatever the core's size.
- The placement stage's repair changes only the paths under its aim, so
  its outcome follows from its inputs (run record "Placement repair:
  outcome from its inputs").
- Hand-off views with the functional SDC once for each speed grade.

What is open
~~~~~~~~~~~~

- Figures that rest on the RAM's typical-only view are estimates.
- Hold sits at the flow's 5 ps margin at both levels.
- The final setup slack moves by up to about 12 ps between near-identical
  inputs, through the clock tree stage's repair.
- The rounding patch script stops on some near-identical bases, and the
  held route's release acts on the router's markers only.
- The top's hold buffers rose from 1,424 to 2,110, which was not traced.
- On the release build the partition's configuration and reset inputs
  arrive inside the 22 ps margin of their minimum input delays (by 1.3
  and 17.8 ps); flat timing passes there with at least +40.0 ps of hold,
  and the minima stay to be lowered on the next build.
- The top's mutants item keeps the map RAM read-enable survivor, and at
  the release bars the partition's five map-port mutants show as
  survivors (the extra bench does not count there).
- No change on generic clusters or spare flops was tried.
- The flow's timer reads port budgets on a reference register more
  pessimistically than sign-off.
- The sign-off's frozen check of the rounding top reads its netlist only;
  the project's GDS comparison stands in for the top's layout.

signoff/pending is empty.

Release 1.2
-----------

Release 1.2 puts spare cells into the base revision at both levels and
takes the rounding revision again as a metal-only change on them. The
release is commit ccb4bab. Its layouts were built and signed off by
``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit b1be8e7,
the release bars were then applied to each configuration of that build,
and the project's checks ran again on it at commit ccb4bab, which changes
only the flat timing check (run record "Release 1.2 sign-off"). The RTL and the
rounding patch's function are those of release 1.0. The limits are
release 1.1's.

What changed
~~~~~~~~~~~~

- Spare cells (specification, "Spare cells"; run record "Spare cells in
  the base revision"): a targeted set of 16 SLVT cells beside each update
  loop of each pipeline, where the rounding patch joins it, and generic
  clusters of 16 cells on a 15 um grid in the partition and a 20 um grid
  at the top. A stage of its own inserts them after global placement,
  tied low, fixed and dont_touch, off the scan chains and the clock trees.
  The plan was reviewed by a reviewer who had not written it, and the
  findings are in the design review with what covers each.
- The rounding revision is a metal-only change (run record "Metal-only
  rounding change"): each cell of the patch takes a spare of its
  function, no cell is added, removed, moved or resized, and the changed
  nets are routed on M2 to M4 with every other wire held. Nets that only
  gained pins and reach M5 or M6 keep their wiring and get branches.
- A testbench of the partition at its own ports catches the five map-port
  mutants that the top's bench let survive (tb/README.rst).
- The stages after global placement are numbered one higher.

What is signed off
~~~~~~~~~~~~~~~~~~

================= ===================== ============== ==============================
configuration     level                 recorded run   release bars
================= ===================== ============== ==============================
``tap_group``     partition, base       SIGNOFF PASS   SIGNOFF PASS, 29 passed
``torus_nme``     top, base             SIGNOFF PASS   SIGNOFF PASS, 30 passed
``tap_group_eco`` partition, rounding   SIGNOFF PASS   SIGNOFF PASS, 30 passed
``torus_nme_eco`` top, rounding         SIGNOFF PASS   SIGNOFF PASS, 31 passed
================= ===================== ============== ==============================

============================ ============ ============ ============ ============
figure                       tap_group    torus_nme    tap_group    torus_nme
                             1.1          1.1          1.2          1.2
============================ ============ ============ ============ ============
cell area                    3,236.6      2,304.7      3,338.6      2,464.2
power, mW                    36.76        174.45       36.82        174.84
placed cells                 20,455       15,533       21,478       16,731
spare cells and ties         0            0            822          1,470
setup slack, ps              +40.5        +79.1        +89.9        +80.1
hold slack, ps               +5.0         +5.5         +5.2         +4.2
============================ ============ ============ ============ ============

Cell area in um2. The rounding revision took 72 of the partition's 608
spares and added, moved, removed and resized no cell; it routed 263 nets
again and changed the masks V1 to V3 and M2 to M4 at both levels, with
+39.1 ps of setup and +5.5 ps of hold slack in the partition. The
project's own checks passed on both revisions (9 passed, 0 failed each,
run again at commit ccb4bab on the same build after the flat timing check
had stopped on the spare flops' unclocked pins), with the rounding top's
GDS equal to the base's outside the partition and only the free masks
changed.

What is closed
~~~~~~~~~~~~~~

- Spare cells in the base revision at both levels: targeted sets beside
  each pipeline's update loops and generic clusters on a grid, inserted by
  a stage of their own after global placement (specification, "Spare
  cells", reviewed with every finding and what covers it in the design
  review).
- The rounding revision as a metal-only ECO on the routed partition: the
  patch found in the base netlist by simulation, mapped onto spares of
  its function, the connections changed with no cell added, removed,
  moved or resized, the changed nets routed on M2 to M4 with every other
  wire held, and proved equal to the patched RTL. The stage stops when a
  cell finds no spare within reach or the change exceeds 250 spares, and
  the masks that change are compared at both levels (``make eco-masks``).
- A testbench of the partition at its own ports, which catches the five
  map-port mutants that the top's bench let survive.

What is open
~~~~~~~~~~~~

- Figures that rest on the RAM's typical-only view are estimates.
- Hold sits at the flow's 5 ps margin in the partition, and at +4.2 ps at
  the top.
- The partition's cell area is 11.4 um2 under its goal, and its placement
  repair's outcome moves the area by about 22 um2 between builds whose
  spares differ in place.
- The top's mutants item keeps the map RAM read-enable survivor, proved
  invisible at the ports in functional mode. At the release bars the
  partition's extra bench does not count, and its five map-port mutants
  show as survivors there.
- No change on generic clusters or spare flops was tried, and the mapping
  script does not build an inverter from another cell.
- The flow's timer reads port budgets on a reference register more
  pessimistically than sign-off.
- The sign-off's frozen check of the rounding top reads its netlist only.
  The project's comparison of the merged GDS against the base's stands in
  for the top's layout.

signoff/pending is empty.

Release 1.1
-----------

Release 1.1 is the area recovery of release 1.0, signed off at commit
ef9d082 by ``make signoff SIGNOFF_ARGS=--record`` in a clean clone, with
the release bars then applied to each configuration of that build (run
record "Release 1.1 sign-off"). The RTL, the testbench and the rounding
patch are those of release 1.0. The locked limits add two goals at each
level, cell area (3,350 um2 for the partition, 2,800 um2 for the top) and
power no higher than release 1.0's (36.95 and 176.5 mW).

What changed
~~~~~~~~~~~~

- The flow's timer reads the layout as sign-off does: each gate input
  timed on its own, the routed stages extracted by OpenROAD with via
  resistance, and the constraints read after the parasitics (run record
  "Timing correlation with sign-off").
- A post-route stage repairs setup and hold on that extraction, in the
  functional mode and then in scan shift, and routes the change. Hold is
  no longer repaired on estimates, and the repair keeps exactly its 5 ps
  margin (run record "Post-route timing stage").
- Each RAM's clock is aimed by arrival through two buffers of its own.
- The partition's inputs carry minimum delays derived from flat timing at
  the fast corner less 22 ps (specification, "Partition port budgets").
- The scan chains are stitched by clock net within each band (run record
  "Scan shift hold").
- The top's design-rule repair no longer buffers nets for crosstalk (run
  record "Design-rule repair at the top").
- The top's M7 to M8 via arrays are thinned (run record "DRC markers by
  rule").

What is signed off
~~~~~~~~~~~~~~~~~~

================= ===================== ============== ==============================
configuration     level                 recorded run   release bars
================= ===================== ============== ==============================
``tap_group``     partition, base       SIGNOFF PASS   SIGNOFF PASS, 29 passed
``torus_nme``     top, base             SIGNOFF PASS   SIGNOFF PASS, 30 passed
``tap_group_eco`` partition, rounding   SIGNOFF PASS   SIGNOFF PASS, 30 passed
``torus_nme_eco`` top, rounding         SIGNOFF PASS   SIGNOFF PASS, 31 passed
================= ===================== ============== ==============================

============================ ============ ============ ============ ============
figure                       tap_group    torus_nme    tap_group    torus_nme
                             1.0          1.0          1.1          1.1
============================ ============ ============ ============ ============
cell area                    3,414.0      3,006.6      3,236.6      2,304.7
power, mW                    36.94        176.48       36.76        174.45
placed cells                 22,432       23,658       20,455       15,533
setup slack, ps              +54.2        +60.0        +40.5        +79.1
hold slack, ps               +7.9         +8.7         +5.0         +5.5
============================ ============ ============ ============ ============

Cell area in um2. The rounding revision added 70 cells to the
partition and moved none, against a budget of 250. The project's own
checks passed on both revisions (9 passed, 0 failed on the base revision and
9 passed, 0 failed, and the rounding top's GDS equal to the base's outside the partition on the rounding revision).

What is closed
~~~~~~~~~~~~~~

- The specification's partition port budgets, and constraints with the
  partition's minimum input delays derived from flat timing.
- The flow with scan chains stitched by clock net, clock trees with RAM
  clocks aimed by arrival, and a post-route stage that repairs on the
  sign-off's own extraction in both modes.
- The flow's final timing set against the sign-off's, endpoint by
  endpoint (``make correlation-LEVEL``).

What is open
~~~~~~~~~~~~

- Figures that rest on the RAM's typical-only view are estimates.
- Hold sits at the flow's 5 ps margin at both levels.
- The flow's timer reads port budgets on a reference register more
  pessimistically than sign-off, which costs some buffers on those ports.
- The sign-off's frozen check of the rounding top reads its netlist only.
  The project's comparison of the merged GDS against the base's stands in
  for the top's layout.
- The mutants item passes with the survivors of release 1.0, five in the
  partition's map port and one at the top. The testbench is locked for
  this release.

signoff/pending is empty.

Release 1.0
-----------

Release 1.0 of Torus-NME is the design as signed off at commit ed16dc8,
with the release bars applied to that build, and again by ``make signoff``
at commit 33fa1f8. The commits between change only documents, run records
and the log folder of ``make signoff``. The
repository holds one design in two revisions, both built by ``make``:

- the base revision, which truncates in the mean and variance updates, and
- the rounding revision, which rounds to nearest with halves up, taken as
  a gate-level ECO on the base revision's routed partition.

A chip build takes the base revision unless it asks for the other (see
"Revisions" in the integration notes), because the rounding revision moves
detection thresholds that installed tools have already qualified. Both
ship.

What is signed off
~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
ed16dc8 with an empty build folder, and ``signoff run --release`` then ran
on each configuration of that build (run record "Release sign-off"). The
target rebuilt every level of both revisions from RTL to GDS, ran the
sign-off command on each configuration, the partition before its top, and
then the project's own checks on both revisions.

================= ===================== ============== ==============================
configuration     level                 recorded run   release bars
================= ===================== ============== ==============================
``tap_group``     partition, base       SIGNOFF PASS   SIGNOFF PASS, 29 passed
``torus_nme``     top, base             SIGNOFF PASS   SIGNOFF PASS, 30 passed
``tap_group_eco`` partition, rounding   SIGNOFF PASS   SIGNOFF PASS, 30 passed
``torus_nme_eco`` top, rounding         SIGNOFF PASS   SIGNOFF PASS, 31 passed
================= ===================== ============== ==============================

The main figures, slow-corner setup and fast-corner hold slack: +54.2 and
+7.9 ps (base partition), +60.0 and +8.7 ps (base top), +35.2 and +7.8 ps
(rounding partition), +60.0 and +8.7 ps (rounding top). The rounding ECO
added 70 cells to the partition and moved none (36 removed, 21 swapped to
SLVT), against a budget of 250.

The project's own checks: 9 passed, 0 failed on the base revision and
9 passed, 0 failed, with the rounding top's GDS equal to the base's outside the partition on the rounding revision.

What is closed
~~~~~~~~~~~~~~

- Specification (with the rounding revision), interface note, review
  tables of the plan and of the ECO plan, integration notes, reference
  model and the two Murphi models.
- RTL of every unit at full size, frozen at commit 8bf24f6. The rounding
  revision is ``eco/rounding.patch``, applied to a copy
  (doc/restructuring.rst).
- A testbench written from the specification: twelve runs that pass in
  both simulators and both revisions. The quiet run ends with the drift
  test, which shows the bias that the rounding removes (a climbing bin
  mean stalls at 1/256 of its target of 1 in the base revision and at
  129/256 with rounding, within half an LSB).
- Constraints by level and mode, with a clock-path slew limit of 80 ps.
  The flow from synthesis to GDS with scan, clock trees, top placement
  guided along the data flow, partition views per corner, the GDS merge
  and a power grid fed at modelled bumps.
- The project's own checks on both revisions: scan shift through all 20
  chains, the four-state reset check, flat timing, utilization, SLVT share,
  channels, clock insertion and skew, clock-path slew at every tree pin,
  and the rounding top's GDS against the base's outside the partition.
- Hand-off views of both levels and revisions (``make handoff``, the
  integration notes).

What is open
~~~~~~~~~~~~

- Figures that rest on the RAM's typical-only view are estimates.
- The block has about 113,400 placed cells against the plan's 106,000,
  mostly design-rule and hold buffers at the top.
- Hold slack is the thinnest margin: +7.8 ps in the partition and +8.1 ps
  flat.
- The sign-off's frozen check of the rounding top reads its netlist only.
  The project's comparison of the merged GDS against the base's stands in
  for the top's layout.
- In the recorded run, ``make signoff`` itself ended with an error, because
  a clean clone had no build folder for its log when the first level
  started. Every run in it passed. Commit 45476cc makes the folder first,
  and a second clean run at commit 33fa1f8 ended with exit 0 and the same
  figures.

signoff/pending is empty.

What the hand-off contains
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds the views of both levels and both revisions from
their final databases, into ``build/handoff/base`` and
``build/handoff/eco``, and points ``build/handoff/chip`` at the revision
that ``REVISION`` names (``base`` by default). For each level it writes the
GDS, the LEF abstract, Liberty at the SS, TT and FF corners, the netlist,
the SPEF and the SDC of the functional and scan shift modes. The
integration notes list how each view is made and which figures are
estimates, because the RAM has a typical view only. No view is kept in the
repository. The RTL, the testbench, the constraints, the flow and the ECO
script that build them are.
