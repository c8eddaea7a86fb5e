ECO route with held wiring
==========================

Release 1.2 takes the rounding revision as a metal-only ECO. Spare cells
that the base partition already holds are reconnected, and only the nets
whose pins change are routed again. The layout tool's router loads every
wire of a routed design and may move any of them to make way, so a plain
route of the changed nets can change masks that the ECO must keep. The ECO
route stage routes the changed nets with every other wire held, on M2 to
M4 by default, so that M1, M5, M6 and their vias keep their masks. The
figures below come from the runs of commit 48a6356 on release 1.1's final
partition DEF, copied into the build folder.

Method
------

The stage takes a patched DEF, in which the connectivity edits are made
and the changed nets have no wiring, and a file of the changed nets. It
writes the routed DEF last, and only once every check has passed.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - work
     - time, 40 nets
   * - hold
     - ``eco_splice.py hold``
     - every net but the changed ones moves to SPECIALNETS, its wiring
       written as rectangles and vias of the same metal
     - 3.2 s
   * - route
     - ``flow/eco_route.tcl``
     - scratch session from that DEF: global and detailed route of the
       changed nets on ``ECO_ROUTE_LAYERS``, the router's DRC report, and
       the wiring check, which reads regular wiring only and so sees the
       changed nets alone
     - 2.7 s
   * - splice
     - ``eco_splice.py splice``
     - fails on a router marker, a changed net with wire or vias outside
       the layers, a held net whose shapes came back different, or a cell
       or port that the session changed; then puts the changed nets'
       statements into the patched DEF and reads the result back
     - 9.6 s
   * - check
     - ``flow/eco_route_check.tcl``, ``eco_splice.py check``
     - the spliced DEF read again with all wiring regular: the router's
       DRC check and the wiring check of the whole partition
     - 0.7 s

The layout tool ran every step. OpenROAD was not needed, and KLayout
streams and compares the GDS as in the flow.

A regular wire in DEF has the layer's default width, or its non-default
rule's except on a TAPER stretch, and each segment extends past its points
by half the width unless the point gives its own extension. A RECT patch
hangs off the last point, and no wire is drawn up to a virtual point.
Special wiring has none of this and ends flush with its points. The hold
step therefore computes every rectangle and writes it as a special RECT.
Each via becomes a path of one point, because the reader refuses ``+ VIA``
in special wiring. MASK colours and wire styles are not read, and the
script stops on them; neither occurs in this kit.

We checked the conversion by shapes. The release 1.1 partition and its
scratch DEF with all 23,885 other nets converted were streamed by KLayout
(wiring and pins only) and compared with ``gds_layers.py``: every layer
unchanged, with equal shape counts. The same held with a virtual point
and an explicit extension put into one net, and with the clock rule's M2
and M3 widths raised to 36 and 28 nm, which change KLayout's reading of
the clock nets by 0.0058 and 0.0685 um2 against the original rule. The
splice step repeats a check of this kind on every run: it computes each
held net's shapes from the patched DEF and compares them with those that
the scratch session wrote back.

Interface
---------

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``ECO_ROUTE_DEF``
     -
     - patched DEF
   * - ``ECO_ROUTE_NETS``
     -
     - changed nets, one a line
   * - ``ECO_ROUTE_LEVEL``
     - ``tap_group``
     - level, for its settings and file name
   * - ``ECO_ROUTE_DIR``
     - ``build/eco_route/run``
     - output folder, with ``LEVEL.def``, the scratch DEFs, logs and reports
   * - ``ECO_ROUTE_LAYERS``
     - ``M2 M4``
     - lowest and highest routing layer of the changed nets
   * - ``ECO_ROUTE_FREE_MASKS``
     - ``V1 M2 V2 M3 V3 M4``
     - masks that the GDS comparison lets change

``make eco-route`` runs the stage. ``make gds-layers GDS_LAYERS_FIRST=A
GDS_LAYERS_SECOND=B`` compares two GDS files (``GDS_LAYERS_TOP``,
``GDS_LAYERS_FREE``). ``make eco-route-trial`` makes the synthetic change
below from ``ECO_TRIAL_BASE`` (the partition's final DEF unless given),
routes it, streams both layouts and compares them with the free masks
above. ``check-eco-splice-case``, ``check-gds-layers-case`` and
``check-eco-route-case`` pass only when their bad inputs are rejected.

Synthetic change
----------------

``scripts/eco_swap.py`` picks two-pin signal nets whose loads lie within
3 um of each other and whose drivers do too, at least 8 um from other
pairs, swaps the loads of each pair and removes the wiring of both nets.
That reconnects cells close by, as taking spare inputs off their tie nets
and giving spare outputs their loads will. We also ran 150 pairs with
loads up to 10 um apart, and routed the same 300 nets plainly for
comparison: the patched DEF read as it is, every net regular, routed on
M2 to M6 after an incremental global route (a script of our own in the
build folder, not kept).

.. list-table::
   :header-rows: 1

   * - figure
     - 20 pairs, held
     - 150 pairs, held
     - 150 pairs, plain route
   * - changed nets
     - 40
     - 300
     - 300
   * - time
     - 18.1 s for the stage
     - 18.4 s for the stage
     - 1.5 s for the session
   * - new wire and vias
     - 125 um, 185
     - 3,219 um, 2,159
     -
   * - router markers, first and last pass
     - 0, 0
     - 13, 0
     - 8, 0
   * - markers and wiring faults of the spliced partition
     - 0, 0
     - 0, 0
     - not run
   * - layers of the changed nets
     - M2 to M4
     - M2 to M4
     - M2 to M6 (190 stretches and 300 vias above M4)
   * - other nets with changed wiring
     - none (23,846 signal nets and the two supplies)
     - none (23,586 and the two supplies)
     - 1 (``_21905_``)
   * - masks changed
     - M2, M3, M4, V1, V2, V3
     - M2 to M6, V1 to V5
     - M2 to M6, V1 to V5
   * - metal added on V4 to M6
     - none
     - none
     - 0.16, 3.47, 0.02, 1.89 um2
   * - GDS check with the free masks
     - PASS
     - FAIL
     - FAIL

The XOR areas of the 20-pair change (``build/eco_route/trial/layers.txt``)::

    20/0      M2        drawing    changed         1.0181 um2   shapes 282073 / 282081
    21/0      V1        drawing    changed         0.0156 um2   shapes 751025 / 751025
    25/0      V2        drawing    changed         0.0441 um2   shapes 100109 / 100111
    30/0      M3        drawing    changed         1.0636 um2   shapes 189096 / 189173
    35/0      V3        drawing    changed         0.0216 um2   shapes 31017 / 31063
    40/0      M4        drawing    changed         1.0311 um2   shapes 60509 / 60579
    masks changed: M2 M3 M4 V1 V2 V3
    masks unchanged: Active BOUNDARY GCut Gate LIG LISD LVT M1 M5 M6 Nselect Pselect SDT SLVT V0 V4 V5 fin well
    PASS: only free masks changed (free: V1 M2 V2 M3 V3 M4)

M1 stays unchanged because every new VIA12 lands inside its pin. V1
changes by 0.0156 um2 with the same number of cuts: some pins are entered
at other points than before. Outside the 40 changed nets, the routed DEF
equals the release DEF in all 462,317 lines. The base streamed again from
its DEF equals the release GDS on every layer, so the comparison starts
from the released layout. The GDS streaming took about 14 s a layout and
the comparison 66 to 73 s, 91 s for ``make eco-route-trial`` once the
route was there.

What failed
-----------

- The 150-pair change fails the GDS check on V4, M5, V5 and M6. Five of
  its 300 nets had wire on M5 or M6 in the base, and removing it changes
  those masks (0.0069, 1.5966, 0.0015 and 0.0138 um2, all removed metal).
  The held route added nothing there. A changed net whose base wiring
  reaches M5 changes M5 however it is routed, so the connectivity edits
  should leave such nets unchanged where they can.
- A change that needs a held layer (``make check-eco-route-case``): one
  pair takes ``cfg_detect_en[0]``, whose port pin is on M5. The router
  reached the pin with a VIA45 and an M5 stub although its top layer was
  M4, and the splice step stopped::

      eco_splice: changed net cfg_detect_en[0] has via VIA45 on M5 V4; changed net cfg_detect_en[0] has wire on M5

  No routed DEF was written.
- Every other change that we routed closed with no marker, on M2 to M3 as
  well. The route's open and DRC paths were therefore seen only on layouts
  made bad by hand: a copy of the spliced trial with one net's VIA23 cuts
  taken out (five wiring faults, the net open) and one with an M3 wire
  laid across two other nets (two shorts and a dead end).
- A single routing layer cannot be given: the layer range must span two
  layers.

Not checked
-----------

- Timing, antennas, LVS and the sign-off's DRC of the routed trials. The
  swapped loads make the netlist wrong on purpose, so only the wiring and
  the masks were judged.
- The top level. The stage reads a partition's settings only.
- The final check fails on any marker or wiring fault in the partition,
  not only on the changed nets. Release 1.1's partition has none of
  either, so a base with faults of its own would stop the stage.
