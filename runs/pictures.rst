Layout pictures
===============

The pictures in this record show the final layouts of both levels, with
each unit in a colour of its own, the clock trees and the power grids.
``make pictures`` draws them from the final DEFs in the open tool's GUI
without a display (``flow/picture.tcl``, commit dd4521e) and copies them
into ``runs/``. The layouts are those of the run in "Placed cells by
origin" (commit 405e6d2, ``make THREADS=4 gds-tap_group gds-torus_nme``),
whose final DEFs are the ones that the sign-off run of "Sign-off of both
levels" read. Fill is hidden in every picture.

============================== ========= ============== =====================================
file                           level     um a pixel     shows
============================== ========= ============== =====================================
``units_tap_group.png``        partition 0.15           units of the final layout
``units_torus_nme.png``        top       0.25           units of the final layout
``layout_small.png``           top       0.5            the same, for the README (82 kB)
``clock_tree_tap_group.png``   partition 0.15           clock nets, tree buffers, clock gates
``clock_tree_torus_nme.png``   top       0.25           clock nets, tree buffers, clock gates
``power_grid_tap_group.png``   partition 0.15           supply straps on M5 and M6
``power_grid_torus_nme.png``   top       0.25           supply straps on M7, M8 and M9
============================== ========= ============== =====================================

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
tap pipeline 0       ``g_tap[0].``                        green        5,289
tap pipeline 1       ``g_tap[1].``                        yellow       5,196
tap pipeline 2       ``g_tap[2].``                        cyan         5,210
tap pipeline 3       ``g_tap[3].``                        magenta      5,216
map port             ``u_map_port.``                      red          560
configuration        ``u_cfg.``                           dark green   834
ingress              ``u_ingress.``                       green        3,011
spine                ``u_spine.``                         yellow       2,304
bin keys             ``u_binkey0`` to ``u_binkey3``       cyan         8,277
collector            ``u_collect.``                       magenta      925
candidate queue      ``u_cand_queue.``                    red          2,197
AXI4-Lite slave      ``u_axil.``                          dark green   3,771
map bridge           ``u_map_bridge.``                    dark magenta 1,217
clock and reset      ``u_clkgen.``, ``u_rst_sync.``       blue         67
==================== ==================================== ============ =======

The first six rows are the partition's and the others the top's. The RAMs
take the colour of their unit, lighter in the partition and orange at the
top. The partitions stand at the top as light blue blocks, named, with the
rows of their M6 supply pins.

The partition follows its plan. Each pipeline fills the quadrant beside
its own RAM, the configuration registers lie along the south edge between
the pins, and the map port sits in the middle where the paths to the four
RAMs meet.

The top follows the west-to-east data flow at its two ends only. The
ingress is at the west (register median at x = 51 um), and the collector
and the queue are at the east end (385 and 391 um). The specification
places a spine repeater stage and a bin-key unit under each group's pins,
but all the spine stages and all four bin-key units sit in the west third
of the strip (medians at 62 um for the spine and 82 to 98 um for the bin
keys), while ``u_group2`` spans 206 to 287 um and ``u_group3`` 297 to
377 um. The AXI4-Lite slave (123 um), the clock generator (86 um) and the
map bridge (142 um) lie west of the middle and away from the south edge,
where the specification puts them near the middle of that edge. The
floorplan places the pins, RAMs and partitions but no unit, so these
positions are the placer's own. The middle and east of the strip hold
little more than repair and hold buffers. The medians come from the
registers' locations in the final DEF, not from the pictures.

.. image:: units_tap_group.png

.. image:: units_torus_nme.png

Clock trees
-----------

Clock nets are yellow, tree buffers red and clock gates cyan. The other
cells are drawn in blue as a faint placement.

- In the partition the tree starts at the clock pin in the middle of the
  south edge and covers the whole core between the RAM stacks, with its
  wider trunk wires near the middle.
- At the top the clock pin is at x = 3 um on the south edge. The root
  buffer stands about 60 um east of it, and the trunk climbs to the logic
  at about 141 um. Most of the tree lies over the logic in the west, and one
  branch runs east along the top of the strip to the partitions' clock
  pins and the collector and queue at the east end. The partitions' own
  trees are not in the top's DEF.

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

Checks and limits
-----------------

The script stops when a unit finds no cell, so a renamed instance cannot
leave a unit out of a picture unseen. We drew the partition's DEF with the
top's units once by hand, and it ended with ``picture: no cell of unit
u_ingress.`` and exit code 1, and wrote no picture.

The pictures are looked at, not measured. The placement statements above
rest on the DEF, and the colours were read back from the units pictures at
the registers' locations.
