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

All figures come from the release 1.8 sign-off, `make signoff
SIGNOFF_ARGS=--release SIGNOFF_RECORD=1` in a clean clone of commit
88d3173, and the project's checks on the same build (run record "Release
1.8 sign-off"). Where a row has two figures, the first is the partition
and the second the top, whose power includes its partitions. The
rounding revision's figure follows a slash where it differs. Power, IR
drop and paths through a RAM rest on the RAMs' typical-only view and are
estimates.

| target | limit | torus_nme 1.0 GHz | torus_nme 1.1 GHz | torus_nme_2x2 1.0 GHz | torus_nme_2x2 1.1 GHz |
|---|---|---|---|---|---|
| clock period | 1.000 ns (1.0 GHz), 0.909 ns (1.1 GHz) | 1.000 ns | 0.909 ns | 1.000 ns | 0.909 ns |
| sign-off, release bars | SIGNOFF PASS | PASS, PASS / PASS, PASS | PASS, PASS / PASS, PASS | PASS, PASS / PASS, PASS | PASS, PASS / PASS, PASS |
| setup slack | >= 0 | +123.2 / +122.7, +105.4 ps | +32.2 / +31.7, +50.4 ps | +123.2 / +122.7, +107.3 ps | +32.2 / +31.7, +47.4 ps |
| hold slack | >= 0 | +5.5 / +5.6, +5.3 / +5.2 ps | +5.5 / +5.6, +5.3 / +5.2 ps | +5.5 / +5.6, +5.2 ps | +5.5 / +5.6, +5.2 ps |
| flat timing, both levels | >= 0 | +105.3 ps, hold +5.3 ps | +32.2 / +31.7 ps, hold +5.3 ps | +107.7 ps, hold +5.2 ps | +32.2 / +31.7 ps, hold +5.2 ps |
| clock insertion, flat | <= 600 ps (700 via the divider) | 466.3 ps | 466.3 ps | 415.8 ps | 415.8 ps |
| clock skew across the levels | <= 100 ps | 48.3 ps | 48.3 ps | 44.2 ps | 44.2 ps |
| clock-path slew | <= 80 ps | 66.5 ps | 66.5 ps | 64.6 ps | 64.6 ps |
| SLVT share | <= 32% | 4.5% at most | 4.5% at most | 4.4% at most | 4.4% at most |
| utilization at the start | 54%, 52% | 53.6%, 51.6% | 53.6%, 51.6% | 53.6%, 51.7% | 53.6%, 51.7% |
| channels between partitions | <= 12 um | 10.01 um | 10.01 um | 10.01 um | 10.01 um |
| cell area | <= 3,500, 2,800 um2 | 3,377.9, 2,468.2 um2 | 3,377.9, 2,468.2 um2 | 3,377.9, 2,536.1 um2 | 3,377.9, 2,536.1 um2 |
| die area | <= 7,800, 66,100 um2 | 7,765.9, 65,853.7 um2 | 7,765.9, 65,853.7 um2 | 7,765.9, 65,736.8 um2 | 7,765.9, 65,736.8 um2 |
| die aspect of the top | 0.9 to 1.1, derivative only | 2.5:1 outline | 2.5:1 outline | 0.999 | 0.999 |
| outline and pins of the top | as released | release 1.7's | release 1.7's | release 1.7's | release 1.7's |
| static IR drop at full rate | <= 0.5%, 2.5% | 0.27%, 2.17% | 0.30%, 2.38% / 2.39% | 0.27%, 1.54% | 0.30%, 1.69% |
| power at full rate | none | 44.91 / 44.94, 194.01 / 194.14 mW | 49.35 / 49.38, 213.17 / 213.32 mW | 44.91 / 44.94, 194.18 / 194.31 mW | 49.35 / 49.38, 213.36 / 213.50 mW |
| scan shift at 100 MHz | every chain | 4, 20 chains | 4, 20 chains | 4, 20 chains | 4, 20 chains |
| four-state reset | no control output unknown | 6 runs, none unknown | 6 runs, none unknown | 6 runs, none unknown | 6 runs, none unknown |
| DRC and LVS | no error class beyond a stock block's | pass; the release draw of the top, 9 / 8 draws of the partition | pass; the release draw of the top, 9 / 8 draws of the partition | pass; the release draw of the top | pass; the release draw of the top |
| RAM grid vias beside other M4 | none under the kit's 40 nm (M4.S.2) | 0 of 12,672 | 0 of 12,672 | 0 of 12,672 | 0 of 12,672 |
| throughput (bench) | 1 pixel per tap and cycle | 16.0 Gpixel/s | 17.6 Gpixel/s | 16.0 Gpixel/s | 17.6 Gpixel/s |

The clock, flat timing, SLVT, utilization, channel, scan and reset
figures come from the project's own checks. The RAM grid via figure comes
from `scripts/ram_pin_reading.py` on the development build of commit
6f51548, whose final DEFs equal the release build's (run record "Reset
and clear mends"). The partition's layout is release 1.7's, so its DRC
draws of that release stand.

### Status revision

`STATUS[2]` = `EMPTY` is 1 when the candidate queue and its output
registers hold no record. One `STATUS` read with `BUSY` = 0 and
`EMPTY` = 1 after `RUN` was cleared means that every record of every
accepted pixel has left or was counted in `DROPS` (interface note,
"Registers"). The change takes 12 of the base top's spares and routes 34
nets again on M2 to M4, with the join on a net wired below M5. No cell is
added, moved or resized, no spare flop is used, and only the masks V1 to
V3 and M2 to M4 differ from the base top. The figures come from the same
release sign-off; the rounding partition's figure follows a slash where
it differs.

| target | limit | status top 1.0 GHz | status top 1.1 GHz |
|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS |
| setup slack | >= 0 | +103.4 ps | +48.4 ps |
| hold slack | >= 0 | +5.4 ps | +5.4 ps |
| flat timing, both levels | >= 0 | +103.3 ps, hold +5.4 ps | +32.2 / +31.7 ps, hold +5.4 ps |
| new path (occupancy to read data), final | >= 0 | +320.9 ps setup, +176.9 ps hold | +229.9 ps setup, +176.9 ps hold |
| clock insertion, flat | <= 600 ps (700 via the divider) | 466.5 ps | 466.5 ps |
| clock skew across the levels | <= 100 ps | 48.5 ps | 48.5 ps |
| clock-path slew | <= 80 ps | 66.5 ps | 66.5 ps |
| static IR drop at full rate | <= 2.5% | 2.17% | 2.38% / 2.39% |
| power at full rate | none | 194.01 / 194.14 mW | 213.18 / 213.32 mW |
| cells added, removed, resized or moved | 0 | 0 | 0 |
| masks changed against the base top | V1 to V3, M2 to M4 at most | V1 to V3, M2 to M4 | V1 to V3, M2 to M4 |
| scan shift, four-state reset | every chain; none unknown | 20 chains; 6 runs, none unknown | 20 chains; 6 runs, none unknown |
| LVS, DRC | no error class beyond a stock block's | pass; the release draw and three more (`--seed 38` to `40`) | pass; the release draw |

The new path's figures come from `make status-paths` on the development
build of commit 6f51548, whose status layouts equal the release build's.

## Status

Release 1.9 (commit 3e44238) is the last release. It corrects the interface note's answer
edge of a refused write of `CTRL.CLEAR`; its RTL, testbench, flow and
layouts are release 1.8's (commit 27ad7c7). All figures come from release
1.8's run on commit 88d3173; the commits after it change documents, run
records and one failing case of the status patch script, not the layouts.

Closed:

- The interface note gives the answer edge of every write of
  `CTRL.CLEAR`: only one that does not set `RUN`, made while `RUN` = 0
  and `BUSY` = 0, waits for the `clk` domain; any other is answered like
  a register write.
- Release 1.8: SIGNOFF PASS with the release bars on all sixteen
  configurations (both partition revisions, both tops of both revisions,
  the status revision with either partition, the square derivative with
  either, each at both grades) and the project's checks on every layout
  at both grades, from one clean clone (run record "Release 1.8
  sign-off").
- Three defects of the top's RTL are mended: `cand_valid` is 0 from the
  second `clk` edge after `rst_n` falls, the held configuration's load
  is decided with the run copy's next value and is on in a `clk` reset,
  and a write that sets `RUN` during a map clear ends with SLVERR. Each
  has a test that fails on release 1.7's RTL and passes on this one (run
  records "Reset and clear mends" and "Tests of the reset output, the
  configuration reset edge and RUN during a clear").
- Both tops keep release 1.7's outline and every pin through the new
  layout run.
- The status revision of the top (`STATUS.EMPTY`), as a metal-only change
  of the base top on 12 of its spares, with either partition revision.
  Its patch script takes the join net only among nets wired below M5, and
  a failing case shows it passing over a join net given an M5 wire.
- The partition's RAM grid is laid from each RAM's pin edge, so no grid
  via stands near a pin access wire (0 places at any RAM of the new tops).
- The rounding patch script no longer follows the order of its sets, and
  the hash salt is free; its patch under salts 0 to 3 is release 1.7's.
- No ECO script or patch of an earlier release became unneeded by the new
  layout: the rounding patch and the status patch both run in the build.
- The release notes list every closed item, release by release.

Open:

- The square derivative's status revision.
- The bench does not check the edge on which a write of `CTRL.CLEAR` is
  answered; the interface note's sentence rests on a reading of the RTL.
- The sign-off's DRC samples windows: the status change's new wiring lies
  in 39 windows, of which 24 were taken by the release draw and three
  more (`--seed 38` to `40`), all clean; 15 were never taken.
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
