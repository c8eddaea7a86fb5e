Integration notes
=================

These notes are for the chip team that places the two Torus-NME engines
between the alignment block, the defect-merge block and the host. The
ports and their behaviour are in the Torus-NME interface note. What
follows is what the chip around the block must provide.

Clocks
------

- ``clk`` enters at the southwest corner of the block, beside the chip
  PLL. Every sink in the block is reached within 600 ps of the pin (700 ps
  through the clock gate of ``cfg_clk``), so the neighbours balance their
  trees to that insertion.
- A part is sold at 1.0 GHz or at 1.1 GHz, sorted at test, with the same
  GDS and views. At the fast grade ``clk`` has a 0.909 ns period and every
  boundary budget below keeps its share of the period (the specification,
  "Speed grades").
- The AXI master runs on its own clock of half the ``clk`` rate (500 MHz,
  or 550 MHz at the fast grade) from the same source, and
  drives ``cfg_phase`` high in each ``clk`` cycle that ends on a rising edge
  of that clock. Both engines take their ``cfg_clk`` phase from it during a
  chip reset, so one master clock serves both.
- ``cfg_phase`` must alternate during every chip reset. If it stops, the
  configuration clock of an engine in chip reset stops too, or runs at the
  ``clk`` rate, and its configuration domain does not reset.
- The AXI ports are timed against ``cfg_clk`` with 900 ps of the 2 ns cycle
  on each side (818 ps of 1.818 ns at the fast grade). The master's clock must rise on the ``clk`` edges that end
  a ``cfg_phase`` cycle.

Resets
------

- ``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, each at
  least 8 ``clk`` cycles long, with ``clk`` running. Both must be asserted
  together at power up (a chip reset), since that is when the phase is
  set.
- The AXI master must be reset with ``cfg_rst_n`` and start no transfer
  while it is asserted, because a handshake on the edge on which the reset
  takes effect is lost.
- A reset of either domain alone leaves the other running, and leaves the
  phase as it was.

Port timing
-----------

============================= ===================================
ports                         budget outside the block
============================= ===================================
``pix_*``, ``cfg_phase``      input 450 ps after ``clk``
``cand_valid``, ``cand_data`` output 400 ps before ``clk``
``cand_ready``                input 400 ps after ``clk``
``axi_*``                     900 ps each way against ``cfg_clk``
============================= ===================================

Budgets count from the mean clock arrival at the block's port registers.
Every input is driven by the equivalent of a BUFx4 cell and every output
loaded with 5 fF in the block's constraints.

Software
--------

- The maps are not initialized by any reset. Clear them with
  ``CTRL.CLEAR``, or write every word, before the first scan. After a
  clear, read ``STATUS`` until ``CLEARING`` = 0 before setting ``RUN``: a
  write that sets ``RUN`` during a clear ends with SLVERR.
- Configure while the engine is stopped and drained (``STATUS.BUSY`` = 0).
  A configuration or map access at any other time ends with SLVERR.
- Start the pixel stream after the response to the write that sets
  ``CTRL.RUN``, and clear ``RUN`` after the last pixel.

Stopping without losing a record (status revision of the top only, from
release 1.8):

1. Write ``CTRL.RUN`` = 0 and wait for its response.
2. Read ``STATUS`` until one read returns ``BUSY`` = 0 and ``EMPTY`` = 1.
   Both bits must come from the same read. The defect-merge block must keep
   taking records (``cand_ready``) meanwhile, or ``EMPTY`` never rises.
   With ``cand_ready`` held high, 256 records drain in about 260 ``clk``
   cycles.
3. Read ``DROPS``. A non-zero count means that records were lost to a full
   queue, during the scan or among the pixels still in flight when ``RUN``
   fell.
4. Only now assert ``rst_n``, or reconfigure the engine.

The sequence holds only if no ``clk`` reset takes effect between step 1
and step 2's last read. Such a reset empties the queue and clears
``DROPS`` without a trace in any register, so the system must keep
``rst_n`` for step 4 or report any other reset of the engine itself.

The base and rounding revisions read ``EMPTY`` as 0, so on them step 2
never ends. Firmware that serves every revision must tell them apart by
its own means, because the block has no revision register.

Power and layers
----------------

The block uses M1 to M7 for signals. M8 and M9 carry its power grid, which
the chip's bumps feed on a 50 um pitch. Its static drop share is 2.5% at
the top level and 0.5% inside each partition.

Since release 1.4 every RAM's clock stops while the RAM neither reads nor
writes, and the engine's datapath clocks stop while no pixel is in
flight, so the block's current follows its load. The chip's supply must
be sized for the full rate. From release 1.5 the sign-off reads power in
the full-rate stretch of the bench's learning scan, where every tap takes
a pixel on every edge, and computes the static drop at that power (run
record "Full-rate power breakdown"). The figures below are release 1.7's
(run record "Release 1.7 sign-off"):

============================ ============ ============ ============ ============
figure                       tap_group    tap_group    torus_nme    torus_nme
                             1.0 GHz      1.1 GHz      1.0 GHz      1.1 GHz
============================ ============ ============ ============ ============
power at full rate           44.91 mW     49.35 mW     193.88 mW    213.03 mW
supply current at 0.7 V      64.2 mA      70.5 mA      277.0 mA     304.3 mA
static drop, worst net       0.27%        0.30%        2.17%        2.38%
============================ ============ ============ ============ ============

The top's figures include its four partitions. Each RAM's share of them
has two parts. The sign-off adds the specification's stated power of every
RAM (3.0 mW at 1.0 GHz, 3.3 mW at 1.1 GHz) to the pin power of the
typical-only Liberty view that stands in for the macro, and at full rate
that view puts 21.5 mW on the clock pins of each partition's four map RAMs
at 1.0 GHz. By group, in mW at 1.0 / 1.1 GHz (run record "Full-rate power
breakdown"):

======================================= ============= ===================
group                                   tap_group     torus_nme own cells
======================================= ============= ===================
RAMs, Liberty clock pins                21.52 / 23.67 1.04 / 1.15
RAMs, stated power and other pins       12.08 / 13.29 6.01 / 6.61
======================================= ============= ===================

The top's own cells hold its two queue RAMs. A chip power estimate should
put the real macro's figure in place of both rows, and every total above
is an estimate until then.

The step between a stopped engine and one running at full rate was not
measured, because the bench has no stretch with the engine stopped and
the host quiet. Over the bench's whole workload (about 14% of cycles with
a valid pixel) the same layouts read 18.44 / 20.23 mW in the partition and
90.64 / 99.45 mW at the top. That is an average over the scans and the host's
traffic, not a stopped engine, but it shows how far the current moves
with the load. No dynamic drop is checked.

Square derivative
-----------------

The block also comes in a square outline, ``torus_nme_2x2``, for a slot
where the 2.5:1 row does not fit. It has the same ports, port timing,
clocks, resets, netlist behaviour and partition views, and only its
layout differs. Both outlines are sold at both grades and in both
revisions.

======================== ======================== ========================
figure                   ``torus_nme``            ``torus_nme_2x2``
======================== ======================== ========================
die                      403.812 x 163.080 um     256.284 x 256.500 um
core                     401.652 x 160.920 um     254.124 x 254.340 um
partitions               one row along the north  two rows; the south row
                                                  mirrored about the x axis
clock pin                (3.16, 0), south edge    (3.18, 0), south edge
bumps (50 um pitch)      8 x 3, 12 VDD, 12 VSS    5 x 5, 13 VDD, 12 VSS
======================== ======================== ========================

Pins of the derivative, in um from the die's south-west corner:

============================================ ====== ===== =======================
ports                                        edge   layer span
============================================ ====== ===== =======================
``pix_*`` (369), ``cfg_phase``               west   M4    y = 99.5 to 157.0
``cand_*`` (66)                              east   M4    y = 167.5 to 173.7
``axi_*`` (114)                              south  M5    x = 5.2 to 40.4
``clk``                                      south  M5    x = 3.18
``rst_n``, ``cfg_rst_n``, ``test_mode``,     south  M5    x = 123.7 to 132.5
``scan_en``, ``scan_in*``, ``scan_out*``
============================================ ====== ===== =======================

Full-rate power, supply current and static drop of the derivative's top,
partitions included, from the release 1.7 sign-off of its base revision
(run record "Release 1.7 sign-off"):

============================ ============ ============
figure                       1.0 GHz      1.1 GHz
============================ ============ ============
power at full rate           194.20 mW    213.38 mW
supply current at 0.7 V      277.4 mA     304.8 mA
static drop, worst net       1.54%        1.69%
============================ ============ ============

The RAMs count as in the base outline, so these figures are estimates in
the same way. ``make derivative-handoff-base`` and
``make derivative-handoff-eco`` build the derivative's views into
``build/2x2/handoff/REVISION/``, and ``make handoff`` builds them with
the base outline's. The partition's views are the same files in both
outlines.

Hand-off views
--------------

Both levels of both revisions are handed over as views that make builds
from the final databases. ``make handoff-base`` and ``make handoff-eco``
build one revision each into ``build/handoff/REVISION/LEVEL/``, and
``make handoff`` builds both. None of these files is kept in the
repository.

Below, ``final/`` is ``build/LEVEL/final`` for the base revision and
``ECO_BUILD/LEVEL/final`` for the rounding revision.

============================================ ================================================== ======================
view                                         made from                                          corners and modes
============================================ ================================================== ======================
``LEVEL.gds``                                copy of ``final/LEVEL.gds`` from ``flow/gds.py``,
                                             with the partitions merged into the top and the
                                             RAMs as empty boxes
``LEVEL.lef``                                ``write_abstract_lef`` in ``flow/views.tcl`` on
                                             ``final/LEVEL.odb``
``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``   ``write_timing_model`` in ``flow/views.tcl`` on    SS, TT and FF, one a
                                             ``final/LEVEL.odb``                                session, functional
``LEVEL.v``                                  copy of ``final/LEVEL.v`` from ``flow/final.tcl``,
                                             without taps and fill
``LEVEL.spef``                               copy of ``final/LEVEL.spef`` from                  one for every corner
                                             ``flow/final.tcl``
``LEVEL_func_standard.sdc``,                 ``write_sdc`` in ``flow/mode_sdc.tcl`` on          functional at 1.0 GHz
``LEVEL_func_fast.sdc``, ``LEVEL_shift.sdc`` ``final/LEVEL.odb`` with the mode's constraints    and at 1.1 GHz, scan
                                             at the grade's period and budgets                  shift (both grades)
============================================ ================================================== ======================

- The partition's LEF and Liberty are copies of its own views, from
  ``build/tap_group/views`` (which the top's build reads) in the base
  revision and from ``ECO_BUILD/tap_group/views`` in the rounding
  revision. The top's are written by the same script, which then reads
  the partition's views of the same revision and corner.
- The Liberty is written from the functional constraints without the
  inputs' driving cells, which would otherwise be counted into every arc.
  Each corner has a session of its own, because with several corners
  loaded the fast view takes the slow clock-to-output.
- The kit's extraction rules hold a single corner, so one SPEF serves SS,
  TT and FF. It is OpenROAD's extraction of the final DEF with the
  platform's via resistances, as the sign-off extracts it, and the
  Liberty sessions read the same file.
- Each part is sold at one of two speed grades, and the layout and its
  Liberty, netlist and SPEF serve both. The functional SDC comes once for
  each grade (``_standard`` at 1.0 GHz, ``_fast`` at 1.1 GHz), and its
  first line names the grade and the ``clk`` period. Scan shift runs at
  100 MHz at both grades and has one SDC.
- Each SDC is written with the slow and fast corners loaded, as the final
  stage writes its own, so every port budget names the register nearest
  the mean clock arrival (``-reference_pin``) and no sign-off helper is
  needed to read it. The constraints keep the driving cells and the 5 fF
  loads. The fast grade's functional SDC of the base revision is
  identical to the final stage's.
- The Liberty relates the AXI ports to ``clk``, because ``cfg_clk`` is
  generated inside the block and the view carries no generated clock. A chip
  timer that reads it checks them at every ``clk`` edge, which is stricter
  for setup than the block's own constraints.
- The hand-off target reads every view back once, and fails when one
  does not read or when the LEF, netlist and Liberty disagree on the pin
  count. The result
  lines are in ``build/handoff/REVISION/work/LEVEL_readback.txt``.

The RAM ``fakeregfile_128x64`` has a typical Liberty only, which is read at
every corner with a 10% derate in the constraints. Every RAM arc in the SS
and FF Liberty of either level is therefore an estimate:

====================================== ========================================== ===========================================
arcs                                   views                                      path
====================================== ========================================== ===========================================
setup and hold of ``cand_ready``       ``torus_nme_SS.lib``, ``torus_nme_FF.lib`` into the queue RAMs
none                                   ``tap_group_SS.lib``, ``tap_group_FF.lib`` every port of the partition meets a
                                                                                  register before or after a map RAM
====================================== ========================================== ===========================================

The list comes from the read-back of the base revision, which traces each
port's fan-out and fan-in to its first registers. The partitions' scan
ports at the top are timed through the partition's own view and reach no
RAM.

Revisions
---------

Both revisions ship. The base revision truncates in the mean and variance
updates, and the rounding revision rounds to nearest. The base revision
tapes out first. The rounding revision is a metal-only change of it, made
on spare cells that the base carries at both levels, so it reuses every
base mask below the first via. A chip build takes
the base revision by default, because the rounding revision moves
detection thresholds that have been qualified on the inspection tools
already installed.

- ``make handoff`` points ``build/handoff/chip`` at ``build/handoff/base``.
  ``make handoff REVISION=eco`` points it at the rounding revision.
- The rounding revision's final databases and partition views are read
  from ``ECO_BUILD`` (``build/eco`` unless given). Its top is the base
  top's layout with the rounding partition's GDS merged in, and its top
  Liberty is written with the rounding partition's views.
- ``make handoff`` was run on the build of the release sign-off (commit
  ed16dc8, run record "Release sign-off") and read every view of both
  revisions back.

Masks of the rounding revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-masks`` compares the two revisions' GDS layer by layer, each
level flattened, and fails if a mask outside V1 to V3 and M2 to M4
changed. The top's own layout is the base's, so its changes are those of
the four partition placements.

========= ====================================== ==========================================
level     masks changed                          masks kept
========= ====================================== ==========================================
tap_group V1, M2, V2, M3, V3, M4                 every base layer, M1, V4, M5, V5, M6
torus_nme V1, M2, V2, M3, V3, M4                 every base layer, M1, V4 to V8, M5 to M9
========= ====================================== ==========================================

The figures come from the release sign-off's build (run record "Release
1.2 sign-off"). A chip build of the rounding revision therefore needs six
new masks against the base: the first three vias and the metals M2 to M4.
