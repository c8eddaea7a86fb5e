# Torus-NME

Torus-NME is the noise-map sensitivity engine of a wafer-inspection image
processor. Each of its 16 sensor taps delivers a test pixel, a reference
pixel and a care-area class every cycle. The engine keeps an exponentially
weighted mean and variance of the difference for each of 128 bins per tap,
flags pixels whose squared deviation exceeds the class threshold squared
times the bin variance, and queues the flags as 64-bit candidate records.
The host reads and writes the maps over AXI4-Lite.

The block is implemented in ASAP7 at 1.0 GHz with two levels: the top
`torus_nme` and the hardened partition `tap_group`, placed four times.

## Status

Work in progress. The figures below name the run and commit they come from.

## Documents

- doc/spec.rst: the specification, with formats, arithmetic, pipelines,
  resets, floorplan and clocking.
- doc/interface.rst: ports, registers and behaviour at the boundary.
- doc/design_review.rst: the review of the plan and what covers each finding.
- tools/README.rst: the tools and which one runs each step.

## Tests

The test command is `make ci` (also run by `.ci/run`).

The sign-off command `signoff` (installed on the machine, not part of this
repository) is the project's sign-off. Only its SIGNOFF PASS signs a level
off.
