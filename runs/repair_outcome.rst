Placement repair: outcome from its inputs
=========================================

The placement stage of the partition (``flow/place.tcl``) ends with a
setup repair on estimated wires and ideal clocks. In release 1.2 its result
moved between builds whose spares differed only in place: the repair either
took back all its steps or kept a round of buffer removal and downsizing,
and the cell area moved by about 22 um2 (run record "Spare cells in the base
revision", section "Builds that decided the stage"). We rebuilt the
partition's placement stage from eleven near-identical inputs at 1.1 GHz,
the grade at which the layout is now built, found the cause, and limited the
repair to the paths that fail.

Every run below used 4 threads and the fast grade. Before is commit
9d70453, after is commit 5945a45. The tool's own log lines are in
``tools/logs/placement_repair.log``.

Inputs
------

All inputs share the global placement of commit 9d70453. Only the spares
stage differs, and the scan stitch and placement stage follow it:

- base: the commit's own build,
- every targeted anchor moved one site (0.054 um) east, or one site west,
- the mean set of pipeline 0 moved one row (0.27 um) north, or the
  variance set of pipeline 2 two sites east,
- the bins of the generic clusters moved one, two or three sites east, one
  or two sites west, or one row south (a scratch copy of the spares stage
  with the bins' origin moved).

Each input holds the same 822 spare cells (84.5 um2). A spare pitch one site
longer or shorter (15.054 or 14.946 um) gives the same grid of 5 x 6 bins
and the same spares, so it makes no pair. Bins one row north lost two
clusters and were left out.

The same input gives the same result: the placement stage run again on the
base input wrote the same DEF, byte for byte, at 1, 2, 3 and 4 threads.

Cause
-----

Every input starts the setup repair at 22.1 ps of worst slack on the
repair's estimates. With a margin of 0 the repair's aim is the margin plus
a small allowance for the wires to come, so no end misses it, and the
repair says so. It still runs all its steps. The first sizes every cell of
the partition together for slack and area, up and down, on paths that meet
as well as on those that fail. Buffer, rebuild and finishing steps follow,
each kept or taken back. On the base input it resized 3,072 cells (1,188
up, 489 down, 1,395 to another threshold voltage, which took the SLVT cells
from 1,505 to 544), and on the grid one site east 3,508.

With no end under the aim, nothing fixes where this trade stops. Upsizing,
downsizing and buffer removal pull against each other over thousands of
paths that meet, and a small change of wire loads moves the balance. The
sizing step alone ended between 36.6 and 53.0 ps on the eleven inputs, all
from 22.1 ps. The later steps were kept on some inputs and taken back on
others:

============== ============ ============== ============== ==============
step           base                        grid one site east
-------------- --------------------------- -----------------------------
\              area         worst slack    area           worst slack
============== ============ ============== ============== ==============
start          +0.0%        22.1 ps        +0.0%          22.1 ps
sizing         +0.5%        41.6 ps        +0.5%          46.9 ps
buffers        +0.0%        40.6 ps        -0.0%          37.1 ps
rebuild        taken back                  +0.0%          35.8 ps
finish         -0.2%        40.7 ps        +0.1%          42.2 ps
placed         3,236.7 um2  44.0 ps        3,247.0 um2    46.1 ps
============== ============ ============== ============== ==============

Area is the change in percent that the repair reports, and slack is on
its own wire estimates. The last row is the cell area and the worst slack
after legalization.

With downsizing barred, the same repair on the base input changed no cell:
the trade was all that it did. Release 1.2 was in the same state at 1.0 GHz,
where the repair began at 75.1 ps. Its finishing step resized 1,032 cells
and ended at 37.3 ps, and the repair then took back everything, because
timed in full it ended at 40.4 ps, worse than it began. In build 3 of that
record the same test kept -0.4% of area.

Fix
---

- The partition's setup repair after placement changes only the paths
  under its aim, a few cells at a time, each change timed. The level's
  settings name the scope (``place_repair_scope``: ``failing`` in the
  partition, ``design`` at the top), and ``tools/repair_design.tcl`` gives
  each scope the layout tool's options.
- The repair aims at a placement margin of its own (``place_setup_margin``,
  40 ps in the partition, 0 at the top). The later stages keep
  ``setup_margin`` at 0.
- The top keeps the whole-design sizing. There it downsized 2,123 cells and
  took 94.4 um2 from the synthesized netlist (2,379.0 to 2,284.6 um2 at
  1.1 GHz). Repaired on its failing paths alone, the top's placement stayed
  at 2,390.2 um2. With the new scripts, the top's placement stage wrote the
  same DEF as before on the same input.

Margin
------

Repaired on its failing paths, the partition ends placement about 17 ps
above the margin. A margin of 0 leaves it as it is (26.2 to 27.9 ps on six
of the inputs). A
trial at 30 ps placed the eleven inputs at 47.0 to 47.8 ps, near the mean
of the old repair (45.9 ps). The clock tree then took 14.8 to 26.1 ps of
that (mean 20.9 ps) against 7.4 to 14.1 ps (mean 11.0 ps) after the old
repair, which had also sped up thousands of paths that met. Final setup
came to 31.1 to 45.5 ps (mean 38.4 ps), below the old 33.3 to 51.4 ps
(mean 41.6 ps).

The margin is therefore 10 ps larger, 40 ps, for the larger loss in the
tree. The clock tree stage then starts at 32.3 to 38.7 ps (mean 35.1 ps),
where it started at 28.6 to 44.5 ps (mean 34.9 ps) before.

Results
-------

Placement is the stage's DEF and its last worst slack. Final is
``13_final.log`` of the same input, built on with ``make THREADS=4
final-tap_group`` in a build folder of its own.

=========================== ========= ========= ========= ========= ========= ========= ========= =========
input                       placement                               final
\                           area um2            setup ps            area um2            setup ps
\                           before    after     before    after     before    after     before    after
=========================== ========= ========= ========= ========= ========= ========= ========= =========
base                        3,236.7   3,244.4   44.0      56.7      3,341.3   3,349.3   35.2      42.3
anchors one site east       3,239.7   3,244.3   53.0      57.6      3,339.6   3,348.8   49.7      40.1
anchors one site west       3,234.7   3,244.2   46.6      57.6      3,345.0   3,350.5   46.2      44.9
one anchor one row north    3,236.5   3,244.4   45.1      55.7      3,341.9   3,348.9   42.9      47.2
one anchor two sites east   3,242.7   3,244.4   44.9      56.7      3,350.0   3,350.6   40.2      45.5
grid one site east          3,247.0   3,244.4   46.1      56.8      3,343.0   3,348.0   51.4      50.0
grid two sites east         3,237.9   3,244.4   41.6      56.7      3,344.8   3,351.7   35.3      37.8
grid three sites east       3,235.7   3,244.3   44.9      57.5      3,340.7   3,351.7   41.1      43.9
grid one site west          3,242.2   3,244.3   51.8      57.8      3,349.5   3,351.9   44.5      44.6
grid two sites west         3,246.8   3,244.3   44.4      57.4      3,348.1   3,349.2   33.3      42.9
grid one row south          3,235.5   3,244.4   42.6      57.5      3,341.9   3,352.1   38.1      39.9
spread                      12.3      0.2       11.4      2.1       10.4      4.1       18.1      12.2
largest change from base    10.3      0.2       9.0       1.1       8.7       2.8       16.2      7.7
mean                        3,239.6   3,244.3   45.9      57.1      3,344.2   3,350.2   41.6      43.6
=========================== ========= ========= ========= ========= ========= ========= ========= =========

Final hold was 5.0 to 5.5 ps before and 5.0 to 6.6 ps after, against the
5 ps margin. The spread is the largest figure less the least.

On the base input, which is the branch's own build:

- ``13_final.log``: setup +35.2 to +42.3 ps, hold +5.3 to +5.2 ps, cell
  area 3,341.3 to 3,349.3 um2 (goal 3,500 um2), 21,455 to 21,572 cells.
- The placement repair resized 95 cells (13 up, 4 down, 78 to another
  threshold voltage) instead of 3,072.
- SLVT cells in the final DEF: 4.1% to 9.0% (at most 32%), since the old
  sizing had moved about 960 of them to LVT.
- ``signoff run signoff/tap_group_fast.toml --only power,placement``:
  40.408 to 40.420 mW (goal 41.4 mW), both runs PASS.

Open and unchecked
------------------

- The final setup still spreads by 12.2 ps. It arises in the clock tree
  stage, whose own setup repair also starts with no end under its aim and
  sizes the whole design: the stage starts within 6.4 ps on the eleven
  inputs and ends within 14.2 ps. The clock tree and global route stages
  keep the whole-design scope and were not changed here.
- The top was rebuilt once to its final stage on the new partition views:
  setup +44.3 to +46.8 ps, hold +5.5 to +5.2 ps, cell area 2,474.4 to
  2,487.1 um2, post-route hold buffers 1,490 to 2,021, in the flow's own
  report. The top was synthesized again on the new views, so this is not a
  near-identical pair, and the rise in hold buffers was not traced.
- The rounding revision's route with held wiring (``make
  gds-eco-tap_group``) stops on both bases at 1.1 GHz. On the old base it
  leaves one open pin, on the new one five router markers at two places.
  The patch takes 79 of the 608 spares on both. This was not pursued here.
- Only the power and placement groups of the sign-off ran, at the fast
  grade and on the base input. Timing, the standard grade, the rounding
  revision and every other group were not run on the new layout.
