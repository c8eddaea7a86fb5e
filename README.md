# Torus-NME

Torus-NME is the noise-map sensitivity engine of a wafer-inspection image
processor. Each of its 16 sensor taps delivers a test pixel, a reference
pixel and a care-area class every cycle. For each of 128 bins per tap the
engine keeps an exponentially weighted mean and variance of the pixel
difference, flags pixels whose squared deviation exceeds the class
threshold squared times the bin variance, and queues the flags as 64-bit
candidate records. The host reads and writes the maps over AXI4-Lite.

The block is built in ASAP7 (SS, 0.63 V, 100 C) and sold at 1.0 and
1.1 GHz from one layout. The top `torus_nme` places the partition
`tap_group` (four tap pipelines and four map RAMs) four times in one row
of a 2.5:1 outline. The square derivative `torus_nme_2x2` has the same
top netlist and partition, placed in two rows of two with the top's logic
between them. The base revision truncates in the mean and variance
updates, and the rounding revision rounds to nearest as a metal-only ECO
on the base's spare cells. The status revision of the top adds
`STATUS.EMPTY`, so that firmware can tell when the last candidate record
has left, as a metal-only change of the base top on its own spares,
with either partition revision.

![torus_nme, routed, each unit in its own colour and the spare cells in blue](runs/layout_small.png)

## Targets and results

### Release 1.8 (in preparation)

The tree holds release 1.8: three defects of the top's RTL mended, both
tops laid out anew with release 1.7's outline and pins held, and the
status revision taken again on the new base top. Its release run has
not completed (run record "Release 1.8 sign-off, first run", clean clone
of commit 10f0168). So far:

| configuration | release bars | setup, hold | power at full rate | IR drop at full rate | cell area |
|---|---|---|---|---|---|
| `tap_group`, `_fast` | SIGNOFF PASS, SIGNOFF PASS | +123.2 / +32.2 ps, +5.5 ps | 44.91 / 49.35 mW | 0.27 / 0.30% | 3,377.9 um2 |
| `tap_group_eco`, `_fast` | SIGNOFF PASS, SIGNOFF PASS | +122.7 / +31.7 ps, +5.6 ps | 44.94 / 49.38 mW | 0.27 / 0.30% | 3,377.9 um2 |
| `torus_nme`, `_fast` | SIGNOFF PASS, SIGNOFF PASS | +105.4 / +50.4 ps, +5.3 ps | 194.01 / 213.17 mW | 2.17 / 2.38% | 2,468.2 um2 |
| `torus_nme_eco`, `_fast` | SIGNOFF PASS, SIGNOFF PASS | +105.4 / +50.4 ps, +5.2 ps | 194.14 / 213.32 mW | 2.17 / 2.39% | 2,468.2 um2 |
| `torus_nme_2x2`, `_fast` | SIGNOFF PASS, not completed | +107.3 / +47.4 ps, +5.2 ps | 194.18 / 213.36 mW | 1.54% / not run | 2,536.1 um2 |
| `torus_nme_2x2_eco`, `_fast` | SIGNOFF PASS, SIGNOFF PASS | +107.3 / +47.4 ps, +5.2 ps | 194.31 / 213.50 mW | 1.54 / 1.69% | 2,536.1 um2 |
| status revision, four configurations | not run on the mended change | see below | | | |

The figures are the release run's at 1.0 / 1.1 GHz; the fast grades'
slack, power and cell area of `torus_nme_2x2_fast` are those recorded
from the same build. `torus_nme_fast` passed in a second run, after the
first was stopped by the machine's memory. Both tops' die areas, outlines
and pins are release 1.7's. Power and IR drop rest on the RAMs'
typical-only view and are estimates. The project's own checks (flat
timing, clock tree, scan, reset) ran at the end of the run; they are in
the run record where they finished.

### Release 1.7

All figures below come from the release 1.7 sign-off, `make signoff
SIGNOFF_ARGS=--release` in a clean clone of commit 6da6e14, and the
project's checks on the same build (run record "Release 1.7 sign-off").
They describe release 1.7's tops, not the tree's.
Where a row has two figures, the first is the partition and the second
the top, whose power includes its partitions. The rounding revision's
figure follows a slash where it differs. Power, IR drop and paths through
a RAM rest on the RAMs' typical-only view and are estimates.

| target | limit | torus_nme 1.0 GHz | torus_nme 1.1 GHz | torus_nme_2x2 1.0 GHz | torus_nme_2x2 1.1 GHz |
|---|---|---|---|---|---|
| clock period | 1.000 ns (1.0 GHz), 0.909 ns (1.1 GHz) | 1.000 ns | 0.909 ns | 1.000 ns | 0.909 ns |
| setup slack | >= 0 | +123.2 / +122.7, +113.7 ps | +32.2 / +31.7, +54.8 ps | +123.2 / +122.7, +111.8 ps | +32.2 / +31.7, +56.8 ps |
| hold slack | >= 0 | +5.5 / +5.6, +5.2 ps | +5.5 / +5.6, +5.2 ps | +5.5 / +5.6, +5.1 ps | +5.5 / +5.6, +5.1 ps |
| flat timing, both levels | >= 0 | +115.8 ps, hold +5.1 ps | +32.2 / +31.7 ps, hold +5.1 ps | +111.2 ps, hold +5.2 ps | +32.2 ps, hold +5.2 ps |
| clock insertion, flat | <= 600 ps (700 via the divider) | 450.1 ps | 450.1 ps | 409.2 ps | 409.2 ps |
| clock skew across the levels | <= 100 ps | 48.0 ps | 48.0 ps | 42.3 ps | 42.3 ps |
| clock-path slew | <= 80 ps | 67.0 ps | 67.0 ps | 64.6 ps | 64.6 ps |
| SLVT share | <= 32% | 4.4% at most | 4.4% at most | 4.4% at most | 4.4% at most |
| utilization at the start | 54%, 52% | 53.6%, 51.6% | 53.6%, 51.6% | 53.6%, 51.7% | 53.6%, 51.7% |
| channels between partitions | <= 12 um | 10.01 um | 10.01 um | 10.01 um | 10.01 um |
| cell area | <= 3,500, 2,800 um2 | 3,377.9, 2,442.1 um2 | 3,377.9, 2,442.1 um2 | 3,377.9, 2,523.9 um2 | 3,377.9, 2,523.9 um2 |
| die area | <= 7,800, 66,100 um2 | 7,765.9, 65,853.7 um2 | 7,765.9, 65,853.7 um2 | 7,765.9, 65,736.8 um2 | 7,765.9, 65,736.8 um2 |
| die aspect of the top | 0.9 to 1.1, derivative only | 2.5:1 outline | 2.5:1 outline | 0.999 | 0.999 |
| static IR drop at full rate | <= 0.5%, 2.5% | 0.27%, 2.17% | 0.30%, 2.38% / 2.39% | 0.27%, 1.54% | 0.30%, 1.69% |
| power at full rate | none | 44.91 / 44.94, 193.88 / 194.01 mW | 49.35 / 49.38, 213.03 / 213.17 mW | 44.91 / 44.94, 194.20 / 194.33 mW | 49.35 / 49.38, 213.38 / 213.53 mW |
| scan shift at 100 MHz | every chain | 4, 20 chains | 4, 20 chains | 4, 20 chains | 4, 20 chains |
| four-state reset | no control output unknown | 6 runs, none unknown | 6 runs, none unknown | 6 runs, none unknown | 6 runs, none unknown |
| DRC and LVS | no error class beyond a stock block's | pass; 5 DRC draws of the top, 9 / 8 of the partition | pass; 5 DRC draws of the top, 9 / 8 of the partition | pass; 5 DRC draws of the top | pass; 5 DRC draws of the top |
| RAM grid vias beside other M4 | none under the kit's 40 nm (M4.S.2) | 0 of 12,672 | 0 of 12,672 | 0 of 12,672 | 0 of 12,672 |
| throughput (bench) | 1 pixel per tap and cycle | 16.0 Gpixel/s | 17.6 Gpixel/s | 16.0 Gpixel/s | 17.6 Gpixel/s |

The clock, flat timing, SLVT, utilization, channel, scan and reset
figures come from the project's own checks, and the RAM grid via figure
from the reading in the run record "RAM grid from the pin edge".

### Status revision (release 1.8, in preparation)

`STATUS[2]` = `EMPTY` is 1 when the candidate queue and its output
registers hold no record. One `STATUS` read with `BUSY` = 0 and
`EMPTY` = 1 after `RUN` was cleared means that every record of every
accepted pixel has left or was counted in `DROPS` (interface note,
"Registers"). On the mended base top the change takes 12 of the top's
spares and routes 34 nets again on M2 to M4, with the join on a net
wired below M5. No cell is added, moved or resized and no spare flop is
used. On the development build of commit 6f51548 the new path has
+320.9 / +229.9 ps of setup at 1.0 / 1.1 GHz and +176.9 ps of hold
(final, `make status-paths`), and the sign-off's `frozen` (16 of 16) and
`equiv` (6 of 6) checks pass. Its whole sign-off on the mended top is
open. On release 1.7's top the same change passed every check with the
release bars on the development build (run record "Status revision
sign-off").

## Status

Release 1.7 (commit 4b824d3) is the last release. The tree is release 1.8
in preparation; its figures above come from the first release run, on
commit 10f0168, and the development build of commit 6f51548.

Closed:

- Release 1.7: both outlines, SIGNOFF PASS with the release bars on all
  twelve configurations and the project's checks on all four layouts at
  both grades.
- Three defects of the top's RTL are mended: `cand_valid` is 0 from the
  second `clk` edge after `rst_n` falls, the held configuration's load
  is decided with the run copy's next value and is on in a `clk` reset,
  and a write that sets `RUN` during a map clear ends with SLVERR. Each
  has a test that fails on release 1.7's RTL and passes on this one (run
  records "Reset and clear mends" and "Tests of the reset output, the
  configuration reset edge and RUN during a clear").
- Both tops keep release 1.7's outline and every pin through the new
  layout run; the base top's, the derivative's and the status top's final
  DEFs of the release build equal the development build's.
- Release 1.8's four partition configurations: SIGNOFF PASS with the
  release bars (the partition's layout is release 1.7's).
- The partition's RAM grid is laid from each RAM's pin edge, so no grid
  via stands near a pin access wire (0 places at any RAM of the new tops,
  `scripts/ram_pin_reading.py`).
- The rounding patch script no longer follows the order of its sets, and
  the hash salt is free; its patch under salts 0 to 3 is release 1.7's.
- No ECO script or patch of an earlier release became unneeded by the new
  layout: the rounding patch and the status patch both run in the build.
- The release notes list every closed item, release by release.

Open:

- Release 1.8's release run: the tops' runs are listed in the run record
  "Release 1.8 sign-off, first run"; the status revision's four
  configurations on the mended status change and `torus_nme_2x2_fast`
  did not run to the end, and the release has no commit.
- The status change's new wiring has had no DRC draw on the mended top.
- The patch script's rule that the join net stays below M5 has no failing
  case of its own; the sign-off's `frozen` check is what caught it.
- The square derivative's status revision.
- The sign-off's mutant draws held no mutant of the status logic; the
  status test's ten bad designs stand in.
- The bench compares `EMPTY` with its model on every `STATUS` read, not
  on every cycle, since it sees the design only at its ports.
- The bench's case of a configuration written in a `clk` reset passes on
  release 1.7's RTL too; a fault probe stands for that half of the mend.
- An AXI master that is not reset with `cfg_rst_n`, against the
  integration notes, could complete a transfer on the edge on which the
  `cfg_clk` logic takes its reset.
- The sign-off's DRC never took the partition's 12 windows that lie over a RAM with no row of cells, nor its south-west corner, in 22 seeds; a reading of the grid vias at every RAM stands for them.
- At the partition the sign-off takes each RAM as its LEF pins and did not count the M4.S.2 markers that its deck found there in release 1.6.
- The top's netlist is synthesized again whenever the partition's timing views or the top's RTL change; its outline and pins are held.
- Timing through the RAMs at SS and FF, RAM power and the IR drop that follows are estimates.
- Hold is the thinnest margin by design.
- The step from a stopped engine to full rate was not measured.
- The flow's timer reads port budgets on a reference register more pessimistically than sign-off (tools/README.rst).
- The top's inputs keep the specification's 0 ps minimum delay and need most of its hold buffers.
- The frozen check of the rounding top reads its netlist only, and a GDS comparison stands in.
- One top mutant survives in test mode, and the release bars list five partition mutants.
- The final setup slack moves by about 14 ps between near-identical inputs.
- A carry rebuilt deeper than two cells stops the rounding patch script.
- The current step when a scan starts and glitch power are not checked.
- No power was recovered at full rate (specification, "Worth taking at full rate").
- The top's IR drop counts each queue RAM's Liberty power and the specification's 3.3 mW, more than specified.
- The spares were exercised by the rounding and status changes only (design review, S-F4, S-F6 to S-F8).

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing
pytest. It stops first, naming the free space, when under 4 GB are free
under build/ (`CI_MIN_FREE_GB` sets the floor). CI runs the sign-off's
lock, design, bench, coverage, mutant and early checks, the partition's
flow through scan stitching with its equivalence proof, the rounding
patch on that placement under two hash salts, the status revision's
bench and its ten bad designs, and the project's own tests and failing
cases.
It ends with a line 'N passed, N failed'.

| target | work |
|---|---|
| `make signoff` | a clean build to GDS of both outlines and the status revision, the sixteen sign-off runs in a pool (partitions first; `SIGNOFF_RECORD=1` records the tops' figures first) and the project's checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, outlines and revisions |
| `make derivative-TARGET` | any target on the square derivative, built in build/2x2 |
| `make layout-compare` | both outlines' tops side by side: die, spine, wire and vias |
| `make correlation-LEVEL` | the flow's final timing against sign-off (`GRADE=standard` or `fast`) |
| `make power-breakdown` | full-rate power by group (`make power-whole-run` over the whole run) |
| `make drop-maps` | static drop maps of both levels at both grades |
| `make model` | the Murphi models, outside CI (apt package rumur) |

The project needs the machine's sign-off command `signoff`, which is not
part of this repository. Only its SIGNOFF PASS signs a level off. The
synthesis, layout, simulation and equivalence tools are listed in
tools/README.rst with the step that each runs.

## Where things are

- rtl/, tb/, model/: the design, its testbench and the reference models.
- constraints/, flow/, eco/: the SDC, the flow's stages, the rounding ECO and the status change.
- signoff/: sign-off configurations, locked limits and the pending list.
- scripts/, tests/: the project's own checks and their failing cases.
- doc/: specification, interface, design review, integration, RTL changes, verification and releases.
- runs/: the run table and the records of runs that decided something.
- tools/: what is specific to the synthesis, layout, simulation and equivalence tools.
