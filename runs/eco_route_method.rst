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
   * - release
     - ``eco_splice.py release``
     - before each route: the patched DEF less the wiring of the held nets
       released so far, and the list of changed nets with them; after a
       route with markers, the held nets to release (below)
     - 1.4 s
   * - hold
     - ``eco_splice.py hold``
     - every net but the changed ones moves to SPECIALNETS, its wiring
       written as rectangles and vias of the same metal
     - 3.2 s
   * - route
     - ``flow/eco_route.tcl``
     - scratch session from that DEF: global and detailed route of the
       changed nets on ``ECO_ROUTE_LAYERS`` and the router's DRC report
     - 2.7 s
   * - trim
     - ``eco_splice.py trim``, ``flow/eco_route_wiring.tcl``
     - the routed DEF less the wire that scratch nets draw within their
       ports, and the wiring check of that DEF, which reads regular wiring
       only and so sees the changed and scratch nets alone
     - 1.4 s and a session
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

Release, hold and route repeat until a route leaves no marker that the
release step acts on, for at most ``ECO_ROUTE_ROUTES`` routes. The times
of the release and trim steps come from the 20-pair trial below, run again
on the 1.3 base at commit 73069e6. The others are those of commit 48a6356.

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
   * - ``ECO_ROUTE_BRANCHES``
     -
     - branch nets, each line a net and its new pins as cell and pin
       (sixth argument of ``eco_route``, may be left out)
   * - ``ECO_ROUTE_LAYERS``
     - ``M2 M4``
     - lowest and highest routing layer of the changed nets
   * - ``ECO_ROUTE_FREE_MASKS``
     - ``V1 M2 V2 M3 V3 M4``
     - masks that the GDS comparison lets change
   * - ``ECO_ROUTE_ROUTES``
     - 4
     - routes allowed, the first included, before a marker left for the
       release step fails the stage

The output folder also holds ``1_released.txt`` (each released net, the
route after which it was released and the marker that released it),
``1_release.def`` and ``1_release_nets.txt`` (the last route's inputs,
which the splice reads), and each route's log and report
(``2_route_N.log``, ``2_route_N_drc.rpt``). ``make eco-route`` runs the
stage. ``make gds-layers GDS_LAYERS_FIRST=A
GDS_LAYERS_SECOND=B`` compares two GDS files (``GDS_LAYERS_TOP``,
``GDS_LAYERS_FREE``). ``make eco-route-trial`` makes the synthetic change
below from ``ECO_TRIAL_BASE`` (the partition's final DEF unless given),
routes it, streams both layouts and compares them with the free masks
above. ``check-eco-splice-case``, ``check-gds-layers-case``,
``check-eco-route-case``, ``check-eco-branch-case`` and
``check-eco-release-case`` pass only when their bad inputs are rejected.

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

Branch nets
-----------

A routed net that only gains pins keeps its wiring exactly. The ECO stage
lists such nets apart with their new pins (``--branches``). In the scratch
DEF a branch net's wiring is held like any other, and each new pin goes on
a scratch net to a port drawn over a stretch of the net's nearest wire on
M2 to M4. The port stays 54 nm inside the wire, away from the vias at its
ends, and its own ends lie where no other net's metal comes within 45, 48
or 70 nm (M2, M3, M4), because the router reads end-of-line and corner
rules at a port's ends as if the wire ended there. The splice checks the held wiring,
the ports and that every new pin is reached once, keeps the branch net's
statement line for line and adds each scratch net's wiring as a ROUTED
block of its own, less the wire that the router draws over the port again.
Only a marker between a branch net and its own scratch nets is excused.
The check session reads every net whole and fails on any marker or open.

Other terminals, tried on the rounding change with a working copy that was
not kept, did worse. The nearest old pin stopped the route, because the
held via on the pin shut the router out of 47 of 178 pins (DRT-0073).
Branch nets left regular routed clean, but the router changed the old
wiring of 96 of the 123. A port over the whole wire left 53 markers, and
one 54 nm inside the wire with no clearance left 4, with 16 markers
against other nets at the ports' ends.

The stage of commit c209bfb on the rounding change of release 1.2
(``1_eco.def`` and its two lists, copied into the build folder):

.. list-table::
   :header-rows: 1

   * - figure
     - rounding change
   * - nets routed in full, branch nets, new pins, scratch nets
     - 140, 123, 188, 164 (8 nets with no clear port)
   * - time: hold, route, splice to its failure
     - 10.6 s, 5.8 s, 7.4 s
   * - router markers, first pass and last of 11 rounds
     - 27, 5
   * - route report: markers, excused, not excused
     - 178, 173 (164 of them a port on its own wire), 5
   * - stage result
     - FAIL at the splice, no routed DEF
   * - spliced with an empty report, for measurement only
     - check session: 5 markers at three places, no wiring fault
   * - masks changed against the base GDS, XOR area
     - M2 2.6475, V1 0.1837, V2 0.2511, M3 6.7016, V3 0.1871, M4 7.0973 um2
   * - masks unchanged
     - M1, V4, M5, V5, M6 and every mask below M1

The five markers that fail the stage:

- ``_11576_`` and ``net564``, two new M4 line ends 32 nm apart, three
  end-of-line markers, also in the check session.
- ``_07292_`` against VSS, corner spacing on M3, also in the check session.
  It is one of the eight nets without a clear port.
- ``net622`` against ``net692``, corner spacing on M4. The router dropped
  its via on the held wire just outside the port. The spliced layout has
  no such marker.

The check session also finds a V3 cut spacing within ``net616``, a new via
beside an old one. The route report had it between the net and its scratch
net, where it is excused. ``make check-eco-branch-case`` passed on this
route. It rejects ``_05082_``'s held wiring widened by 1 nm a side,
excuses a marker between ``_05082_`` and its scratch net, refuses one with
another branch's scratch net, and finds ``_05082_`` open once its new
wiring is taken out.

Released held nets
------------------

Held wiring can leave the router no legal way to a pin or off a port. On
the 1.3 bases this happened at a spare's neighbouring input pins, whose
tracks were all crossed by held nets but one, and at a port laid over held
wires on every track below it (run record "Rounding revision at 1.1 GHz",
section "Held route on changing bases"). Such a marker often names only
routed nets, so a fix aimed at the nets it names does not reach the cause.

After each route with markers, the release step looks at every marker that
is not excused within one branch net:

- a held net that the marker names is released;
- where the marker names only routed nets, or its held nets must stay, the
  nearest held net with metal on the marker's layer within 0.1 um (three
  M2 tracks) is released. A marker on M1 or V1 looks on M2, and one on a
  cut layer on the metals next to it;
- a net can be released only when it is a regular net wired on the
  route's layers, with vias no higher than V3, and is neither a branch net
  nor a clock net. A supply, a net with wire on M1 or on M5 and above, or
  a via above V3 stays held, so no mask outside the free ones changes;
- a marker that finds no net to release fails the stage at once, and so
  does any marker left after ``ECO_ROUTE_ROUTES`` routes.

A released net is then a changed net in every later step: its wiring is
removed from the patched DEF, it is routed in full on M2 to M4, and the
splice checks its layers and pins as for the others. Taking out its old
VIA12 would change M1 only where the via's enclosure leaves the cell pin,
which the GDS comparison shows. ``make check-eco-release-case`` shows the step taking a held
net that a marker names and a neighbour of a net with wire on M5, and
refusing a marker against that net, against VSS and between two changed
nets where no held net lies within reach, and a marker left by the last
route allowed.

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
- Timing and sign-off of the rounding change with its branch nets, which
  does not yet route clean.
- The final check fails on any marker or wiring fault in the partition,
  not only on the changed nets. Release 1.1's partition has none of
  either, so a base with faults of its own would stop the stage.
