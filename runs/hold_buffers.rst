Hold buffers at the top
=======================

The top's final layout holds 2,110 hold buffers in release 1.3 against
1,424 in release 1.2. Both builds repair hold once after detailed routing
(``flow/post_route.tcl``, functional mode on the routed extraction with
both corners loaded, then scan shift mode alone), with a margin of 5 ps
and 50 ps of setup slack kept on every path. Before that stage each build
had its own handful of hold cells from earlier stages (42 and 70). We
traced every buffer to the endpoints that it delays and the endpoints to
their cause, then tried the cheapest fix at the top alone.

How it was measured
-------------------

``scripts/checks/hold_causes.tcl`` ran on the final DEF and SPEF of the
release builds of both releases (commits ccb4bab and 03594c7), with each
build's own constraints at the
fast grade, in func and shift mode at the slow and fast corners. It follows
each ``holdN`` cell's output through buffers and at most one gate to the
registers, RAM pins, partition pins or ports that it feeds. It now also
writes each endpoint's start arrival (the launch clock, or for a port the
clock at its budget's reference register), data arrival and required time.
``hold_causes.py --units`` groups the endpoints by the port, unit, RAM or
partition pin that starts and ends each path. An endpoint is needed where
its slack less the delay of the hold buffers on its path is negative in
some mode and corner. That slack without buffers is an estimate, because
it leaves the buffers' load in place.

Buffers by cause
----------------

========================================= ========= ============== ========= ============== =======================
start, end                                buffers   endpoints      buffers   endpoints      needed in
                                          1.2       1.2 (needed)   1.3       1.3 (needed)
========================================= ========= ============== ========= ============== =======================
pixel ports, ingress registers            1,223     369 (369)      1,841     369 (369)      both modes and corners
AXI ports, ``nme_axil``                   164       64 (60)        176       66 (61)        fast; shift at slow
``nme_collect``, queue RAM ``wdata_in``   8         8 (4)          50        58 (20)        fast, both modes
``nme_cand_queue``, queue RAM             7         8 (2)          0         2 (0)
``cand_ready``, queue RAM                 1         1 (1)          4         2 (2)          fast, both modes
``scan_in`` ports, partition ``scan_in``  5         5 (4)          12        12 (9)         fast, both modes
``scan_in`` ports, top registers          5         2 (2)          11        4 (4)          mostly all four
``cfg_phase``, ``nme_clkgen``             2         1 (1)          3         1 (1)          all four
spine, spine (scan shift)                 2         1 (1)          8         8 (6)          fast, both modes
other register pairs                      5         4 (3)          4         3 (0)
chain that reaches no endpoint            2                        1
total                                     1,424                    2,110
========================================= ========= ============== ========= ============== =======================

No hold buffer in either build sits between the spine and a partition's
``tap_`` inputs, between the map bridge and ``map_req``, or between a
partition's ``flag_`` outputs and the collector. The partitions' views at
0.909 ns and the flags' minimum output delay of -16 ps therefore added
nothing, apart from the 7 buffers on the ``scan_in`` pass-through, whose
minimum is 0 at both ends.

Cause of the rise
-----------------

618 of the 686 new buffers are on the pixel inputs. Every one of the
369 pixel endpoints needs its buffers at both corners and in both modes,
because the specification gives the top's inputs a minimum delay of 0 ps
from the mean clock arrival. At the fast corner, functional mode, means
over the 369 endpoints:

============================================ ========= =========
figure                                       1.2       1.3
============================================ ========= =========
reference register, early clock              224.1 ps  236.6 ps
ingress registers, early / late clock        223.7 /   238.7 /
                                             253.6 ps  270.3 ps
all top registers, mean early clock          223.4 ps  236.2 ps
capture (late) less reference (early)        29.5 ps   33.7 ps
path without hold buffers                    10.7 ps   10.6 ps
slack without hold buffers                   -32.2 ps  -36.5 ps
hold buffers per endpoint                    3.31      4.99
delay per hold buffer                        12.4 ps   10.0 ps
BUFx4 among the ingress buffers              56%       3%
slack after repair                           8.3 ps    13.1 ps
============================================ ========= =========

Three things add up to the rise:

- The clock. The tree's latency at the fast corner rose by 13 ps, and the
  ingress registers moved from the mean to 2.5 ps after it. With the
  wider early and late spread of a longer tree, each pixel input needs
  4.2 ps more. The clock tree script is unchanged. We did not trace which
  change of release 1.3 made the tree longer, and the top grid on M6 and
  M7, which the clock routes cross, was not separated from the rest.
- The cell. The repair built release 1.2's chains mostly from BUFx4
  (15.0 ps a stage at FF on 1 fF, against 11.6 ps for BUFx2) and release
  1.3's from BUFx2. Tool, options and margins are the same in both
  builds, so this is the repair's own choice, which we did not trace.
- Rounding. Whole stages of 10 ps overshoot the 5 ps margin by 8.1 ps on
  average, against 3.3 ps in release 1.2.

A linear estimate from these figures gives about 155 buffers for the
clock, 295 for the smaller stage and 175 for the rounding, 625 in all
against the 618 measured. The queue RAM's write data adds 42, because
its clock now arrives 7 ps after the collector's registers (0.8 ps in
release 1.2). Scan inputs, AXI inputs and shift paths in the spine add
31.

The hold buffers draw 0.621 mW of the top's 174.96 mW at 1.0 GHz and
0.683 mW of 192.22 mW at 1.1 GHz (release 1.3 sign-off, ``power/instances.tsv``),
0.614 mW and 0.675 mW of it on the pixel inputs. Release 1.2's 1,424 drew
0.559 mW, so the rise costs 0.062 mW. Removing every hold buffer could
give no more than 0.62 mW, a tenth of the 6 mW that release 1.4 must
recover at the top.

Fixes at the cause
------------------

None of these touches the port budgets.

- Delay cells. The kit's HB1xp67 to HB4xp67 give 15 to 38 ps a stage at
  FF, but the flow bars them with the other weak cells (``*xp*``). Letting
  the top's hold repair use them (``hold_delay_cells``) was tried below:
  1,168 fewer cells and 80 um2 less.
- Ingress clock. The ingress registers could be clocked earlier than the
  mean. The sign-off's port skew is 10.0 ps of the 30 ps allowed, and the
  ingress-to-spine paths have at least +18.5 ps of hold at FF, so about
  13 ps can be moved while keeping the 5 ps margin there. That saves about
  1.3 BUFx2 stages per pixel input (about 480 buffers), or fewer once the
  delay cells are in. Not tried.
- Queue RAM clock. Aiming the queue RAMs' clock a few picoseconds earlier
  (``ram_clock_lead``) would take back most of the 42 write-data buffers.
  Not tried, and the skew limit bound it before (run record "Hold repair
  by cause").
- Margin. The 5 ps margin serves flat timing at the partition pins, but
  the pixel inputs are timed alike alone and flat. A margin of 0 there
  would save about 0.5 stage per input. The repair takes one margin for
  every endpoint, so this needs a pass of its own. Not tried.

Trial: delay cells at the top
-----------------------------

The release 1.3 build's routed top (``10_detailed_route``) and partition
views were copied into the build folder, and the post-route, shift hold
and final stages were run again with ``make THREADS=3 final-torus_nme``
(``-o`` on the copied files). Unchanged, the stages gave a final DEF equal
to the release build's, byte for byte. With the HB cells free to the hold
repair, the functional pass inserted 871 cells instead of 2,039:

======================================= ============== ==============
figure                                  1.3 release    delay cells
======================================= ============== ==============
hold cells, final                       2,110          942
of them BUFx2 / BUFx4                   1,939 / 171    55 / 26
of them HB1 / HB2 / HB3 / HB4                          137 / 106 / 480 / 138
placed cells, top                       17,525         16,357
cell area, top                          2,516.6 um2    2,436.3 um2
flow, setup / hold at 0.909 ns          +78.4 / +5.1   +78.4 / +5.1 ps
sign-off setup, 1.0 / 1.1 GHz           +168.7 / +78.3 +141.5 / +78.3 ps
sign-off hold, 1.0 / 1.1 GHz            +5.1 / +5.1    +4.8 / +4.8 ps
hold cells' power, 1.0 GHz              0.621 mW       0.169 mW
top power, both levels, 1.0 GHz         174.96 mW      174.51 mW
router markers                          0              0
======================================= ============== ==============

The sign-off figures come from ``signoff run signoff/torus_nme.toml
--only slack,electrical`` and the same on ``torus_nme_fast.toml``, both
PARTIAL with every item of the two groups passed. The worst setup path at
1.0 GHz is still ``cand_ready`` into ``u_cand_queue.write_slot_q[7]``.
It lost 27 ps at the slow corner, where a delay cell is about three times
as slow as at FF, but the hold repair keeps 50 ps of setup at 0.909 ns,
and the fast grade is unchanged. The power comes from ``signoff run
signoff/torus_nme.toml --only power``, with the partitions' power taken
from their release 1.3 sign-off (164.32 mW of macros in both runs). The
saving is 0.46 mW at 1.0 GHz. The worst hold is now +4.8 ps in shift
mode at FF, from ``scan_in[11]`` to ``u_group2/scan_in[3]``, 0.3 ps below
the flow's own reading and the 5 ps margin.

Not run
-------

- Only the ``slack``, ``electrical`` and (at 1.0 GHz) ``power`` groups
  ran on the trial layout. Power at 1.1 GHz was not run.
  The whole sign-off (DRC and LVS with the HB cells among them, IR drop,
  the netlist bench, equivalence), the project's flat timing check and
  the rounding top were not run, and the partition was not changed.
- The flat hold at the partition's ``scan_in`` pins, which the 5 ps
  margin is kept for, was not measured on the trial layout.
- The clock, RAM clock and margin fixes were not tried.
- Why the repair chose BUFx4 in release 1.2 and BUFx2 in release 1.3,
  and which change made the tree 13 ps longer, were not traced.
- Every path through the queue RAMs rests on their typical-only view, so
  its figures are estimates.

Release 1.4 keeps the top's hold repair as it was. The delay cells left
hold under the flow's 5 ps margin and were not signed off, and their
0.46 mW is small beside the RAM clock gate (specification, section
"Power"), so ``hold_delay_cells`` is not in the flow.
