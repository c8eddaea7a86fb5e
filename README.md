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
times along the north edge.

![torus_nme, routed](runs/layout_small.png)

## Status

The base revision is signed off at both levels: `make signoff` in a clean
clone of commit d336b64 gave SIGNOFF PASS for `tap_group` and for
`torus_nme`, and the project's own checks passed (run record "Sign-off of
both levels"). The rounding ECO has not been started. Figures below come
from that run.

| target | limit | tap_group | torus_nme |
|---|---|---|---|
| setup slack, slow corner, both modes | >= 0 | +52.5 ps | +6.8 ps |
| hold slack, fast corner, both modes | >= 0 | +7.6 ps | +16.3 ps |
| flat timing across the levels (project check) | >= 0 | | setup +12.4 ps, hold +3.4 ps |
| clock insertion, flat (project check) | <= 600 ps | | 460 ps |
| clock skew across the levels (project check) | <= 100 ps | | 70 ps |
| static IR drop | 0.5% / 2.5% | 0.44% | 2.22% |
| SLVT share (project check) | <= 32% | 5.9% at most | |
| utilization at the start (project check) | 54% / 52% | 53.7% | 51.6% |
| channels between partitions (project check) | <= 12 um | | 10.03 um |
| throughput (bench) | >= 12 Gpixel/s | 16.0 Gpixel/s, 1.0 pixel per tap and cycle | |
| west port to queue (bench assertion) | 16 cycles | 16 registers | |
| map read to write-back | <= 8 cycles | 5 | |
| router and DRC markers | 0 | 0 | 0 |
| placed cells | about 106,000 in all | 22,710 (x4) | 24,153 (115,000 in all) |
| sign-off verdict | SIGNOFF PASS | PASS | PASS |

## Closed and open

Closed:

- Specification, interface note, review table, integration notes,
  reference model and the two Murphi models.
- RTL of every unit at full size, frozen at commit 8bf24f6
  (doc/restructuring.rst). CI runs coverage from the freeze on.
- A testbench written from the specification: twelve runs that pass in
  both simulators, 99.6% of lines and 97.8% of branches covered, and the
  mutant bars met at both levels.
- Constraints by level and mode, and the flow from synthesis to GDS with
  scan, clock trees, routing, partition views per corner, the GDS merge and
  a power grid fed at modelled bumps.
- The project's own checks: scan shift through all 20 chains, the
  four-state reset check, flat timing, utilization, SLVT share, channels,
  clock insertion and skew.
- Hand-off views of both levels (`make handoff`, doc/integration.rst):
  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both
  modes, each read back once. The rounding revision's have been built only
  from the base databases standing in for its own.

Open:

- The rounding ECO (patch, ECO script on the routed partition, its own
  sign-off configurations) and the release of both revisions.
- Margins that pass but are thin: the top's setup slack (+6.8 ps, from
  `cand_ready` into the queue's output stage) and flat hold (+3.4 ps).
- The RAMs have a typical-only view, so every figure that rests on them is
  an estimate.

signoff/pending is empty.

## Documents

- doc/spec.rst: the specification, with formats, arithmetic, pipelines,
  resets, floorplan and clocking.
- doc/interface.rst: ports, registers and behaviour at the boundary.
- doc/design_review.rst: the review of the plan and what covers each finding.
- doc/integration.rst: what the chip around the block must provide, and
  the hand-off views of both revisions.
- doc/verification.rst: the project's own checks.
- doc/restructuring.rst: RTL changes after the first freeze.
- flow/README.rst: the flow's stages and make targets.
- tb/README.rst: the testbench's runs and what it does not check.
- model/README.rst: the reference model and the Murphi models.
- tools/README.rst: the tools, their versions and which one runs each step.
- runs/: the run table and a record of each run that decided something.

## Tests

The test command is `make ci`, which `.ci/run` calls after installing
pytest. It runs the reference model's tests, the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the partition's
flow through scan stitching with its stage checks, the equivalence proof of
that netlist against the RTL, the sign-off command's early run on both
levels, and the failing cases of the project's own checks. It ends with a
line 'N passed, N failed'.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each level, partition first, and then the project's
own checks. `make model` runs the Murphi models (outside CI; the apt
package rumur).

The sign-off command `signoff` is installed on the machine and is not part
of this repository. It is the project's sign-off, and only its SIGNOFF PASS
signs a level off.
