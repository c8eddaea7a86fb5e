Speed grades: closure
=====================

Release 1.3 builds every layout against the fast grade's constraints
(0.909 ns) and signs it off at both grades. The trial of the 1.2 layouts
(run record "Speed grades: trial of the 1.2 layouts at 0.909 ns") gave the
classes that failed or nearly failed, and the specification's closure plan
("Closure plan at 0.909 ns", as reviewed in the design review's "Speed
grades") gave a fix for each. Each step below is a full rebuild of the
levels it touches (``make THREADS=8 gds-tap_group gds-torus_nme``, then
the rounding revision), judged by the sign-off's ``timing`` group at the
fast grade (``--only timing``) or, where said, by the flow's final report.
The last row is the layout of the release build (commit 03594c7, whose
flow is that of 869d0d3), signed off whole at both grades (run record
"Release 1.3 sign-off").

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - partition setup / hold
     - top setup / hold
     - rounding partition
     - cell area
   * - 1.2 layouts (trial)
     - b1be8e7
     - -1.1 / +5.5 ps
     - +2.1 ps own paths, ``min_period`` -1.2 ps
     - -51.9 ps
     - 3,338.6 / 2,464.2 um2
   * - 1: synthesis and repair at 0.909 ns
     - 9d70453
     - +35.2 / +5.0 ps
     - +44.4 / +5.1 ps, IR 2.58% (fail)
     - no route, later -8.7 ps
     - 3,341.3 / 2,474.4 um2
   * - 2: loop margin of 60 ps
     - c61f883
     - +49.6 / +5.2 ps, loops +100.5 ps
     - not built
     - +49.6 / +5.2 ps
     - 3,363.3 um2
   * - 3: placement repair on failing paths
     - merge of 5945a45
     - +27.3 / +5.1 ps, loops +83.6 ps
     - not built
     - held route failed
     - 3,369.5 um2
   * - 4: top grid, RAMs on an M5 track
     - 3b7c99e, c059f18
     - unchanged
     - +78.3 / +5.1 ps, IR 2.14%, 0 router markers
     - unchanged
     - 3,369.5 / 2,516.6 um2
   * - 5: held route releases neighbours
     - 869d0d3
     - unchanged
     - unchanged
     - +27.3 / +5.1 ps (82 spares)
     - unchanged

Step 1 moved every class. Synthesis reads the period from the
constraints, and the repairs aim at it. The worst trial path, the P4
square from ``distance_p4`` to ``square_p5``, had 25 stages and 838 ps of
cells, all LVT full adders. On the layout of the last row it has 27
stages and 821 ps, with the second half of the adder tree in SLVT, and
+27.3 ps::

    g_tap[2].u_pipe.distance_p4[2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)    0.2974
    _26807_/SN (FAx1_ASAP7_75t_L)                                     0.6169
    _26835_/CON (FAx1_ASAP7_75t_SL)                                   0.6723
    _27209_/CON (FAx1_ASAP7_75t_SL)                                   0.9837
    g_tap[2].u_pipe.square_p5[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)      1.0184
    data required time                                                1.0458

The base then closed at 0.909 ns, but its loops kept only 38 to 46 ps,
which the rounding revision's spares take (39 to 56 ps on the variance
carry). The review found that a base repaired only to the constraints
leaves no room for the revision, and that once the base is frozen only
metal-only attempts remain (design review, G-F1 and G-F6). Step 2 gives
the loops a margin of their own in the setup repairs: 90 ps of uncertainty
at the clock pins of the 208 loop registers, against the constraints'
30 ps (``flow/loop_margin.tcl``). The loops rose to about +100 ps and the
rounding partition closed at +49.6 ps, for 22 um2 of cells.

Step 3 is the placement repair's fix (run record "Placement repair:
outcome from its inputs"). It repairs only paths under its aim, so the
paths that met are no longer sized for slack as a side effect, and the
P4 square fell back to +27.3 ps while the loops kept +83.6 ps (variance)
and +94.4 ps (mean). Step 4 is the top's grid (run record "Static IR drop
at 1.1 GHz") and the RAMs' place on the M5 tracks: after the partition
grew at 0.909 ns the die widened, the queue RAMs moved with the core's
east edge, and an M5 track came to lie 8 nm inside their pins, where the
router left 523 markers. A track in the pins' middle (12 nm) gave 1,533
markers in the partition. 20 nm, as on every layout that had routed
clean, gave none at either level. Step 5 is the held route of the
rounding revision (run record "Rounding revision at 1.1 GHz").

Classes at 0.909 ns
-------------------

Worst setup slack at the slow corner by class, from the sign-off's
``sta.tsv`` of each run (partition and top alone; none fails):

==================================== ============ ============ ============
class                                1.2 layout   step 1       last row
==================================== ============ ============ ============
partition P4 square                  -1.1 ps      +35.2 ps     +27.3 ps
partition variance loop              +4.0 ps      +37.6 ps     +83.6 ps
partition mean loop                  +17.5 ps     +45.9 ps     +94.4 ps
partition P5 detect product          +47.6 ps     +58.4 ps     +65.4 ps
partition other registers            +46.4 ps     +77.8 ps     +75.5 ps
partition ports                      +119.7 ps    +140.4 ps    +140.3 ps
top collect                          +2.1 ps      +44.4 ps     +242.2 ps
top candidate queue                  +25.1 ps     +51.3 ps     +113.7 ps
top ingress, spine and bin key       +27.0 ps     +66.6 ps     +78.3 ps
top boundary (partition view pins)   +132.5 ps    +168.5 ps    +214.1 ps
top AXI (``cfg_clk``)                +330.6 ps    +330.3 ps    +327.7 ps
==================================== ============ ============ ============

"Partition other registers" is the P3 distance and count class, the worst
of the rest. The top's collect class gained most in the last build: the
top was synthesized again with the new partition views and the pixel
index increment came out shallower. We did not trace why.

Flat timing
-----------

The project's flat check at the fast grade on the step 1 layouts read
+35.2 ps of setup and +5.5 ps of hold, with the partition's classes
setting both. The partition's hold minima were measured again on it, at
the fast corner (specification, "Partition port budgets"):

============ ========== ========== ==========
class        earliest   less 22    minimum
============ ========== ========== ==========
pixel        26.8 ps    4.8 ps     1 ps
map          49.6 ps    27.6 ps    27 ps (was 28)
config       64.1 ps    42.1 ps    31 ps
reset        81.0 ps    59.0 ps    48 ps
scan         11.0 ps    -11.0 ps   0
============ ========== ========== ==========

Every class keeps the smallest arrival over the 1.0 GHz builds and this
one, less the margin, so only the map requests' minimum moved.

The release build (last row of the steps) read again at the fast corner:

============ ========== ========== ========== ===============
class        earliest   less 22    minimum    flat hold slack
============ ========== ========== ========== ===============
pixel        24.9 ps    2.9 ps     1 ps       +30.7 ps
map          53.3 ps    31.3 ps    27 ps      +46.1 ps
config       51.7 ps    29.7 ps    31 ps      +49.0 ps
reset        52.2 ps    30.2 ps    48 ps      +40.0 ps
scan         7.7 ps     -14.3 ps   0          +15.4 ps
============ ========== ========== ========== ===============

The configuration and reset inputs now arrive earlier than on any build
before, 1.3 ps and 17.8 ps inside the margin that their minima assume: the
top's layout moved with its new grid and placement. Flat timing, which
judges the real arrivals, still passes with at least +40.0 ps of hold at
those pins, so no path misses. The minima were not lowered on this build
(29 and 30 ps by the rule), since that needs another build of both levels
and it is the release build; they stay open for the next one. The top's
side of each boundary path fits its 545 ps: the latest arrival at a
partition pin at the slow corner was 424.1 ps (``scan_in``), and the
boundary class above has +214.1 ps on the top's side.

Not done
--------

- No path was repaired by hand, placed by region or given useful skew in
  this release.
- The RAM paths rest on the RAM's typical view at both grades.
