RAM grid from the pin edge
==========================

Release 1.6 found rule M4.S.2 inside the partition: in the mirrored (MY)
west RAM stack the RAM grid's last M5 strap stood on the pin column, and
the M4 enclosure of its via on a supply pin stood 34 nm from a signal
pin's M4 access wire (run record "M4 spacing at the mirrored RAMs'
pins"). This release lays the RAM grid from each RAM's pin edge and
rebuilds both levels of both outlines and both revisions.

Fix
---

The power grid stage now finds the pin edge of the RAM from its signal
pins (all on the RAM's own west edge) and the orientation of each
instance, and defines one macro grid per pin side. The settings' M5
offset (0.4 um) is read from the pin edge, and the ground strap comes
first from there. An unmirrored RAM keeps release 1.6's straps exactly. A
mirrored RAM gets their mirror image: the first strap from its west edge
lies 0.016 um in, power first, so the ground strap nearest the pins is
centred 0.4 um inside the pin edge and its via's M4 ends 0.244 um from
it, 0.220 um from the access wires. The stage's log reads::

    power grid: RAMs in MY have their pins on the east edge; M5 straps -width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.0160 -starts_with POWER
    power grid: RAMs in R0 have their pins on the west edge; M5 straps -width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.4 -starts_with GROUND

The pictures show the same 2 x 1.5 um of the partition at the west stack's
pin edge (x 8.4 to 10.4 um, y 52.2 to 53.7 um), with M4 in blue, V4 in
white and M5 in red, drawn by ``scripts/gds_zoom.py`` from the final GDS
of release 1.6 and of this release. Before, the last strap's two-cut vias
stand next to the access wires; after, the straps end 0.22 um short of
them.

.. image:: ram_pin_edge_16.png

.. image:: ram_pin_edge_17.png

The top's queue RAMs are unmirrored in both outlines (pins west). Their
grid is unchanged: the SPECIALNETS of both tops' final DEFs equal release
1.6's line for line.

The final stage's narrowing of the grid vias' M4 enclosure is still
needed. Every grid via under a whole strap on a RAM supply pin is still
built as ``VIA45_1_5_58_58``, whose M4 enclosure is 0.096 um tall, four
minimum widths, which rule M4.W.3 forbids (run record "IR drop at full
rate"). The vias under the strap that overhangs a RAM's far edge have two
cuts and an enclosure as tall as the cuts already. The step narrows
exactly the one tall via kind, 2,640 vias in the partition and 1,320 at
each top's queue RAMs, as in release 1.6, and nothing else.

The whole class
---------------

``scripts/ram_pin_reading.py`` reads every M4 shape of a grid via on a
RAM supply pin (the RAM's pins put in place from its abstract, at any
depth of the GDS) against every other M4 shape within 0.3 um of the RAM,
and counts the vias that stand under 40 nm beside another shape, or under
40 nm from its corner only:

======================================= ================ ================
GDS                                     release 1.6      this release
======================================= ================ ================
partition, base                         24 / 26          0 / 0
partition, rounding                     24 / 26          0 / 0
torus_nme, base and rounding            96 / 104         0 / 0
torus_nme_2x2, base and rounding        96 / 104         0 / 0
======================================= ================ ================

Each figure is beside / corner to corner, over 2,816 grid via M4 shapes
in a partition and 12,672 in a top. The queue RAMs read 0 in both
releases. Every place of release 1.6 lies on the two west RAMs of a
partition, 12 on each.

The partitions of earlier releases were rebuilt from their own layout
commits with their own Makefiles (partition GDS only, 0 router markers
each; release 1.5's DEF equals release 1.6's) and read the same way:

======== ======== ============================ =========== ================
release  commit   RAM grid M5 width / pitch    narrowing   places
======== ======== ============================ =========== ================
1.0      ed16dc8  0.12 / 2.16 um               no          0 / 0
1.1      ef9d082  0.12 / 2.16 um               no          0 / 0
1.2      b1be8e7  0.12 / 2.16 um               no          0 / 0
1.3      03594c7  0.12 / 2.16 um               no          0 / 0
1.4      88a8304  0.12 / 2.16 um               no          0 / 0
1.5      3462dda  0.312 / 1.08 um              yes         24 / 26
1.6      ad6958e  release 1.5's partition      yes         24 / 26
======== ======== ============================ =========== ================

The grid script itself is the same at every commit. With 0.12 um straps
at 2.16 um the last pair of a mirrored RAM ends 1.31 um from its pin
column, and the next pair falls outside the RAM. Release 1.5's denser
straps (run record "IR drop at full rate") brought the last strap onto
the pin column.

Why the partition's own DRC passed
----------------------------------

The record of release 1.6 put this down to the sampled windows alone.
That is only half of it. Release 1.6's partition run took the window over
the pin column of the lower west RAM (window 34, x 8.95 to 17.90 um, y
48.2 to 57.8 um), and the deck's marker file for that window lists M4.S.2
there, but the run's ``violations.txt`` has none, and the check passed.
At the partition the RAM is a black box taken as its LEF pins, so the
narrowed enclosure lies inside the RAM's own VDD pin shape, which ends
24 nm from the signal pins by the RAM's abstract. At a top the RAM has no
pin shapes in the partition's GDS, and the enclosure itself faces the
access wire. The base top's release 1.6 draw took no window over a
partition's west pin column at the RAMs' height.

Further DRC draws
-----------------

The sign-off's DRC checks 36 of the partition's 90 windows (9 x 10
windows of 8.95 x 9.64 um) and draws others with ``--seed``. The windows
that a run took are the window GDS files in its ``drc`` folder, and
``scripts/drc_windows.py`` places each on the die's grid from the extent
of its via shapes. Seeds 3 to 22 were first started only until their
windows were written, and their decks stopped there. Over those 20 seeds,
seed 2 and the default draw, 13 windows were never taken: the 12 that lie
over a RAM with no row of cells (column 0, rows 3 to 8, and column 8, rows
4 to 9, counted from the south-west) and the south-west corner. We did not
read how the sign-off chooses its windows. Seven seeds that
together with the default draw cover the other 77 windows (14, 4, 3, 10,
7, 11 and 12) then ran in full at both revisions, and seed 2 at the base
revision, each with ``--only drc --seed N`` in a folder of its own, side by
side with two threads each:

=================== ============ ==================== =========================
revision            draws        windows taken        judged markers
=================== ============ ==================== =========================
base                9            77 of 90             0 in every draw
rounding            8            77 of 90             0 in every draw
=================== ============ ==================== =========================

The draws count the release run's own default draw. Every run passed
``drc`` (3 of 3 items) in 877 to 1,186 s. The windows wholly over the RAMs
hold the RAM grid's straps and vias and the RAM's LEF pins only. The
sign-off's DRC does not reach them at this level, and the reading above
is what stands for them.

Each top outline at its base revision was drawn four more times besides
its release run, with seeds 2 to 5 and two or three threads each, at the lowest
priority beside the release runs:

=================== ============= ==================== ===================== ================
outline             draws         windows taken        pin-column windows    judged markers
                                                       at the RAMs taken
=================== ============= ==================== ===================== ================
torus_nme           5             345 of 697           8 of 32               0 in every draw
torus_nme_2x2       5             322 of 676           15 of 32              0 in every draw
=================== ============= ==================== ===================== ================

A pin-column window is one that holds a partition's west RAM pin edge at
the height of its RAMs, where release 1.6 had its places. Seeds 4 and 5
ran on the final layouts. Seeds 2 and 3 ran on the layouts before the
top's test-net repair (run record "Release 1.7 sign-off"), which differ
from the final ones only in what the post-route stage changed, and hold
the same partition GDS. Every run passed ``drc`` (3 of 3 items).



Changes against release 1.6
---------------------------

The final DEFs of this release's dev build were read against release
1.6's (COMPONENTS, SPECIALNETS and NETS, fill and decap cells apart). The
release build's final DEFs equal the dev build's.

In the partition, at both revisions, the grid moved as intended: 824
lines of SPECIALNETS differ, all of them M5 straps and their vias over the
two west RAMs, with the same count of shapes on every layer. Placement is
the same through the clock tree. From global route on it is not. The
setup repair at global route moves cells off the supply rails that sag
most, and with the new RAM grid it moved 42 cells instead of 24. After
that every stage starts from a different layout: the final partition has
389 cells moved, 91 resized and one buffer fewer than release 1.6, and
5,352 of its 24,574 nets are routed differently. Its timing views moved
with it. Over the 1,226 arcs of the slow view, the first table entry
moved by 1.6 ps on average and by 17.4 ps at most (the clock to
``map_rsp_rdata[27]``); 146 arcs moved by more than 5 ps.

The top's synthesis reads the partition's timing views, so it gave
another netlist: 10,366 cells against 10,388, with the same 3,057
registers, and the sign-off's equivalence check passes on it. The RTL,
the constraints and the top's scripts did not change. Both outlines' tops
were therefore placed and routed anew. Their SPECIALNETS equal release
1.6's, and almost every cell moved (base outline: 14,845 moved, 6,385
resized, 1,014 added and 1,490 removed, mostly buffers). The rounding
revision took the same spares as on release 1.6's base: 81 spares taken,
38 replaced cells left in place, 20 loads moved and 240 nets routed on M2
to M4.


Timing, power and drop
----------------------

From the release runs of both releases (run records "Release 1.6
sign-off" and "Release 1.7 sign-off"), at 1.0 / 1.1 GHz:

=============================== ================ ================
figure                          release 1.6      release 1.7
=============================== ================ ================
partition setup slack, ps       +122.4 / +31.4   +123.2 / +32.2
partition hold slack, ps        +5.5             +5.5
partition power at full rate    44.91 / 49.35 mW 44.91 / 49.35 mW
partition static drop           0.273 / 0.300%   0.272 / 0.300%
partition cell area, um2        3,378.8          3,377.9
torus_nme setup slack, ps       +105.9 / +50.9   +113.7 / +54.8
torus_nme power, mW             193.99 / 213.16  193.88 / 213.03
torus_nme static drop           2.17 / 2.38%     2.17 / 2.38%
torus_nme_2x2 setup slack, ps   +119.7 / +64.7   +111.8 / +56.8
torus_nme_2x2 power, mW         194.10 / 213.27  194.20 / 213.38
torus_nme_2x2 static drop       1.54 / 1.69%     1.54 / 1.69%
=============================== ================ ================

The partition's worst drop stays at a clock buffer in the rows (1.91 mV
on VDD at ``clkbuf_leaf_7__03956_`` at 1.0 GHz), not at the RAMs, so
moving the RAM grid's straps by up to 0.38 um left it within 0.001 of a
point, well inside the 0.5% share.

