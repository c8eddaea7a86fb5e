First synthesis and placement
=============================

Commit 6011fd4, ``make all`` (synthesis to placement with setup repair,
8 threads, about half a minute for both levels).

Cell counts and the size of a partition
---------------------------------------

The plan lets ``TAPS_PER_GROUP`` be 3 or 4, whichever brings the design
nearer 106,000 cells. We synthesized both levels with 4, and the partition
and top once more with 3 in a scratch build.

============================ ============= ============ =========
figure                       tap_group     torus_nme    all
============================ ============= ============ =========
synthesis, 4 taps a group    19,029        10,351       86,467
synthesis, 3 taps a group    14,380        8,943        66,463
placement, 4 taps a group    19,538        12,858       91,010
============================ ============= ============ =========

With 4 taps a group the placed design is 15,000 cells short of 106,000,
and with 3 it would be 35,000 short, so ``TAPS_PER_GROUP`` stays at 4
(16 taps, 16 Gpixel/s). The clock trees, hold repair and scan buffering
are still to come and add cells. The partition's registers (3,693) are all
kept by name, which costs a few percent of cells.

Placed timing
-------------

Slow corner (SS, 0.63 V, 100 C), scan flops, clock gates, 5% derates, 30 ps
setup uncertainty, ideal clocks, estimated wires.

============ ======== ======== ============ ======= ==========
level        WNS ps   TNS ps   utilization  SLVT    core um
============ ======== ======== ============ ======= ==========
tap_group    +59.3    0        58.3%        2.8%    78.2 x 94.0
torus_nme    +127.7   0        52.5%        0.7%    400.7 x 160.4
============ ======== ======== ============ ======= ==========

The closest partition paths are the squarer (``distance_p4`` to
``square_p5``, +59 ps, about 14 full adders deep), the mean loop
(``gap1_stage[3]`` to ``mean_stage[4]``, +64 ps) and the variance loop
(``gap1_stage[5]`` to ``variance_stage[6]``, +67 ps). Both loops are within
the plan's 5% of the period with room left, so no restructuring was
needed at this stage. At the top the 48-bit index increment in the
collector (+128 ps) and the fan-out of ``cand_ready`` into the queue's
output stage (+136 ps) are the closest.

.. image:: first_placement_tap_group.png

.. image:: first_placement_torus_nme.png

Not checked here: hold, the clock trees, routing and parasitics. The
partition's timing views used at the top came from its placed database
with ideal clocks, so the top's figures are estimates.
