Clock tree stage repair: failing paths only
===========================================

The clock tree stage (``flow/clock_tree.tcl``) ends with a setup repair on
the built tree, at the slow corner and on placement estimates. Since the
placement stage's repair was limited to failing paths (run record
"Placement repair: outcome from its inputs"), this repair was the last one
before routing that still sized the whole design. We read what it does on
the base of release 1.4 with the RAM clock gates (commit ffd0a58),
gave it the same choice of scope as the placement stage, and measured both
on the same inputs.

Every layout run used 4 threads and the fast grade. Before is the base
with the RAM clock gates (commit ffd0a58 on main), after is the same flow
with the clock tree stage's setup repair given ``-few_cells`` in the
partition, built in a scratch branch. The change was not kept (see the
end of this record).

Cause
-----

In the partition the repair starts with 8 to 13 failing ends, 7.4 to
18.0 ps short of the aim. The worst is an update-loop register
(``variance_stage[6]``), which the repair sees with the loop margin's 90 ps
of uncertainty. To mend them it sizes
every cell of the partition together, for slack and area. On the base
input it resized 6,921 cells (1,487 up, 476 down, 4,958 to another
threshold voltage), removed 325 buffers and inserted 321, and rebuilt 86
cones of logic. The cell area changed by +0.2% in the repair's own count.
The Vt changes went mostly to LVT, so SLVT cells fell from 1,872 in the
placement DEF to 990.

The failing ends were all mended by the second step (buffers), and the
rest was the trade on paths that met. It cost those paths slack. The
stage's last worst slack, timed on the constraints alone, was +20.2 ps,
where the same input repaired on its failing paths ends at +36.8 ps.

At the top the repair starts with no failing end on the new partition
views and still resized 1,230 cells (554 up, 581 down, 95 Vt), removed 135
buffers and inserted 40.

Change tried
------------

In a scratch branch, not kept:

- The level's settings name the scope of the clock tree stage's setup
  repair (``clock_tree_repair_scope``), taken from the same table of scopes
  as the placement stage's (``setup_repair_scopes``). The stage now sources
  the repair settings before its design-rule repair, as the placement and
  global route stages do.
- The partition uses ``failing``. The loop margin stays in force, so the
  repair still aims at 90 ps of uncertainty on the loop registers.
- The top keeps ``design``. A trial with ``failing`` on the same input
  resized one cell, but the final setup came to +22.4 ps against +43.4 ps.
- With ``design`` the top's clock tree stage wrote the same DEF as the old
  scripts on the same input, so the repair settings, now sourced in this
  stage, change nothing there.

Results
-------

Base input, the branch's own build. Flow figures are the final stage's
summary at 0.909 ns. Sign-off figures are ``signoff run
signoff/tap_group.toml --only slack,power`` and the same with
``tap_group_fast.toml``, each with its own ``--out`` folder, all four runs
SIGNOFF PARTIAL with slack (33 items) and power (3 items) passed.

============================================ =========== ===========
tap_group                                    before      after
============================================ =========== ===========
cells resized by the clock tree stage        6,921       51
stage's last worst setup slack (estimates)   +20.2 ps    +36.8 ps
final setup, flow, 1.1 GHz                   +32.4 ps    +47.2 ps
final hold, flow                             +5.0 ps     +5.1 ps
sign-off setup, 1.0 GHz                      +123.4 ps   +138.3 ps
sign-off setup, 1.1 GHz                      +32.4 ps    +47.3 ps
sign-off hold, both grades                   +5.1 ps     +5.1 ps
cell area                                    3,363.0 um2 3,354.6 um2
placed cells                                 21,577      21,605
setup repair buffers and gates               812         626
synthesized cells removed                    194         41
SLVT cells (share)                           990 (4.6%)  2,216 (10.3%)
power, 1.0 GHz                               18.421 mW   18.438 mW
power, 1.1 GHz                               20.208 mW   20.225 mW
============================================ =========== ===========

Cell counts are from ``make cell-breakdown`` and the SLVT share from
``make check-slvt CHECK_STAGE=final`` (whole block 4.6% before, 9.2%
after, limit 32%). Hold buffers (315) and clock tree buffers (210) did not
change.

The power groups from ``make power-breakdown`` on the sign-off folders
moved by at most 0.012 mW. At 1.0 GHz leakage rose from 0.557 to
0.569 mW with the SLVT cells that the old sizing had moved to LVT, the
setup repair's own cells fell from 0.036 to 0.028 mW, and the clock tree
buffers and register outputs rose by 0.002 mW each. The 1.1 GHz run moved
alike. The RAMs' 15.249 mW and the register clock pins' 0.980 mW did not
change.

Near-identical inputs
~~~~~~~~~~~~~~~~~~~~~

The inputs are scratch copies of the spares stage with the generic
clusters' bins moved, as in the run record "Placement repair: outcome from
its inputs". Each holds the same 30 clusters in a grid of 5 x 6 bins. Each
copy was built from its spares stage to the final stage, then from the
clock tree stage on again with the new scripts. None of the copies is
kept. Slacks are in ps and cell areas in um2. The stage end is the clock
tree stage's last worst setup slack on its own estimates, and the final
setup is the final stage's summary at 0.909 ns.

==================== ======= ======= ========= ========= =========== =========== ======== ========
input                resized resized stage end stage end final setup final setup area     area
                     before  after   before    after     before      after       before   after
==================== ======= ======= ========= ========= =========== =========== ======== ========
base                 6,921   51      20.2      36.8      32.4        47.2        3,363.0  3,354.6
bins one site east   6,154   60      23.4      34.9      34.8        45.6        3,358.6  3,354.0
bins two sites east  6,870   80      19.0      48.5      27.4        54.2        3,358.9  3,355.7
bins one site west   6,070   77      24.8      44.9      41.8        34.1        3,361.8  3,354.7
bins one row south   6,496   68      22.1      38.5      33.1        44.2        3,356.9  3,355.0
spread                               5.8       13.6      14.4        20.1        6.1      1.7
mean                                 21.9      40.7      33.9        45.1        3,359.8  3,354.8
==================== ======= ======= ========= ========= =========== =========== ======== ========

Final hold was 5.0 to 5.6 ps before and 5.1 to 6.0 ps after. Every input
but one gained final setup. The input with the bins one site west lost
7.7 ps.

The spread of final setup did not shrink. It grew from 14.4 to 20.1 ps,
while the spread of cell area fell from 6.1 to 1.7 um2. The whole-design
sizing had pulled every input down to about the same slack at the end of
the clock tree stage. Without it, each input keeps what placement and the
tree left it, and the global route stage then takes 6.9 to 26.2 ps where
it took 0.1 to 6.7 ps before (loss in ps, cells moved off the sagging
rails in parentheses):

==================== =========== ===========
input                loss        loss
                     before      after
==================== =========== ===========
base                 1.5 (54)    6.9 (131)
bins one site east   0.7 (14)    13.7 (103)
bins two sites east  6.7 (139)   15.7 (134)
bins one site west   0.1 (63)    26.2 (153)
bins one row south   3.3 (73)    16.8 (122)
==================== =========== ===========

The loss is the stage's first worst slack on global-route estimates less
its last. After the change, that stage's setup repair finds no failing end
and keeps no change on any input (before, it kept 414 resized cells on the
input with the bins two sites east). The loss therefore lies in the
repair's moves of cells off the supply rails that sag most, or in the
legalization and incremental route after them. Which paths lose, and
why more cells move after the change, was not traced.

Same input, same result
~~~~~~~~~~~~~~~~~~~~~~~

- Before: the base input built again from its spares stage wrote the same
  placement and clock tree DEFs as the branch's build.
- After: the base input's clock tree stage wrote the same DEF in the
  branch's build and in the scratch copy, both at 4 threads.

Top
~~~

The top was built again on the new partition views with ``design``, so it
is not a near-identical pair with the build before. Its final summary went
from +86.6 to +43.4 ps of setup and +5.4 to +5.3 ps of hold, with cell area
2,479.1 to 2,476.1 um2 and hold buffers 1,512 to 1,729. Its clock tree
stage started with 2 failing ends before and none after, and ended at
+71.7 ps and +27.1 ps. The trial with ``failing`` on the same input ended
at +22.4 ps of setup, +5.4 ps of hold and 2,476.4 um2.

Open and unchecked
------------------

- The partition's final setup still spreads by 20.1 ps over five inputs.
  The clock tree stage now ends 13.6 ps apart, and the global route stage
  adds losses of 6.9 to 26.2 ps. That stage's setup repair still has the
  whole-design scope, and its rail moves were not examined.
- The top's final setup fell by 43.2 ps with the new partition views, and
  by 21.0 ps more with the trial scope. Neither was traced, and no
  near-identical inputs of the top were built.
- Only the slack and power groups of the sign-off ran, on the partition.
  No sign-off group ran on the top, and neither the testbench, the
  equivalence check nor the rounding revision ran on the new layout.
- The rounding revision relies on the loop margin, which the new scope
  keeps, but its patch and route (``make gds-eco-tap_group``) were not
  run on this base.

Outcome
-------

The specification's plan takes this change only if the final setup at
both grades, the loops' slack and the spread between near-identical
inputs come out no worse. The setup improved, but the spread grew from
14.4 to 20.1 ps and the SLVT share rose from 4.6% to 10.3%, for no gain in
power (+0.017 mW). The change is not in release 1.4, and the clock tree
stage keeps its whole-design repair at both levels. The spread stays an
open item, now with the global route stage's repair named as the next
place to look.
