Top from placement to GDS
=========================

``torus_nme`` was placed again on the views of the routed partition and
taken through the clock tree, global and detailed routing on M2 to M7,
fill and the GDS merge, with the four partition placements and the
partition's GDS merged into it. The queue RAMs have no layout and stand
as black boxes. The flow from synthesis to GDS takes about a minute on 4
threads, and detailed routing 3 to 20 s.

Wires into the partition's obstruction
--------------------------------------

The first detailed route of the top ended with 6,116 markers, nearly all
on M5, M6 and V6 along the south edge of the partitions (y = 65.34 um).
From the router's report::

    violation type: Short
        srcs: net:_03354_ inst:u_group0
        bbox = (35.5730, 65.3440) - (35.6510, 65.3760) on Layer M6

The partition's clock pin stood half below its die (-0.042 to +0.042 um),
and the abstract's obstructions, drawn over the bounding box of all
shapes, therefore reached 42 nm below the partition on every layer. A
wire coming up on M5 to a pin at the partition's edge met that
obstruction first, so the router climbed to M6 and M7 and came down onto
the pin inside the partition. With the clock pin placed on a track inside
the die (see "Partition from placement to GDS"), the obstruction starts
at the partition's edge, and the same route closed with no marker.

Clock tree
----------

The tree is the tree builder's own, bounded in skew by the option in
``tools/tools.mk``. It balances the top's registers and RAMs against the
partitions' clock pins using the insertion delay in the partition's
timing view. Traced back from the partition pins, it has the plan's
shape: three buffers carry the clock from the south-west pin to the top
of the strip near its centre (at 55, 129 and 173 um), the tree then splits
into a west and an east branch (at 111 and 263 um), and each partition pin
has a leaf buffer of its own, six buffers from the pin in all. The top's
registers hang six levels further down. The trunk was not placed by hand,
so its buffers stand where the tree builder put them, and the two pairs
of partitions are not driven alike (one shared buffer in the west, one
buffer each in the east).

======================================== ============ ============
clock arrival, extracted                 slow         fast
======================================== ============ ============
partition clock pins                     215 to 249   130 to 153
top registers, late arrival              423 to 450   254 to 274
every sink of both levels, flat          393 to 449   236 to 273
skew across both levels, flat            55.7         37.4
======================================== ============ ============

Times are in ps. The flat figures come from the project's own flat
timing check, which reads both levels' netlists and parasitics. Every
sink is within 449 ps, the partition pins within 249 ps of the 350 ps
budget, and the ``cfg_clk`` registers within 431 ps.

Hold margin at the top
----------------------

With a hold margin of 5 ps, the project's flat timing check missed hold
by 4.9 ps at the fast corner, on the paths from the pixel inputs into the
ingress registers. The port budgets count from the mean clock arrival,
which flat timing takes over the registers of both levels, and that mean
lies about 16 ps before the top's own. The top's hold margin is now 20 ps.
Hold repair after the tree then added 3,378 buffers instead of 1,837, and
2,289 more after global routing. The utilization rose from 53.5% to 53.8%.

================ ========== =========== ========== ========== =========== ==========
stage            margin 5   margin 5    margin 5   margin 20  margin 20   margin 20
                 WNS ps     hold ps     markers    WNS ps     hold ps     markers
================ ========== =========== ========== ========== =========== ==========
clock tree       +20.2      +6.3        .          +20.2      +15.8       .
global route     +37.4      +9.0        .          +34.0      +20.0       .
detailed route   .          .           0          .          .           0
final            +26.4      +7.9        0          +32.6      +17.3       0
flat timing      +34.6      -4.9        .          +34.6      +3.2        .
================ ========== =========== ========== ========== =========== ==========

Global routing reported no overflow. Some gcell edges went over the
adjusted capacity with free tracks left (251 at margin 5, 18 at margin
20), all just below the partitions' south edges.

Supply sources
--------------

The IR check feeds the top at modelled bumps. ``flow/bumps.py`` writes
them into ``signoff/torus_nme.toml`` from the grid's DEF: a chessboard of
VDD and VSS bumps on a 50 um pitch (8 columns and 3 rows, centred on the
die), each with a 16 um pad and four points along each M9 strap of its
net under the pad. The columns stand midway between a VDD strap and the
VSS strap beside it.

Sign-off
--------

The first whole run of the top (22 minutes, 5.8 GB, ``--record``) gave::

    SIGNOFF FAIL torus_nme (not signed off): 21 passed; failed: design, mutants, gatesim,
    structure, crossings, ir, electrical; open: levels

Setup slack was +42.2 ps at the slow corner and hold slack +17.2 ps at the
fast corner, in both modes, with no router or DRC marker and LVS passing.
The clock latency was 409 ps at the slow corner, the clock skew 15.7 ps and
the skew of the port registers 8.2 ps. The failures and what followed:

================== ============================================= ==============================================
check              finding                                       action
================== ============================================= ==============================================
electrical         ``rst_n`` meets logic with no buffer          timing repair had removed the buffer that
                                                                 placement put there; port buffers are now
                                                                 kept from the clock tree stage on
structure          ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``   listed under ``[[allow]]``: the interface
                   are unread                                    ignores them
design             ``tap_group`` missing from the design's       pending; the design file is not the back
                   macros                                        end's
crossings          raw ``rst_n`` reaches the partitions'         pending; synthesis maps the reset bypass
                   ``rst_n`` in functional mode                  mux into an OA222 that ``rst_n`` also feeds
ir                 8.4% on VDD, 7.5% on VSS (limit 2.5%)         pending; see below
gatesim            the synthesized netlist fails from random     pending; the final netlist passes
                   starts (AXI outputs high in reset)
mutants            24 of 30 caught (bar 85%)                     pending, for the testbench
levels             the partition's run is OPEN                   follows from ``tap_group:mutants``
================== ============================================= ==============================================

IR drop
-------

The drop at the top is 58.9 mV (8.4%) on VDD and 52.8 mV (7.5%) on VSS at
0.7 V, against the top's share of 2.5% (17.5 mV). The four partitions
draw 147 of the 175 mW, and the drop at their M6 supply pins is 41 to
49 mV, against 7 to 18 mV in the middle of the south strip. The worst
point is the south-east queue RAM, about 13 um east of the last bump
column. We also tried each net on its own 50 um grid, the two grids half a
pitch apart (twice the bumps, ``--only power,ir``): VDD then read 10.4%
and VSS 9.0%, worse at the partitions. The chessboard is the plain reading
of bumps on a 50 um pitch, and it stays. More bumps did not help, so most
of the drop lies in the grid between M9 and the partitions' pins, which
this work did not change.

.. image:: final_torus_nme.png
