Layout pictures
===============

The pictures in this record show the final layouts of both levels, with
each unit in a colour of its own, the clock trees and the power grids.
``make pictures`` draws them from the final DEFs in the open tool's GUI
without a display (``flow/picture.tcl``) and copies them into ``runs/``.
They were drawn anew for release 1.5 from its release build, the clean
``make signoff`` of commit 3462dda (run record "Release 1.5 sign-off"),
with the spare cells in a colour of their own, and the IR drop maps from
that build's sign-off runs at full-rate power.
Fill is hidden in every picture. The IR drop maps are drawn instead by
``make drop-maps`` (``scripts/drop_map.py``) from the voltage tables of
the IR check in the sign-off folder that ``DROP_MAP_SIGNOFF`` names.

=================================== ========= ========== =====================================
file                                level     um a pixel shows
=================================== ========= ========== =====================================
``units_tap_group.png``             partition 0.15       units of the final layout
``units_torus_nme.png``             top       0.25       units of the final layout
``layout_small.png``                top       0.5        the same, for the README (82 kB)
``clock_tree_tap_group.png``        partition 0.15       clock nets, tree buffers, clock gates
``clock_tree_torus_nme.png``        top       0.25       clock nets, tree buffers, clock gates
``power_grid_tap_group.png``        partition 0.15       supply straps on M5 and M6
``power_grid_torus_nme.png``        top       0.25       supply straps on M7, M8 and M9
``drop_map_tap_group.png``          partition 0.25       IR drop on VDD and VSS at 1.0 GHz
``drop_map_tap_group_fast.png``     partition 0.25       IR drop on VDD and VSS at 1.1 GHz
``drop_map_torus_nme.png``          top       1.0        IR drop on VDD and VSS at 1.0 GHz
``drop_map_torus_nme_fast.png``     top       1.0        IR drop on VDD and VSS at 1.1 GHz
``units_torus_nme_2x2.png``         square    0.25       units of the final layout
``status_change_torus_nme.png``     top       0.25       the status change's nets in red, its spares in yellow
``layout_small_torus_nme_2x2.png``  square    0.5        the same, small
``clock_tree_torus_nme_2x2.png``    square    0.25       clock nets, tree buffers, clock gates
``power_grid_torus_nme_2x2.png``    square    0.25       supply straps on M7, M8 and M9
``drop_map_torus_nme_2x2.png``      square    1.0        IR drop on VDD and VSS at 1.0 GHz
``drop_map_torus_nme_2x2_fast.png`` square    1.0        IR drop on VDD and VSS at 1.1 GHz
=================================== ========= ========== =====================================

The older pictures (``final_*.png`` and ``first_placement_*.png``) stay as
they were drawn for their own run records.

Units
-----

Registers, clock gates and RAMs are found by the prefix of their RTL
instance name. Synthesis numbers the gates between them, so each gate is
drawn with the unit of the nearest register that it feeds, or failing
that, of the register that drives it. Cells of no unit (the clock and
scan-enable trees, and buffers on nets that reach no register) are grey
where the resolution draws them, and are not drawn at 0.5 um a pixel.

==================== ==================================== ============ =======
unit                 instance prefix                      colour       cells
==================== ==================================== ============ =======
tap pipeline 0       ``g_tap[0].``                        green        4,894
tap pipeline 1       ``g_tap[1].``                        yellow       4,803
tap pipeline 2       ``g_tap[2].``                        cyan         4,783
tap pipeline 3       ``g_tap[3].``                        magenta      4,810
map port             ``u_map_port.``                      red          403
configuration        ``u_cfg.``                           dark green   494
spare cells          ``spare_``                           blue         822
ingress              ``u_ingress.``                       green        1,944
spine                ``u_spine.``                         yellow       2,063
bin keys             ``u_binkey0`` to ``u_binkey3``       cyan         5,256
collector            ``u_collect.``                       magenta      500
candidate queue      ``u_cand_queue.``                    red          1,424
host side            ``u_axil.``, ``u_map_bridge.``       dark green   2,882
clock and reset      ``u_clkgen.``, ``u_rst_sync.``       dark magenta 40
spare cells          ``spare_``                           blue         1,470
==================== ==================================== ============ =======

The first seven rows are the partition's and the others the top's. Blue
is kept for the spares, so the top's AXI4-Lite slave and map bridge share
one colour. The RAMs
take the colour of their unit, lighter in the partition and orange at the
top. The partitions stand at the top as light blue blocks, named, with the
rows of their M6 supply pins.

The partition follows its plan. Each pipeline fills the quadrant beside
its own RAM, the configuration registers lie along the south edge between
the pins, and the map port sits in the middle where the paths to the four
RAMs meet.

The top follows the west-to-east data flow, because global placement is
guided by regions (run record "Top placement along the data flow"). The
ingress is at the west edge (register median at x = 13 um), the spine's
stages run along the strip (median 116 um), and each bin-key unit lies
under its own partition (medians at 99, 128, 219 and 302 um, against
partitions from 26 to 106, 116 to 197, 206 to 287 and 297 to 377 um). The
collector and the queue are at the east end (381 and 384 um), and the
AXI4-Lite slave, the clock generator and the map bridge sit near the
south edge in the middle (155, 135 and 161 um, at y = 18 to 22 um). The
medians come from the registers' locations in the final DEF, not from
the pictures. The spare clusters stand on their grid in the partition and
along the top's strip and side columns, with none between the partitions,
where there are no rows.

.. image:: units_tap_group.png

.. image:: units_torus_nme.png

Clock trees
-----------

Clock nets are yellow, tree buffers red and clock gates cyan. The other
cells are drawn in blue as a faint placement.

- In the partition the tree starts at the clock pin in the middle of the
  south edge and covers the whole core between the RAM stacks, with its
  wider trunk wires near the middle.
- At the top the clock pin is at x = 3 um on the south edge. The trunk
  runs east along the south edge for about 50 um, climbs into the strip,
  and branches along it to the register groups that the placement regions
  set: the ingress at the west edge, the bin keys and spine stages under
  each partition, the host units in the middle, and the collector and
  queue at the east end, with the partitions' clock pins on the strip's
  north edge. The partitions' own trees are not in the top's DEF.

.. image:: clock_tree_tap_group.png

.. image:: clock_tree_torus_nme.png

Power grids
-----------

- Partition: M5 straps (red, across the rows) at 5.4 um, and at 2.16 um
  over the RAMs, and M6 straps (cyan, along the rows) at 5.4 um, which are
  the partition's supply pins. The M1 and M2 rails are left out, because
  at this resolution they would cover the core.
- Top: M7 in solid yellow, M8 in translucent blue and M9 in translucent
  red, so M7 shows through the upper straps. M7 is at 5.4 um over the
  partitions, 10.8 um in the strip and 2.7 um over the queue RAMs. The
  2.0 um M8 and M9 straps cover the whole die at 6.25 um. The row of
  markers across the middle is the block's supply pins on M9. The
  partitions' own grids are inside their blocks and not drawn.

.. image:: power_grid_tap_group.png

.. image:: power_grid_torus_nme.png

IR drop maps
------------

Each map shows the die of one sign-off configuration, north up, with VDD
on the left and VSS on the right on the same grid from the die's origin.
A pixel takes the largest drop of the supply pins inside it, which is the
nominal 0.7 V less the pin's voltage on VDD and the voltage itself on VSS.
The colours are:

- pale yellow through orange to deep red for 0 up to the level's share of
  the drop limit, read from the locked limits: 0.5% of the supply
  (3.5 mV) in the partition and 2.5% (17.5 mV) at the top,
- magenta above the share,
- grey where no pin lies in the pixel.

The scale is the same in every map of a level, so the two grades can be
compared by eye. The strip under the maps is the scale from 0 to the share
with a tick at every quarter, then a magenta and a grey block. A black
ring is drawn around the worst pin of each net, clear of the pin's own
pixel.

A RAM, and at the top a partition, has one supply pin of each net in the
tables, near its middle, so it stands as a grey block with one coloured
pixel. In the partition the rails of one net lie 0.54 um apart, so at
0.25 um a pixel only about every other line of pixels holds a pin of that
net, and the maps are striped, with grey between the cells along each
rail.

The script also prints a line per net, which ``make drop-maps`` keeps in
``build/drop_maps/NAME.txt``: the worst drop in mV and in percent of the
supply, its location, its instance (up to three where pins tie), and how
many pins lie above half the share. It writes no picture when a table or
one of its columns is missing, a row cannot be read, a table is empty or a
voltage lies outside 0 to the supply, and it stops as well when the run's
``report.json`` gives an ``ir_drop_mv`` more than 0.01 mV away from the
tables' worst drop, since the two would then come from different runs.
The CI target ``check-drop-map-case`` runs it on the cases in
``tests/cases/drop_map``, three of which must fail with their message and
one of which must give its worst drops.

.. image:: drop_map_tap_group_fast.png

.. image:: drop_map_torus_nme_fast.png

Checks and limits
-----------------

The script stops when a unit finds no cell, so a renamed instance cannot
leave a unit out of a picture unseen. We drew the partition's DEF with the
top's units once by hand, and it ended with ``picture: no cell of unit
u_ingress.`` and exit code 1, and wrote no picture.

The pictures are looked at, not measured. The placement statements above
rest on the DEF, and the colours were read back from the units pictures at
the registers' locations.
