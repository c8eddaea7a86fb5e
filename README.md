# Torus-NME

Torus-NME is the noise-map sensitivity engine of a wafer-inspection image
processor. Each of its 16 sensor taps delivers a test pixel, a reference
pixel and a care-area class every cycle. For each of 128 bins per tap the
engine keeps an exponentially weighted mean and variance of the
test-minus-reference difference, flags pixels whose squared deviation
exceeds the class threshold squared times the bin variance, and queues the
flags as 64-bit candidate records for the defect-merge block. The host
reads and writes the maps over AXI4-Lite.

The block is implemented in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with two
levels: the top `torus_nme` (400 x 160 um core) and the hardened partition
`tap_group` (four tap pipelines and four 128x64 map RAMs), placed four
times along the north edge. It ships in two revisions: the base revision,
which truncates in the mean and variance updates, and the rounding
revision, which rounds to nearest and is taken as a gate-level ECO on the
base revision's routed partition.

![torus_nme, routed, each unit in its own colour](runs/layout_small.png)

## Status

Release 1.0 (doc/release.rst). Both revisions are signed off at both
levels. The figures below come from `make signoff SIGNOFF_ARGS=--record`
in a clean clone of commit ed16dc8, with the release bars then passed on
all four configurations (run record "Release sign-off"). A second clean
`make signoff` at commit 33fa1f8 ended with exit 0 and the same figures.

| target | limit | base tap_group | base torus_nme | rounding tap_group | rounding torus_nme |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| setup slack, slow corner, both modes | >= 0 | +54.2 ps | +60.0 ps | +35.2 ps | +60.0 ps |
| hold slack, every corner, both modes | >= 0 | +7.9 ps | +8.7 ps | +7.8 ps | +8.7 ps |
| flat timing across the levels (project check) | >= 0 | | setup +36.7 ps, hold +8.1 ps | | setup +27.6 ps, hold +8.1 ps |
| clock insertion, flat (project check) | <= 600 ps (700 through the divider) | | 490.2 ps | | 490.2 ps |
| clock skew across the levels (project check) | <= 100 ps | | 50.3 ps | | 50.3 ps |
| clock-path slew, every tree pin, 3 corners (project check) | <= 80 ps | | 67.0 ps at 20,414 pins | | 67.0 ps |
| static IR drop | 0.5% / 2.5% share of 3% | 0.37% | 2.23% | 0.37% | 2.23% |
| SLVT share (project check) | <= 32% | 10.5% at most | | 10.5% at most | |
| utilization at the start (project check) | 54% / 52% | 53.7% | 51.6% | 53.7% | 51.6% |
| die area | <= 7,800 / 66,100 um2 | 7,729 um2 | 65,486 um2 | 7,729 um2 | 65,486 um2 |
| channels between partitions (project check) | <= 12 um | | 10.03 um | | 10.03 um |
| throughput (bench) | >= 16.0 Gpixel/s | 16.0, 1.0 pixel per tap and cycle | 16.0 | 16.0 | 16.0 |
| west port to queue, map read to write-back | 16 and <= 8 cycles | 16 registers, 5 cycles | | same | |
| DRC (sign-off deck) and LVS | no error class beyond a stock block's | 0, clean | 0, clean | 0, clean | 0, clean |
| ECO cells added or moved | <= 250 per partition | | | 70 added, 0 moved (36 removed, 21 resized) | 0 |
| placed cells | about 106,000 in all | 22,432 (x4) | 23,658 | 22,466 (x4) | 23,658 |

The placed count of about 113,400 against the plan's 106,000 breaks down
as follows (`make cell-breakdown` on the same build; the classes are
described in the run record "Placed cells by origin"). Synthesis gave
86,433 cells, and the flow added the rest:

| cells | tap_group (x4) | torus_nme | all |
|---|---|---|---|
| synthesized registers and clock gates | 3,699 | 3,063 | 17,859 |
| synthesized gates | 15,186 | 7,257 | 68,001 |
| port and tie cells | 326 | 690 | 1,994 |
| scan-enable buffers | 161 | 104 | 748 |
| design-rule repair buffers | 0 | 5,802 | 5,802 |
| setup repair buffers and gates | 530 | 2,509 | 4,629 |
| hold buffers | 2,278 | 3,998 | 13,110 |
| clock tree buffers | 252 | 235 | 1,243 |
| placed cells | 22,432 | 23,658 | 113,386 |

Taps (3,296), end caps (4,612), fill and decap are not placed cells. The
rounding partition adds 70 cells of its own and removes 32 synthesized
gates and 4 repair cells.

## Closed and open

Closed:

- Specification (with the rounding revision), interface note, review
  tables of the plan and of the ECO plan, integration notes, reference
  model and the two Murphi models.
- RTL of every unit at full size, frozen at commit 8bf24f6. The rounding
  revision is `eco/rounding.patch`, applied to a copy
  (doc/restructuring.rst).
- A testbench written from the specification: twelve runs that pass in
  both simulators and both revisions. The quiet run ends with the drift
  test, which shows the bias that the rounding removes (a climbing bin
  mean stalls at 1/256 of its target of 1 in the base revision and at
  129/256 with rounding, within half an LSB).
- Constraints by level and mode, with a clock-path slew limit of 80 ps.
  The flow from synthesis to GDS with scan, clock trees, top placement
  guided along the data flow, hold repair that keeps setup slack, routing,
  partition views per corner, the GDS merge and a power grid fed at
  modelled bumps.
- The rounding ECO as a scripted stage on the routed partition: the patch
  found in the base netlist by simulation, placed among locked cells,
  routed incrementally, its late paths swapped to SLVT, and proved equal
  to the patched RTL.
- The project's own checks on both revisions: scan shift through all 20
  chains, the four-state reset check, flat timing, utilization, SLVT share,
  channels, clock insertion and skew, clock-path slew at every tree pin,
  and the rounding top's GDS against the base's outside the partition.
- Hand-off views of both levels and revisions (`make handoff`,
  doc/integration.rst).

Open:

- Every figure that rests on the RAMs' typical-only view is an estimate:
  timing through the map and queue RAMs at SS and FF, RAM power and the IR
  drop that follows from it.
- The block has about 113,400 placed cells against the plan's 106,000. The
  top carries 5,802 design-rule repair buffers on the longer spine and
  threshold nets that the placement along the data flow gives (run record
  "Top placement along the data flow"), and most of its 1,012
  register-pair hold buffers are margin that the repair after global
  routing adds (run records "Hold repair by cause" and "Release
  sign-off").
- Hold slack is the thinnest margin: +7.8 ps in the partition and +8.1 ps
  flat.
- The sign-off's frozen check of the rounding top reads its netlist only,
  because the command refuses a start that is the final layout itself. The
  project's GDS comparison stands in for the top's layout.

signoff/pending is empty.

## Documents

- doc/spec.rst: the specification, with formats, arithmetic, the rounding
  revision, pipelines, resets, floorplan and clocking.
- doc/interface.rst: ports, registers and behaviour at the boundary.
- doc/design_review.rst: the reviews of the plan and of the ECO plan, and
  what covers each finding.
- doc/integration.rst: what the chip around the block must provide, the
  hand-off views and the choice of revision.
- doc/verification.rst: the project's own checks.
- doc/restructuring.rst: RTL changes after the first freeze.
- doc/release.rst: release 1.0.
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
levels, the rounding patch found on that placement, and the failing cases
of the project's own checks. It ends with a line 'N passed, N failed'.

`make signoff` rebuilds every level of both revisions from a clean
checkout to GDS, runs the sign-off command on the four configurations,
each partition before its top, and then the project's checks on both
revisions. `make model` runs the Murphi models (outside CI; the apt
package rumur).

The sign-off command `signoff` is installed on the machine and is not part
of this repository. It is the project's sign-off, and only its SIGNOFF PASS
signs a level off.
