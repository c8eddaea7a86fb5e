Top placement along the data flow
=================================

At 4abcee7 the top ``torus_nme`` was placed with no guide, and its placement
did not follow the plan. From the placed DEF, the median register x of
each unit was:

- the test and reference bits of both spine stages at 32 to 72 um for every
  group, and the four bin keys at 82 to 98 um, while ``u_group2`` starts at 206.4 um and
  ``u_group3`` at 296.9 um,
- ``u_axil`` at 123 um, ``u_clkgen`` at 85 um and ``u_map_bridge`` at
  142 um, all west of the die's middle at 201 um.

We guided the global placement by regions and took both layouts through
routing, the sign-off's slack and electrical checks and the project's flat
timing. Commit ed777b8 holds the change.

Cause
-----

- From the ingress registers through both spine stages and the bin key to
  a partition's pins, every register is free. Along such a chain the wire
  length is the same wherever the registers stand, so nothing holds them
  under their partition.
- Each bin key holds its own copy of the 150 threshold bits from
  ``u_axil``. Those nets are shortest with the four bin keys together beside
  ``u_axil``, and they decide where the bin keys go. The 73 outputs of each
  bin key then run along the strip to their partition.

The placer's choice was the shorter one. Half-perimeter wire length
between cell origins in the placed DEFs, by the nets it concerns:

==================================== ============ ============
nets                                 unguided     guided
==================================== ============ ============
threshold copies to the bin keys     5,319 um     26,507 um
spine registers                      10,656 um    36,986 um
all nets                             225,371 um   297,281 um
==================================== ============ ============

Fix
---

``flow/global_place_torus_nme.tcl`` builds the regions from the boxes of the
placed partitions and queue RAMs, and fills them with registers found by
name, since only registers keep their unit's name. The stage prints::

    region ingress: 372 cells in 1.1 1.1 25.7 63.2
    region tapoff0: 317 cells in 25.7 42.5 106.1 63.2
    region tapoff3: 317 cells in 296.9 42.5 377.3 63.2
    region host: 625 cells in 134.3 1.1 268.6 21.8
    region queue: 416 cells in 337.1 1.1 391.3 42.5

In a trial the legalizer moved every cell outside a group out of its
region, whether the region was inclusive or exclusive. The regions are
therefore removed after global placement, so that the logic between the
registers and the buffers of later stages can stand anywhere. The first
spine stage has no region and settled one partition west of its own
tap-off. Median register x in um after the change:

====================== ======================= ========== ==========
unit                   plan                    unguided   guided
====================== ======================= ========== ==========
``u_ingress``          west edge               51.1       10.7
spine, last stage      under each partition    39 to 72   31, 118,
                                                          210, 301
``u_binkey0`` to 3     under each partition    82 to 98   99, 130,
                                                          224, 302
``u_axil``             south, middle           123.0      157.8
``u_map_bridge``       south, middle           142.3      162.2
``u_collect``          east                    384.7      376.9
====================== ======================= ========== ==========

The partition's layout did not change: its stage DEFs have the same
checksums as before.

Results
-------

Both layouts were built with 4 threads. Slacks are in ps. The sign-off
figures come from ``signoff run --only slack,electrical``, with setup at
the slow corner and hold at the fast one.

============================================= =============== ===============
figure                                        4abcee7         ed777b8
============================================= =============== ===============
setup WNS after placement, estimated          +123.7          +111.2
setup TNS after placement                     0.0             0.0
placed cells after placement (no taps)        12,422          13,285
wire length after placement (HPWL)            205,754 um      282,227 um
setup / hold WNS at global route, estimated   +3.6 / -9.8     +33.0 / +20.0
repair buffers at global route                4,710 on 3,868  5,707 on 4,972
                                              nets            nets
gcell edges over the adjusted capacity        111             5
global route overflow                         0               0
routed wire length                            235,715 um      309,331 um
router markers                                0               0
cells, final                                  24,153          26,141
utilization, final                            53.8%           54.1%
hold buffers in the final netlist             6,342           6,564
slew and load buffers in the final netlist    4,754           5,796
flow's final report, setup (TNS) / hold       -8.3 (-13.5) /  +38.4 (0.0) /
                                              +16.4           +17.0
sign-off setup                                +6.8            +53.5
sign-off hold                                 +16.3           +17.4
flat timing, setup / hold                     +12.4 / +3.4    +35.9 / +6.4
clock insertion at most / skew, slow corner   459.8 / 69.9    469.0 / 77.3
============================================= =============== ===============

From the sign-off runs, before and after::

    figures: period_ns=1 setup_slack_ns=0.006777 hold_slack_ns=0.01633
    figures: period_ns=1 setup_slack_ns=0.053466 hold_slack_ns=0.017392

From the project's checks on the guided layout::

    flat_timing: PASS setup WNS 35.9 ps TNS 0.0 ps, hold WNS 6.4 ps TNS 0.0 ps (extracted parasitics, propagated clocks)
    clock_tree: PASS insertion 469.0 ps at most, skew 77.3 ps at most

The worst setup path is still ``cand_ready`` into ``u_cand_queue.held_q``, now
with 53.5 ps to spare. Hold at the fast corner passes with 17.4 ps, and the
worst flat hold path keeps 6.4 ps.

Other region sets
-----------------

We also took these to global route. The hold buffers are all that the
stages inserted, including some that a later repair removed.

================================================ ======== ======= ======== ======== ==========
regions                                          setup    hold    repair   hold     HPWL after
                                                 WNS      WNS     buffers  buffers  placement
================================================ ======== ======= ======== ======== ==========
none (4abcee7)                                   +3.6     -9.8    4,710    6,419    205,754
as committed                                     +33.0    +20.0   5,707    6,564    282,227
and the first spine stage midway to each group   +26.0    +19.7   5,983    6,195    294,459
without the host region                          +12.3    +20.0   5,750    6,503    275,912
tap-offs in the middle third of the strip        +22.3    +20.0   6,301    5,852    295,798
tap-offs over the upper two thirds               +2.3     +20.0   6,885    6,428    347,442
tap-offs in the north sixth                      +25.7    +20.0   5,710    5,939    278,019
================================================ ======== ======= ======== ======== ==========

The north sixth was also routed and checked: sign-off setup +54.3 ps but
hold +12.6 ps, and flat hold only +1.3 ps, so the north third stayed.

What it costs and what is open
------------------------------

- The guided top carries 31% more wire and 21% more slew and load buffers
  than the unguided one. These buffers did not come from the units standing
  in the west. The plan's own long nets (the raw spine to every partition
  and the threshold copies to every bin key) replace the bin keys' shorter
  output runs.
- Hold buffers rose by 222. About 2,050 of them lie between the pixel
  inputs and the ingress registers (about 1,750 before), where the inputs'
  hold margin sets their number, and those registers now stand next to
  their pins.
- Flat hold is +6.4 ps, up from +3.4 ps, and still the thinnest margin.
- No whole sign-off was run, so IR drop, DRC, LVS, antennas and the
  placement and routing checks of the new layout are unchecked. The
  recorded sign-off figures and the README's table still come from the
  whole run at d336b64.
- The rounding revision takes the base top's final DEF as its frozen
  start, so its top follows this change. Its sign-off was not run again.
