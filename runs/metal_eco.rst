Metal-only rounding change
==========================

Release 1.2 takes the rounding revision again, as a metal-only change on
the spare cells of the 1.2 base (specification, "Spare cells"). The
patch script finds the same patch as before on the routed base, now with
an inverter of its own for every pipeline (73 cells). ``eco/spare_map.py``
gives each of them a spare, ``flow/eco_spares.tcl`` changes the
connections, and the held route (``scripts/eco_route.mk``) routes the
changed nets with every other wire held. The base layout is that of the
spare stage's run record, build 4.

The mapping
-----------

From ``build/eco/tap_group/spare_patch.txt``::

    cells mapped: 72, spares taken: 72 of 608
    farthest net of a cell: 3.73 um on average, 30.83 um at most (reach 35.0 um)
    cells replaced and left placed: 36
    loads moved: 16

The patch script found 72 cells: 17 for each pipeline and the inverter of
a mask bit that each pipeline holds only inverted near its mean loop.
Every cell took a spare of its own pipeline's targeted sets. The far nets (up to 30.8 um) are mask and select bits, whose
copies all run far from some sets; they start at configuration registers
and have slack to spare.

Attempts
--------

Timing is the flow's final report at the slow corner on the sign-off's
extraction. Masks are the layer-by-layer comparison of the partition's GDS
against the base's (``make eco-masks``).

.. list-table::
   :header-rows: 1

   * - attempt
     - route
     - nets routed
     - setup / hold
     - masks changed
   * - 0
     - the router's own incremental route of every changed net
     - 302 (39 neighbours moved)
     - +55.7 / +5.4 ps
     - V1 to V5, M2 to M6 (sign-off ``frozen``)
   * - 1
     - held route, every changed net again in full on M2 to M4
     - 263
     - +43.4 / +5.1 ps
     - V1 to V5, M2 to M6
   * - 2
     - held route; nets that only gained pins and reach M5 or M6 keep
       their wiring and get branches on M2 to M4, the rest again in full
     - 210 in full, 53 branched (95 new pins)
     - +39.1 / +5.2 ps
     - V1 to V3, M2 to M4

Attempt 0 is the ECO route of release 1.1: the router also moved the
wiring of 39 nets that the change did not touch. Attempt 1 held every
other wire, but 53 of the changed nets are mask, select and operand bits
whose base wiring climbs to M5 and M6 to cross the partition. Routing them
again on M2 to M4 took that wiring away, so the M5, M6, V4 and V5 masks
changed by removal alone::

    masks changed: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
    FAIL: masks outside the free ones changed: V4, M5, V5, M6

Attempt 2 keeps the wiring of those 53 nets and routes a branch from each
new pin to a port laid over the net's nearest M2 to M4 wire, in the
scratch layout, and splices the branch into the net. Branching every one
of the 123 nets that only gained pins left five router markers at three
places (run record "ECO route with held wiring"), so nets that stay on M4
and below are routed again in full, which changes no mask that a branch
would keep::

    eco_splice: 210 changed nets and 53 branch nets (95 new pins, 84 scratch nets) routed on M2 to M4
      with 1018 VIA12, 1197 VIA23, 512 VIA34; 24165 held nets the same after the route;
      router DRC markers 0 (84 excused within one branch net)
    eco_splice: spliced DEF has 0 DRC markers, 0 of them on changed or branch nets
    masks changed: M2 M3 M4 V1 V2 V3
    masks unchanged: Active BOUNDARY GCut Gate LIG LISD LVT M1 M5 M6 Nselect Pselect SDT SLVT V0 V4 V5 fin well

M1 is unchanged as a mask: the new first vias land on the cells' M1 pins,
whose shapes already cover their enclosures. The sign-off's frozen check
counts those vias on M1, so its held layers are M5, M6, V4 and V5.

.. image:: spare_patch_tap_group.png
   :width: 400

The picture (``make gds-eco-tap_group`` on the release build) shows the
72 spares that the change took in red, beside the registers of the four
pipelines in their colours, and the spares left free in blue.

The paths that limit it
-----------------------

The worst setup path of attempt 2 (sign-off ``slack``, func, SS, +39.1 ps)
runs from ``u_cfg.low_mask_held[1]`` through the variance loop's low-sum
logic and the spare XNOR2 of carry bit 0 (``spare_variance1_XNOR2x1_1``)
into the variance adder, to ``g_tap[1].u_pipe.variance_stage[6][15]``.
The worst slack through each carry's adder input, from a script on the
sign-off's database and extraction (SS, func):

.. list-table::
   :header-rows: 1

   * - pipeline
     - mean carry, base / change
     - variance bit 0, base / change
     - variance bit 1, base / change
   * - 0
     - 108.5 / 123.2 ps
     - 114.8 / 80.4 ps
     - 121.1 / 86.1 ps
   * - 1
     - 121.7 / 131.5 ps
     - 95.0 / 39.1 ps
     - 116.1 / 45.2 ps
   * - 2
     - 119.4 / 123.4 ps
     - 101.3 / 66.7 ps
     - 122.3 / 73.3 ps
   * - 3
     - 112.9 / 108.5 ps
     - 102.6 / 54.8 ps
     - 116.7 / 69.6 ps

The mean carries kept their slack or gained up to 15 ps against the
base's carry logic. The variance carries lost 35 to 56 ps, about the
depth of the half term (AOI22, AND4, INV and AO21 or XNOR2) behind the low
sum, and pipeline 1 keeps the least. Hold is unchanged at the flow's margin (+5.2 ps).

Not run here: the change with any resizing or swap, which the metal-only
rule bars, and a change mapped differently onto the spares. The whole
sign-off of the revision is in the release's run record.
