Spare cells in the base revision
================================

Release 1.2 puts spare cells into the base revision at both levels, so
that the rounding revision, and later fixes, can be taken as metal-only
changes. The plan is the specification's section "Spare cells". The
spares stage (``flow/spares.tcl``, stage 5) runs after global placement
and ahead of the scan stitch. It places the targeted sets on anchors that
the patch script finds on the global placement
(``build/tap_group/4_global_place.anchors``), and the generic clusters on
a grid of bins of the level's pitch.

What the stage placed
---------------------

From the stage's logs on the build of commit 02901be::

    tap_group: 30 generic clusters in a grid of 5 x 6 bins
    tap_group: 822 cells (192 targeted, 630 in clusters), 84.5 um2
    tap_group: distance from the anchor 0.72 um on average, 1.60 um at most
    torus_nme: 70 generic clusters in a grid of 20 x 8 bins
    torus_nme: 1470 cells (0 targeted, 1470 in clusters), 152.1 um2

The counts include the tie cells: 214 in the partition and 350 at the top,
one for every 8 input pins of a group. The top's clusters lie along the
south strip and in the columns west and east of the partitions. The 10 um
channels between the partitions have no rows, so they get none.

.. image:: units_tap_group.png
   :width: 400

The picture of the partition (``make pictures``) shows the partition's units in their
colours and the spares in blue: the 30 clusters on their grid and the
eight targeted sets, two to a pipeline, each beside its loop.

Builds that decided the stage
-----------------------------

Each row is the partition from synthesis to its final database, timed on
the final extraction by the flow's own report, at 8 threads.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - spares (um2)
     - cell area
     - setup / hold
     - hold buffers (placed)
   * - release 1.1
     - no spares
     - 0
     - 3,236.6 um2
     - +40.4 / +5.2 ps
     - 347
   * - 1
     - one tie cell for each group, sets on the mean of the loops'
       low result registers
     - 76.8
     - 3,490.6 um2
     - +24.4 / +6.1 ps
     - 2,206
   * - 2
     - as 1, spare flops left out of the RAM clock aim
     - 76.8
     - 3,333.6 um2
     - +89.4 / +5.4 ps
     - 371
   * - 3
     - tie cells of at most 8 pins
     - 84.5
     - 3,316.1 um2
     - +54.8 / +5.8 ps
     - 337
   * - 4
     - sets on the patch's own anchors
     - 84.5
     - 3,338.6 um2
     - +89.8 / +5.2 ps
     - 324

In build 1 the spare flops, whose clock pins are tied low, entered the
mean register arrival from which the clock tree stage aims the RAMs'
clock pins. Their arrival is minus infinity, so the aim became minus
infinity, every RAM was hung on the latest leaf (clock pins at 277 to
292 ps against the registers' 195 ps), and hold repair put 2,204 buffers
on the RAM paths. The clock tree stage and the partition's latency view
now leave out registers with no clock arrival.

Builds 2 to 4 differ in where the partition's placement-stage repair
ends. With 75 to 78 ps of setup slack at its start, the repair either
takes back all of its steps as worse in full timing (builds 2 and 4,
``RSZ-9930``) or keeps a round of buffer removal and downsizing (build 3,
-0.4% of area). That alone moves the cell area by about 22 um2 between
builds whose spares differ only in place. Build 4 is the release's, with
11.4 um2 left under the goal of 3,350 um2. A single tie cell for a whole
group held up to 48 pins; the tie fanout of 8 keeps each tie net short
for a later change, at 7.7 um2 more.

The anchors of build 4 are the mean of the adder cells that take the new
carries and the nearest cell of each operand net, as the patch script
finds them. They lie 2 to 4 um from the register means of build 3. On
build 4 the mapping of the rounding change found every net of a patch
cell within 30.8 um of its spare, 3.7 um on average.

Checks on the base with spares
------------------------------

``signoff run signoff/tap_group.toml --only logic,timing,placement`` on
build 4 passed every item it ran (placement, size, structure, equiv, rtl,
crossings, parasitics, electrical, slack, corners, exceptions,
constrained, clocks, sdc). The unused spares, with their open outputs and
tied inputs, need no entry in the configuration. The project's scan
checks count the spare flops apart by their ``spare_`` prefix and fail a
spare flop that sits on a chain.

The top, on the same commit, came to 2,464.2 um2 (goal 2,800 um2) and
+80.3 / +5.5 ps in the flow's own final report, with 1,382 post-route
hold buffers against 1,925 in release 1.1.

Not run here: the whole sign-off of either level (see the release's run
record), and any change that uses a generic cluster or a spare flop.
