# Torus-NME

Torus-NME is the noise-map sensitivity engine of a wafer-inspection image
processor. Each of its 16 sensor taps delivers a test pixel, a reference
pixel and a care-area class every cycle. For each of 128 bins per tap the
engine keeps an exponentially weighted mean and variance of the
test-minus-reference difference, flags pixels whose squared deviation
exceeds the class threshold squared times the bin variance, and queues the
flags as 64-bit candidate records for the defect-merge block. The host
reads and writes the maps over AXI4-Lite.

The block is implemented in ASAP7 (SS, 0.63 V, 100 C) and sold in two
speed grades of one layout, 1.0 GHz and 1.1 GHz. It has two levels: the top `torus_nme` (400 x 160 um core) and the hardened partition
`tap_group` (four tap pipelines and four 128x64 map RAMs), placed four
times along the north edge. It ships in two revisions: the base revision,
which truncates in the mean and variance updates, and the rounding
revision, which rounds to nearest and is taken as a metal-only ECO on the
spare cells of the base revision's routed partition.

![torus_nme, routed, each unit in its own colour and the spare cells in blue](runs/layout_small.png)

## Status

Release 1.5 (doc/release.rst, commit f4f3e80): power and static IR
drop at full rate. The sign-off now reads power, and the drop at that
power, in the learning scan's full-rate stretch of the bench's workload
run, where every tap takes a pixel on every edge, instead of over the
whole run, whose average is mostly idle power since release 1.4. The
partition's grid was mended where the drop built up at full rate (run
record "IR drop at full rate"). The figures below come from `make signoff
SIGNOFF_ARGS=--release` in a clean clone of commit 3462dda (run record
"Release 1.5 sign-off"), whose layouts equal, DEF for DEF, the build on
which the sign-off's recorded figures were taken. Each cell gives the
1.0 GHz figure, then the 1.1 GHz one. Power and every path through a RAM
rest on the RAMs' stated power and typical-only view, so they are
estimates.

| target | limit, 1.0 / 1.1 GHz | base tap_group | base torus_nme | rounding tap_group | rounding torus_nme |
|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS |
| clock period | 1.000 / 0.909 ns | | | | |
| setup slack, slow corner, both modes | >= 0 | +122.4 / +31.4 ps | +105.9 / +50.9 ps | +122.4 / +31.4 ps | +105.9 / +50.9 ps |
| hold slack, every corner, both modes | >= 0 | +5.5 / +5.5 ps | +5.2 / +5.2 ps | +5.5 / +5.5 ps | +5.2 / +5.2 ps |
| flat timing across the levels, setup / hold (project check) | >= 0 | | +107.5 / +31.3 ps, hold +5.2 / +5.2 ps | | +107.5 / +31.3 ps, hold +5.2 / +5.2 ps |
| clock insertion, flat (project check) | <= 600 ps (700 through the divider) | | 455.3 ps | | 455.3 ps |
| clock skew across the levels (project check) | <= 100 ps | | 53.4 ps | | 53.4 ps |
| clock-path slew, every tree pin, 3 corners (project check) | <= 80 ps | | 66.4 ps at 20,268 pins | | 66.4 ps |
| power at full rate (top: both levels) | none | 44.91 / 49.35 mW | 193.99 / 213.16 mW | 44.95 / 49.39 mW | 194.12 / 213.30 mW |
| static IR drop at full-rate power | 0.5% / 2.5% share of 3% | 0.27% / 0.30% | 2.17% / 2.38% | 0.27% / 0.30% | 2.17% / 2.39% |
| cell area | <= 3,500 / 2,800 um2 | 3,378.8 um2 | 2,475.6 um2 | 3,378.8 um2 | 2,475.6 um2 |
| SLVT share (project check) | <= 32% | 4.4% | 4.1% | 4.4% | 4.1% |
| utilization at the start (project check) | 54% / 52% | 53.6% | 51.6% | 53.6% | 51.6% |
| die area | <= 7,800 / 66,100 um2 | 7,766 um2 | 65,854 um2 | 7,766 um2 | 65,854 um2 |
| channels between partitions (project check) | <= 12 um | | 10.01 um | | 10.01 um |
| throughput (bench) | >= 16.0 / 17.6 Gpixel/s | 16.0 / 17.6, 1.0 pixel per tap and cycle | 16.0 / 17.6 | 16.0 / 17.6 | 16.0 / 17.6 |
| west port to queue, map read to write-back | 16 and <= 8 cycles | 16 registers, 5 cycles | | same | |
| DRC (sign-off deck) and LVS | no error class beyond a stock block's | 0, clean | 0, clean | 0, clean | 0, clean |
| ECO cells added, moved, removed, resized | 0 (metal-only), <= 250 spares per partition | | | 0; 81 spares | 0 |
| masks changed against the base (project check) | V1 to V3, M2 to M4 at most | | | V1, M2, V2, M3, V3, M4 | V1, M2, V2, M3, V3, M4 |
| placed cells | about 106,000 in all | 21,771 (x4) | 16,910 | 21,771 (x4) | 16,910 |

Release 1.4 against release 1.5. The 1.4 figures come from its release
sign-off (commit 88a8304, run record "Release 1.4 sign-off") and `make
power-breakdown` on it, all over the whole workload run. The 1.5 figures
come from the sign-off runs recorded on the build of commit 3462dda, whose
final DEFs equal the release build's: `make power-breakdown` on them in
the full-rate window, `make power-whole-run` on the same layouts over the
whole run, `make checks` and `make cell-breakdown` (run records
"Full-rate power breakdown" and "Release 1.5 sign-off"). Power is in mW at
1.0 / 1.1 GHz:

| figure | tap_group 1.4 | tap_group 1.5 | torus_nme 1.4 | torus_nme 1.5 |
|---|---|---|---|---|
| power over the whole run (top: both levels) | 18.42 / 20.21 | 18.44 / 20.23 | 90.87 / 99.71 | 90.64 / 99.45 |
| power in the full-rate window (top: both levels) | | 44.91 / 49.35 | | 193.99 / 213.16 |
| of the window: four partitions | | | | 179.66 / 197.42 |
| of the window: RAMs, Liberty clock pins | | 21.52 / 23.67 | | 1.04 / 1.15 |
| of the window: RAMs, stated power and other pins | | 12.08 / 13.29 | | 6.01 / 6.61 |
| of the window: clock tree, clock gates, register clock pins | | 6.65 / 7.31 | | 4.29 / 4.72 |
| of the window: registers, other | | 1.63 / 1.79 | | 0.81 / 0.89 |
| of the window: logic of synthesis | | 2.19 / 2.41 | | 0.72 / 0.80 |
| of the window: cells added by the layout | | 0.30 / 0.32 | | 1.17 / 1.29 |
| of the window: leakage | | 0.56 | | 0.29 |
| static IR drop at 1.0 / 1.1 GHz | 0.23% / 0.25% (whole run) | 0.27% / 0.30% (window) | 0.88% / 0.96% (whole run) | 2.17% / 2.38% (window) |
| cell area | 3,358.9 um2 | 3,378.8 um2 | 2,482.8 um2 | 2,475.6 um2 |
| placed cells | 21,570 | 21,771 | 16,769 | 16,910 |
| of them hold buffers | 349 | 424 | 1,566 | 1,543 |
| of them setup repair buffers and gates | 767 | 860 | 2,307 | 2,434 |
| of them clock tree buffers | 210 | 211 | 250 | 213 |
| setup slack at 1.0 / 1.1 GHz | +124.5 / +33.5 ps | +122.4 / +31.4 ps | +97.5 / +42.5 ps | +105.9 / +50.9 ps |
| hold slack | +5.3 ps | +5.5 ps | +5.1 ps | +5.2 ps |
| flat timing, setup / hold at 1.0 / 1.1 GHz | | | +81.3 / +26.3, +5.1 ps (check before its correction) | +107.5 / +31.3, +5.2 ps |
| rounding revision: spares used | 82 of 608 | 81 of 608 | none | none |
| rounding revision: nets routed again | 278 (none released) | 294 (three held nets released) | none | none |
| rounding revision: masks changed | V1 to V3, M2 to M4 | V1 to V3, M2 to M4 | V1 to V3, M2 to M4 | V1 to V3, M2 to M4 |
| rounding revision: setup slack at 1.0 / 1.1 GHz | +123.4 / +32.4 ps | +122.4 / +31.4 ps | +97.5 / +42.5 ps | +105.9 / +50.9 ps |

The full-rate window draws 2.4 times the whole run's power in the
partition, where every map RAM reads and writes on every edge, so the
RAM clock gates of release 1.4 stay open throughout the window. The
partition's drop at full rate was 0.59 / 0.64% on release 1.4's layouts,
over its share. A pair of M5 straps inside the east row ends beside the
RAMs, where the RAMs' clock buffers stood at the end of one-sided rails,
and a denser RAM grid brought it to 0.27 / 0.30% (run record "IR drop at
full rate"). The top's drop is 2.17 / 2.38% against its 2.5% share, at
the partitions' pins, with the upper grid unchanged. The top's setup is
+105.9 / +50.9 ps. The 16 ps by which flat timing read `cand_ready` into
the queue tighter than the top's sign-off was the flat check's own
reference register, now corrected (run record "Flat timing against
the top's sign-off"), and the top's setup drop of release 1.4 was a logic
rebuild that release 1.3's global route repair had made on a near miss,
not a regression (run record "Top setup between releases 1.3 and 1.4").
The partition's input hold minima sit 5 ps lower, which added 75 hold
buffers to the partition and leaves the configuration inputs 15.5 ps and
the pixel inputs 5.7 ps of room.

The placed cells break down as follows (`make cell-breakdown` on the
recorded build of 3462dda, whose final DEFs equal the release build's,
the classes described in the run record "Placed cells by origin"):

| cells | tap_group (x4) | torus_nme | all |
|---|---|---|---|
| synthesized registers and clock gates | 3,703 | 3,065 | 17,877 |
| synthesized gates | 15,324 | 7,319 | 68,615 |
| port buffers | 325 | 552 | 1,852 |
| tie cells split by repair | 0 | 131 | 131 |
| scan-enable buffers | 101 | 90 | 494 |
| design-rule repair buffers | 1 | 93 | 97 |
| setup repair buffers and gates | 860 | 2,434 | 5,874 |
| hold buffers | 424 | 1,543 | 3,239 |
| clock tree buffers | 211 | 213 | 1,057 |
| spare cells and their ties | 822 | 1,470 | 4,758 |
| placed cells | 21,771 | 16,910 | 103,994 |

Taps, end caps, fill and decap are not placed cells.

## Closed and open

Closed:

- Specification (with the rounding revision and the partition port
  budgets), interface note, review tables of the plan and of the ECO
  plan, integration notes, reference model and the two Murphi models.
- RTL of every unit at full size, frozen at commit 8bf24f6. Since then
  only the RAM wrapper changed, for power in release 1.4, with its gate's
  test enable wired in the partition and the queue. The rounding revision
  is `eco/rounding.patch`, applied to a copy (doc/restructuring.rst).
- A testbench written from the specification: twelve runs that pass in
  both simulators and both revisions. The quiet run ends with the drift
  test, which shows the bias that the rounding removes (a climbing bin
  mean stalls at 1/256 of its target of 1 in the base revision and at
  129/256 with rounding, within half an LSB).
- Constraints by level and mode, with a clock-path slew limit of 80 ps and
  the partition's minimum input delays derived from flat timing.
- The flow from synthesis to GDS with scan chains stitched by clock net,
  clock trees with RAM clocks aimed by arrival, top placement guided along
  the data flow, a post-route stage that repairs on the sign-off's own
  extraction in both modes, partition views per corner, the GDS merge and
  a power grid fed at modelled bumps.
- The flow's final timing against the sign-off's, endpoint by endpoint
  (`make correlation-LEVEL`, at both grades): within 0.2 ps in the
  partition and 1.5 ps at the top at every register endpoint among the 20
  worst of each mode, corner and check on the release build.
- Spare cells in the base revision at both levels: targeted sets beside
  each pipeline's update loops and generic clusters on a grid, inserted by
  a stage of their own after global placement (specification, "Spare
  cells", reviewed with every finding and what covers it in the design
  review).
- The rounding revision as a metal-only ECO on the routed partition: the
  patch found in the base netlist by simulation, mapped onto spares of
  its function, the connections changed with no cell added, removed,
  moved or resized, the changed nets routed on M2 to M4 with every other
  wire held, and proved equal to the patched RTL. The stage stops when a
  cell finds no spare within reach or the change exceeds 250 spares, and
  the masks that change are compared at both levels (`make eco-masks`).
- A testbench of the partition at its own ports, which catches the five
  map-port mutants that the top's bench let survive.
- The project's own checks on both revisions: scan shift through all 20
  chains, the four-state reset check, flat timing, utilization, SLVT share,
  channels, clock insertion and skew, clock-path slew at every tree pin,
  and the rounding top's GDS against the base's outside the partition.
- Hand-off views of both levels and revisions (`make handoff`,
  doc/integration.rst), with the functional SDC once for each speed grade.
- Two speed grades of one layout: every level and revision is built at
  1.1 GHz and signed off at 1.0 and 1.1 GHz (eight configurations). The
  constraints of both grades come from one source (`constraints/grades.tcl`),
  and the project's timing checks run at both grades. The 1.2 layouts
  were timed at 0.909 ns first (run record "Speed grades: trial of the 1.2
  layouts at 0.909 ns"), the closure plan was reviewed with every finding
  and what covers it in the design review, and each closure step is in the
  run record "Speed grades: closure".
- A loop margin in the partition's setup repair, so that the rounding
  revision's spares fit on the update loops at 1.1 GHz (run record
  "Rounding revision at 1.1 GHz"), and a held ECO route that releases a
  held neighbour on M2 to M4 where the router cannot close around it.
- The top's power grid for the 1.1 GHz current (run record "Static IR
  drop at 1.1 GHz"), and RAMs placed so that an M5 track lies on their
  pins whatever the core's size.
- The placement stage's repair changes only the paths under its aim, so
  its outcome follows from its inputs (run record "Placement repair:
  outcome from its inputs").
- Power within the release 1.4 goals at both grades and levels. The
  power of release 1.3 was broken down by group on the sign-off's own
  workload (`make power-breakdown`, run record "Power breakdown of release
  1.3"), the recovery plan was reviewed with every finding and what covers
  it in the design review, and a clock gate in front of every RAM took
  the partition from 36.83 to 18.42 mW and the top from 174.96 to
  90.87 mW at 1.0 GHz (run record "Power recovery"). A test of the RAM
  wrapper shows that no clock edge reaches a macro with both enables low,
  and fails on the ungated wrapper.
- The top's hold buffers traced by cause: 1,841 of release 1.3's 2,110
  served the pixel inputs and their locked 0 ps minimum, and the rise
  from 1,424 came from the ingress clock, the repair's cell choice and
  rounding (run record "Hold buffers at the top").
- The partition's hold minima hold on the build itself: the flat timing
  check fails where an input class arrives inside its minimum plus the
  22 ps margin, and the minima were lowered by the rule.
- The rounding patch script maps a correct patch when timing repair made
  a carry a second time inside a load, or stops naming the carry (run
  record "Rounding patch on near-identical bases").
- Power and static IR drop at full rate (release 1.5). The testbench
  marks the learning scan's full-rate stretch, the sign-off reads power
  and drop there, and the power is broken down by group with each gate's
  duty in the window (run record "Full-rate power breakdown"). The
  partition's grid got an M5 pair inside each row end beside a RAM and a
  denser RAM grid, which took its drop from 0.59 / 0.64% to 0.27 / 0.30%
  at full rate, and the final stage narrows the grid vias onto the RAM
  pins that the top's DRC flagged (run record "IR drop at full rate").
  IR drop maps of both levels at both grades (`make drop-maps`).
- The flat timing check counts the top's port budgets from the top's own
  reference register, as the top's sign-off does (run record "Flat timing
  against the top's sign-off"). The top's setup drop of release 1.4
  was traced to a logic rebuild in release 1.3, not a regression (run
  record "Top setup between releases 1.3 and 1.4").
- The partition's input hold minima leave 5 ps of room over minimum plus
  margin by rule.

Open:

- Every figure that rests on the RAMs' typical-only view is an estimate:
  timing through the map and queue RAMs at SS and FF, RAM power and the IR
  drop that follows from it.
- Hold slack is the thinnest margin by design: +5.2 ps at the top and
  +5.5 ps in the partition, the margin that flat timing needs. The pixel
  inputs keep 5.7 ps of room over their minimum plus margin, the
  configuration inputs 15.5 ps.
- The top's static drop at full rate is 2.38% at 1.1 GHz against its 2.5%
  share, so about 5% more current would use the margin. The upper grid
  was not changed in this release.
- The step between a stopped engine and one running at full rate was not
  measured, because the testbench has no stretch with the engine stopped
  and the host quiet.
- The partition's own DRC checks 36 of its windows and missed the M4
  enclosures at the RAM pins that the top's DRC found. The final stage
  now mends every such via, but the partition's sign-off alone would not
  have shown them.
- On one base (0.12 um RAM grid straps) the rounding patch script found
  tap 1's mean carry logic feeding gates that reach a register of tap 2,
  and stopped, so that base could not take the rounding revision (run
  record "IR drop at full rate").
- Port budgets that count from a reference register are read more
  pessimistically by the flow's timer than by sign-off (on the release
  build up to 37.6 ps at the slow corner and 22.0 ps at the fast one, at
  the registers behind the host inputs), which costs some buffers on those
  ports. No setting of the layout tool changes it
  (tools/README.rst).
- The top's own inputs keep the minimum input delay of 0 ps that the
  specification gives them, and carried 1,841 of release 1.3's 2,110 hold
  buffers. The kit's delay cells would take 942 cells in place of 2,110
  but left hold under the flow's margin, and were not taken.
- The sign-off's frozen check of the rounding top reads its netlist only,
  because the command refuses a start that is the final layout itself. The
  project's GDS comparison stands in for the top's layout.
- The top's mutants item keeps one survivor, a map RAM's read enable held
  at 1. A proof shows that no port sees it in functional mode, and it
  shows only in test mode, where the specification gives no pipeline
  output (tb/README.rst). The partition's five map-port mutants are caught
  by the partition testbench, which the sign-off runs as an extra bench;
  the release bars leave extra benches out, so the partition's release
  run still lists them as survivors.
- The final setup slack still moves by about 14 ps between
  near-identical inputs. Limiting the clock tree stage's repair to failing
  paths made it 20 ps and was not kept, and the global route stage's
  repair is the next place to look (run record "Clock tree stage repair:
  failing paths only").
- The rounding patch script looks two cells back from a carry for a load
  that repair rebuilt. A deeper rebuild stops the script with its cause,
  and on two near-identical bases the patched loop kept only +9.7 and
  +13.5 ps at 0.909 ns (run record "Rounding patch on near-identical
  bases").
- The clock gates make the block's current follow its load. The current
  step when a scan starts is not checked, since sign-off judges static
  drop only, and glitch power is not in the sign-off's figure.
- No power was recovered at full rate. The breakdown points at the RAMs'
  clock pins (21.5 mW a partition, from the view that stands in for the
  macro), the register clocks and the tree (6.6 mW a partition) and the
  top's free-running registers (specification, "Worth taking at full
  rate").
- The sign-off counts each queue RAM's Liberty power on the workload and
  the specification's 3.3 mW on top of it, so the top's IR drop is read
  with more RAM current than the specification gives (run record "Static
  IR drop at 1.1 GHz").
- The spares were exercised by the rounding change alone. No change of a
  control path, hold fix or register bit on generic clusters was tried,
  and the mapping script does not make an inverter from another cell when
  no INV is within reach (design review, S-F4, S-F6 to S-F8).

signoff/pending is empty.

## Documents

- doc/spec.rst: the specification, with formats, arithmetic, the rounding
  revision, pipelines, resets, floorplan and clocking.
- doc/interface.rst: ports, registers and behaviour at the boundary.
- doc/design_review.rst: the reviews of the plan, of the ECO plan and of
  the spare-cell plan, and what covers each finding.
- doc/integration.rst: what the chip around the block must provide, the
  hand-off views and the choice of revision.
- doc/verification.rst: the project's own checks.
- doc/restructuring.rst: RTL changes after the first freeze.
- doc/release.rst: releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0.
- flow/README.rst: the flow's stages, the ECO stage and the make targets.
- tb/README.rst: the testbench's runs and what it does not check.
- model/README.rst: the reference model and the Murphi models.
- tools/README.rst: the tools, their versions and which one runs each step.
- runs/: the run table and a record of each run that decided something.

## Tests

The test command is `make ci`, which `.ci/run` calls after installing
pytest and checking that at least 4 GB are free under build/ (it stops
with the free space otherwise; `CI_MIN_FREE_GB` sets the floor). It runs the reference model's tests, the sign-off command's lock,
design, bench, coverage and mutant checks at both levels and the lock,
design, bench and coverage checks of the rounding top, the partition's
flow through scan stitching with its stage checks, the equivalence proof of
that netlist against the RTL, the sign-off command's early run on both
levels, the rounding patch found on that placement and mapped onto its
spares, the test of the RAM wrapper's clock gate, and the failing cases
of the project's own checks, of the spare mapping, of the patch script
and of the drop maps. It ends with a line 'N passed, N failed'.

`make signoff` rebuilds every level of both revisions from a clean
checkout to GDS, runs the sign-off command on the eight configurations
(both revisions at both levels and both speed grades, each partition
before its top, the two grades of a configuration side by side), and then
the project's checks on both revisions at both grades, with the two
revisions' masks compared at both levels. `make correlation-LEVEL` (with
`GRADE=standard` or `fast`) then sets the flow's final timing against
that grade's run, endpoint by endpoint. `make power-breakdown` breaks
the sign-off's power in the full-rate window down by group, `make
power-whole-run` reads the same layouts' power over the whole workload
run for comparison, and `make drop-maps` draws the sign-off's static drop
of both levels at both grades. `make model` runs the Murphi models
(outside CI; the apt package rumur).

The sign-off command `signoff` is installed on the machine and is not part
of this repository. It is the project's sign-off, and only its SIGNOFF PASS
signs a level off.
