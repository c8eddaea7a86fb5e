Square derivative: arrangement and closure
==========================================

The derivative ``torus_nme_2x2`` places the top's synthesized netlist and
four copies of release 1.5's partition in a square outline (the
specification's section "Square derivative"). Only the top's layout is
new. Every figure below is at the fast grade's constraints (0.909 ns),
which the flow builds against, unless a grade is named.

The base outline did not move. A clean clone of c6be136, which holds the
derivative's settings and the changes to the shared scripts, rebuilt both
levels of the base from synthesis. Both final DEFs are byte for byte
release 1.5's (``cmp`` against the release 1.5 build), and both GDS files
are equal to release 1.5's cell for cell (``scripts/checks/gds_frozen.py``).
The GDS files differ only in the writer's time stamps.

First placement
---------------

The first arrangement was placed stage by stage from the scripts of
81b4e1f (run outside make, four threads) and judged at global placement,
placement, clock tree and global route against the base top's stages:

============================== ================ ================
stage                          base             derivative
============================== ================ ================
global placement, WNS          +14.7 ps         -140.6 ps
global placement, overflow     0.0909           0.0946
placement, WNS                 +55.7 ps         +96.1 ps
placement, cells resized       2,671 (171 Vt)   7,092 (1,855 Vt)
partition pin, on the tree's   264.0 ps         243.9 ps
worst skew path
top register, on that path     478.9 ps         455.4 ps
global route, WNS / hold       +45.4 / -60.3 ps +35.1 / -54.8 ps
global route, edges over       15, all with     19, all with
the adjusted capacity          free tracks      free tracks
============================== ================ ================

The global placement's worst path ran from ``u_binkey1.threshold_q[3]``
to ``u_binkey1.tap_key[9]``. The register drove nine comparator gates
over 32.3 fF with a 414 ps edge, because global placement had spread the
bin key's gates 20 to 40 um into ``u_group1``'s area, as it may at low
density over a fixed macro. Legalization moved them out, and the
placement stage's repair ended at +96.1 ps. It resized many more cells
than the base, because it started from the worse estimate. The clock
reached the partition pins 20 ps earlier than in the base. The route had
no overflow. We took the arrangement to detailed routing.

.. image:: first_placement_torus_nme_2x2.png

The picture shows the first placement at 0.4 um a pixel. The ingress
(green) and the spine's first stage (yellow) stand in the west column at
the strip's corners, next to the pixel pins. The bin keys (cyan) gather
at the ends of each partition's port face and beside the channel, the
host units (dark green) in the middle band west of the centre, and the
collector (magenta) and queue (red) beside the RAM stack.

Closure steps
-------------

Each step was built from a clean clone of its commit with make, and read
in the router's marker report, the final stage and the project's checks.

========= ============================================================= =============================================
commit    change                                                        result
========= ============================================================= =============================================
f9c7227   first route                                                   420 V6 cut-spacing markers on VSS at y = 158
e2deffd   M6 straps half a pitch off the base's                         56 V6 markers at the RAMs' lower edges
fef1669   RAM stack moved by rows until no M6 pair lies just outside    28 V6 markers at the upper RAM
          a RAM edge
cba83c3   the rule takes any pair wholly outside an edge within a halo  0 markers; flat check fails the cfg minima
b4fd585   hold repair margin of 40 ps at the partitions' clock pins     0 markers; every project check passes
========= ============================================================= =============================================

The router left 420 markers after eight rounds, every one a V6 cut
spacing on VSS at y = 157.9 to 158.2 um, at the crossings of the north
partitions' own M7 straps with a core M6 strap. That strap stood 0.57 um
outside the partitions' south edge, where the partition grid, which
reaches over the partition's boundary, put a second via array beside the
core grid's. In the base row no pair stands so near a partition edge.
Half a pitch over, that pair lies inside the partitions and the next one
2.6 um clear.

The next route left 56 markers of the same kind on VDD under the two RAMs'
lower edges (y = 91.1 to 91.6 and 128.9 to 129.4 um), where the RAM grid's
M7 straps reached a core M6 pair 1.0 to 1.3 um below each RAM. The
floorplan now moves the stack by whole rows from the strip's centre until
no pair lies outside a RAM edge within one halo of it. With a tolerance of
0.3 um the upper RAM still kept a pair 0.2 um below its edge (28 markers),
so the rule now takes every pair wholly outside the edge. The stack stands
5 rows below the centre, and the route closes with no marker.

The project's flat timing check then failed the partition's hold minima:

=============== ============================================ ========== ========
class           earliest arrival, fast corner                minimum    room
=============== ============================================ ========== ========
cfg (shift)     +31.9 ps, ``u_group1/cfg_min_count[8]``      20 + 22 ps -10.1 ps
=============== ============================================ ========== ========

The host units stand nearer the partitions than in the base row, and the
top's hold repair works against the partition's timing view, where that
input still had 27.8 ps of hold slack (the review's finding S-F1). The
derivative's hold repair now sees 48 ps of hold uncertainty at the four
partition clock pins against the constraints' 8 ps. The post-route repair
found 446 ends to fix and changed 1,223 cells, and the minima now hold at
the fast corner in both modes:

=============== ====================================================== ========
class           earliest arrival                                       room
=============== ====================================================== ========
tap             +31.6 ps, ``u_group1/tap_diff[12]`` (func)             +13.6 ps
map_req         +49.2 ps, ``u_group0/map_req_wdata[23]`` (func)        +12.2 ps
cfg             +46.1 ps, ``u_group3/cfg_min_count[9]`` (shift)        +4.1 ps
rst_n           +104.9 ps, ``u_group1/rst_n`` (func)                   +57.9 ps
=============== ====================================================== ========

Against the base
----------------

From the build of 34812f7 (layouts equal to b4fd585's) and partial
sign-off runs on it, the base from release 1.5's sign-off:

===================================== ================ ================
figure                                base (1.5)       derivative
===================================== ================ ================
die                                   403.8 x 163.1 um 256.3 x 256.5 um
die area                              65,853.7 um2     65,736.8 um2
width over height                     2.476            0.999
spine reach from the pins, at most    310.4 um         230.0 um
spine reach from the pins, mean       133.7 um         71.5 um
spine nets, routed wire               45,061 um        38,795 um
routed wire, all nets                 309,013 um       342,378 um
vias                                  182,866          191,975
clock insertion, at most (slow)       455.3 ps         411.4 ps
clock skew (slow)                     53.4 ps          58.9 ps
clock-path slew, at most              66.4 ps          64.6 ps
setup, 1.0 / 1.1 GHz (sign-off)       +105.9 / +50.9   +119.7 / +64.7
hold (sign-off)                       +5.2 ps          +5.2 ps
flat setup, 1.0 / 1.1 GHz             +107.5 / +31.3   +119.7 / +31.3
flat hold                             +5.2 ps          +5.1 ps
top cells, area                       2,475.6 um2      2,512.3 um2
SLVT share of the top's cells         4.1%             6.3%
power at full rate, 1.0 / 1.1 GHz     193.99 / 213.16  194.10 / 213.27 mW
static drop, 1.0 / 1.1 GHz            2.17 / 2.38%     1.54 / 1.69%
===================================== ================ ================

The spine's reach is the Manhattan distance from the pixel pins to each
of the spine's 748 registers (``make layout-compare``). The spine's
farthest register moved in from 310 to 230 um, less than the plan's 200
against 360 um, and its mean reach halved. Its routed wire fell by 14%
only, because the ingress and the spine's first stage stand near the pins
in both layouts and the wire that remains is the fan-out of the last
stage into the bin keys. The derivative routes 11% more wire in all:
M5 grows by 14,800 um and M7 by 12,400 um, the vertical runs of the host
bus up the west column, of the channel's nets and of the configuration
and map wires into both rows. The clock reaches its latest sink 44 ps
sooner, and its skew is 5.5 ps wider.

Placed cells of the top by origin (``scripts/cell_breakdown.py``):

===================================== ======== ==========
cells                                 base     derivative
===================================== ======== ==========
synthesized gates                     7,323    7,259
port buffers                          552      486
design-rule repair buffers            93       328
setup repair buffers and gates        2,434    2,604
hold buffers                          1,543    1,321
clock tree buffers                    213      236
spare cells and their ties            1,470    1,659
placed cells                          16,914   17,175
===================================== ======== ==========

The derivative needs more design-rule buffers on its long vertical nets
and fewer hold buffers, in spite of the repair margin at the partition
inputs. Its spare grid has 79 clusters against 70, because the side
columns are free core.

The top's sign-off groups were run on this layout one at a time, each
in its own folder: placement, grid, macros, routing, power and ir at
1.1 GHz, power and ir at 1.0 GHz, and size, structure, equiv, crossings
and lvs at 1.0 GHz, all PASS. The timing groups (slack, electrical,
corners, parasitics, clocks, constrained, exceptions, sdc) passed at
1.1 GHz on the layout before the hold repair margin. These partial runs
read the partition's runs described below. The whole sign-off of all
twelve configurations is in the run record "Release 1.6 sign-off".
For these partial runs the partition's GDS and sign-off runs were copied
in from the release 1.5 build, whose partition DEF is byte for byte this
build's and whose GDS is equal to it cell for cell, so that the top counts
each partition at its own run's power.
