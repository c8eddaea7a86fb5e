Sign-off of both levels
=======================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
d336b64, with an empty build folder, 8 threads. It rebuilt both levels
from synthesis to GDS, ran the sign-off command on the partition and then
the top, and ran the project's checks. It took 39 minutes: about 12 for the
partition's sign-off and 23 for the top's, of which the top's DRC was the
longest check (1,364 s). The new figures are recorded in runs/signoff.csv.

::

    SIGNOFF PASS tap_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS torus_nme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    8 passed, 0 failed, 1 not applicable

What changed since the last whole run
-------------------------------------

- The reset synchronizers' test bypass is built from fixed cells
  (commit 8bf24f6). ``crossings`` now passes at the top (3 of 3 items).
- The top's upper grid was rebuilt (run record "Static IR drop at the top").
  ``ir`` passes at 2.22% against the top's 2.5% share, with the
  partitions counted at the power of their own run.
- The bench lists all twelve runs at both levels, and the partition's
  mutant check passes (it had been run with the workload alone).

Figures
-------

====================== ============ ============
figure                 tap_group    torus_nme
====================== ============ ============
setup slack            +52.5 ps     +6.8 ps
hold slack             +7.6 ps      +16.3 ps
clock latency          155 ps       407 ps
clock skew             18.1 ps      21.6 ps
port register skew     10.6 ps      11.2 ps
clock-pin slew, TT     20.7 ps      20.7 ps
IR drop                0.44%        2.22%
power                  36.8 mW      175.4 mW
utilization            62.3%        53.8%
placed cells           22,710       24,153
router markers         0            0
====================== ============ ============

Project checks on the final layouts: scan shift through all 20 chains,
the four-state reset check (6 runs), flat timing (setup +12.4 ps, hold
+3.4 ps), utilization at the start (53.7% and 51.6%), SLVT share (5.9% at
most), channels (10.03 um) and the clock tree flat across the levels
(insertion 460 ps at most, skew 70 ps) all pass. The clock-pin slew check
is not applicable, because no constraint sets a clock-path transition.

Weak points
-----------

- The top's setup slack is +6.8 ps, on the path from ``cand_ready`` into the
  queue's output stage, which carries two hold buffers. It passes, but it
  has the least margin in the design.
- Flat hold is +3.4 ps, less than the partition's own +7.6 ps, as the
  closing notes warn.
- The RAMs have a typical-only Liberty view with a 10% derate, so every
  figure that rests on them is an estimate.
