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

Release 1.3 (doc/release.rst, commit 76b9f1c): a 1.1 GHz speed grade of
the same layout. Every level and revision is built at 0.909 ns and signed
off at both grades. The figures below come from `make signoff SIGNOFF_ARGS=--release`
in a clean clone of commit 03594c7 (run record "Release 1.3 sign-off"),
whose layouts equal, DEF for DEF, the build on which the sign-off's
recorded figures were taken. Each cell gives the 1.0 GHz figure, then the
1.1 GHz one.

| target | limit, 1.0 / 1.1 GHz | base tap_group | base torus_nme | rounding tap_group | rounding torus_nme |
|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS |
| clock period | 1.000 / 0.909 ns | | | | |
| setup slack, slow corner, both modes | >= 0 | +118.3 / +27.3 ps | +168.7 / +78.3 ps | +118.3 / +27.3 ps | +168.7 / +78.3 ps |
| hold slack, every corner, both modes | >= 0 | +5.1 / +5.1 ps | +5.1 / +5.1 ps | +5.1 / +5.1 ps | +5.1 / +5.1 ps |
| flat timing across the levels, setup / hold (project check) | >= 0 | | +118.3 / +27.3 ps, hold +5.1 / +5.1 ps | | +118.3 / +27.3 ps, hold +5.1 / +5.1 ps |
| clock insertion, flat (project check) | <= 600 ps (700 through the divider) | | 470.7 ps | | 470.9 ps |
| clock skew across the levels (project check) | <= 100 ps | | 78.4 ps | | 78.6 ps |
| clock-path slew, every tree pin, 3 corners (project check) | <= 80 ps | | 66.7 ps at 20,266 pins | | 66.7 ps |
| static IR drop | 0.5% / 2.5% share of 3% | 0.39% / 0.43% | 1.95% / 2.14% | 0.39% / 0.43% | 1.95% / 2.14% |
| cell area | <= 3,500 / 2,800 um2 | 3,369.5 um2 | 2,516.6 um2 | 3,369.5 um2 | 2,516.6 um2 |
| power, sign-off workload (top: both levels) | <= 37.6 / 41.4 mW and 178.5 / 196.4 mW | 36.83 / 40.46 mW | 174.96 / 192.22 mW | 36.83 / 40.46 mW | 174.98 / 192.24 mW |
| SLVT share (project check) | <= 32% | 5.3% | 3.8% | 5.3% | 3.8% |
| utilization at the start (project check) | 54% / 52% | 53.6% | 51.6% | 53.6% | 51.6% |
| die area | <= 7,800 / 66,100 um2 | 7,766 um2 | 65,854 um2 | 7,766 um2 | 65,854 um2 |
| channels between partitions (project check) | <= 12 um | | 10.01 um | | 10.01 um |
| throughput (bench) | >= 16.0 / 17.6 Gpixel/s | 16.0 / 17.6, 1.0 pixel per tap and cycle | 16.0 / 17.6 | 16.0 / 17.6 | 16.0 / 17.6 |
| west port to queue, map read to write-back | 16 and <= 8 cycles | 16 registers, 5 cycles | | same | |
| DRC (sign-off deck) and LVS | no error class beyond a stock block's | 0, clean | 0, clean | 0, clean | 0, clean |
| ECO cells added, moved, removed, resized | 0 (metal-only), <= 250 spares per partition | | | 0; 82 spares | 0 |
| masks changed against the base (project check) | V1 to V3, M2 to M4 at most | | | V1, M2, V2, M3, V3, M4 | V1, M2, V2, M3, V3, M4 |
| placed cells | about 106,000 in all | 21,575 (x4) | 17,525 | 21,575 (x4) | 17,525 |

Release 1.2 against release 1.3. The 1.2 figures at 1.0 GHz come from its
release sign-off (commit b1be8e7, checks at ccb4bab), those at 1.1 GHz
from the trial of its layouts (run record "Speed grades: trial of the 1.2
layouts at 0.909 ns", timing only), and the 1.3 figures from the release
sign-off above:

| figure | tap_group 1.2 | tap_group 1.3 | torus_nme 1.2 | torus_nme 1.3 |
|---|---|---|---|---|
| cell area | 3,338.6 um2 | 3,369.5 um2 | 2,464.2 um2 | 2,516.6 um2 |
| power at 1.0 GHz (top: both levels) | 36.82 mW | 36.83 mW | 174.84 mW | 174.96 mW |
| power at 1.1 GHz | not run | 40.46 mW | not run | 192.22 mW |
| placed cells | 21,478 | 21,575 | 16,731 | 17,525 |
| of them spare cells and their ties | 822 | 822 | 1,470 | 1,470 |
| setup / hold slack at 1.0 GHz | +89.9 / +5.2 ps | +118.3 / +5.1 ps | +80.1 / +4.2 ps | +168.7 / +5.1 ps |
| setup / hold slack at 1.1 GHz | -1.1 / +5.5 ps | +27.3 / +5.1 ps | +2.1 ps, partition pins -1.2 ps / +4.2 ps | +78.3 / +5.1 ps |
| flat timing, setup at 1.0 / 1.1 GHz | | | +65.3 / -1.2 ps | +118.3 / +27.3 ps |
| static IR drop at 1.0 / 1.1 GHz | 0.37% / not run | 0.39% / 0.43% | 2.29% / not run | 1.95% / 2.14% |
| rounding revision: spares used | 72 of 608 | 82 of 608 | none | none |
| rounding revision: nets routed again | 263 | 286 (one held net released) | none | none |
| rounding revision: masks changed | V1 to V3, M2 to M4 | V1 to V3, M2 to M4 | V1 to V3, M2 to M4 | V1 to V3, M2 to M4 |
| rounding revision: setup slack at 1.0 / 1.1 GHz | +39.1 ps / -51.9 ps | +118.3 / +27.3 ps | +80.1 ps / +2.1 ps | +168.7 / +78.3 ps |

The fast grade costs 31 um2 in the partition, mostly the loop margin that
leaves the rounding revision its time (run record "Rounding revision at
1.1 GHz"), and 52 um2 at the top, where the hold buffers rose from 1,424
to 2,110. The rounding revision's worst path is the base's own, in the
P4 square. Its update loops keep +34.2 ps (variance) and +84.1 ps (mean)
at 0.909 ns.

The placed cells break down as follows (`make cell-breakdown` on the
release build, the classes described in the run record "Placed cells by
origin"). Synthesis gave 86,869 cells:

| cells | tap_group (x4) | torus_nme | all |
|---|---|---|---|
| synthesized registers and clock gates | 3,699 | 3,063 | 17,859 |
| synthesized gates | 15,233 | 7,266 | 68,198 |
| port buffers | 326 | 548 | 1,852 |
| tie cells split by repair | 0 | 131 | 131 |
| scan-enable buffers | 101 | 78 | 482 |
| design-rule repair buffers | 5 | 65 | 85 |
| setup repair buffers and gates | 845 | 2,572 | 5,952 |
| hold buffers | 331 | 2,110 | 3,434 |
| clock tree buffers | 213 | 222 | 1,074 |
| spare cells and their ties | 822 | 1,470 | 4,758 |
| placed cells | 21,575 | 17,525 | 103,825 |

Taps (3,307), end caps (4,628), fill and decap are not placed cells.

## Closed and open

Closed:

- Specification (with the rounding revision and the partition port
  budgets), interface note, review tables of the plan and of the ECO
  plan, integration notes, reference model and the two Murphi models.
- RTL of every unit at full size, frozen at commit 8bf24f6 and unchanged
  since. The rounding revision is `eco/rounding.patch`, applied to a copy
  (doc/restructuring.rst).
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

Open:

- Every figure that rests on the RAMs' typical-only view is an estimate:
  timing through the map and queue RAMs at SS and FF, RAM power and the IR
  drop that follows from it.
- Hold slack is the thinnest margin by design: +5.1 ps at both levels,
  the margin that flat timing needs. The top's hold buffers rose from
  1,424 to 2,110 with this release, which was not traced.
- Port budgets that count from a reference register are read more
  pessimistically by the flow's timer than by sign-off (on the release
  build up to 37.6 ps at the slow corner and 22.0 ps at the fast one, at
  the registers behind the host inputs), which costs some buffers on those
  ports. No setting of the layout tool changes it
  (tools/README.rst).
- The top's own inputs keep the minimum input delay of 0 ps that the
  specification gives them, and carried about 1,800 of its hold buffers
  when that was last traced (release 1.1).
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
- On the release build the partition's configuration and reset inputs
  arrive 1.3 and 17.8 ps inside the 22 ps margin that their minimum input
  delays assume (run record "Speed grades: closure"). Flat timing passes
  at those pins with at least +40.0 ps of hold; the minima (29 and 30 ps
  by the rule, now 31 and 48) were not lowered on this build.
- The final setup slack still moves by up to about 12 ps between
  near-identical inputs, from the clock tree stage's repair, which sizes
  the whole design as the placement repair did before this release (run
  record "Placement repair: outcome from its inputs").
- The rounding patch script stops on some near-identical bases (two of
  five grid shifts tried) because its simulated patch differs from the
  rounding revision there; the release base is not one of them (run record
  "Rounding revision at 1.1 GHz").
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
- doc/release.rst: releases 1.3, 1.2, 1.1 and 1.0.
- flow/README.rst: the flow's stages, the ECO stage and the make targets.
- tb/README.rst: the testbench's runs and what it does not check.
- model/README.rst: the reference model and the Murphi models.
- tools/README.rst: the tools, their versions and which one runs each step.
- runs/: the run table and a record of each run that decided something.

## Tests

The test command is `make ci`, which `.ci/run` calls after installing
pytest. It runs the reference model's tests, the sign-off command's lock,
design, bench, coverage and mutant checks at both levels and the lock,
design, bench and coverage checks of the rounding top, the partition's
flow through scan stitching with its stage checks, the equivalence proof of
that netlist against the RTL, the sign-off command's early run on both
levels, the rounding patch found on that placement and mapped onto its
spares, and the failing cases of the project's own checks and of the
spare mapping. It ends with a line 'N passed, N failed'.

`make signoff` rebuilds every level of both revisions from a clean
checkout to GDS, runs the sign-off command on the eight configurations
(both revisions at both levels and both speed grades, each partition
before its top, the two grades of a configuration side by side), and then
the project's checks on both revisions at both grades, with the two
revisions' masks compared at both levels. `make correlation-LEVEL` (with
`GRADE=standard` or `fast`) then sets the flow's final timing against
that grade's run, endpoint by endpoint. `make model` runs the Murphi models (outside CI; the apt
package rumur).

The sign-off command `signoff` is installed on the machine and is not part
of this repository. It is the project's sign-off, and only its SIGNOFF PASS
signs a level off.
