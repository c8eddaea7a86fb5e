Power recovery
==============

Release 1.4 brings the sign-off's power on the bench's workload within
35.5 / 39.0 mW in the partition and 169.0 / 186.0 mW at the top, at
1.0 / 1.1 GHz. The breakdown of release 1.3 (run record "Power breakdown
of release 1.3") put 21.5 of the partition's 36.8 mW in the RAMs' clock
pins, which the RAMs' Liberty view charges on every edge while the engine
takes a pixel in only 14% of the workload's cycles. The plan (the
specification's "Power", as reviewed in the design review's "Power
recovery") takes that group at its cause with a clock gate in front of
each RAM, and leaves out the smaller groups.

Each step is a full build of both levels (``make THREADS=8
gds-torus_nme``) and is judged by the sign-off's ``slack`` and ``power``
groups at both grades (``signoff run signoff/NAME.toml --only
power,slack``, each configuration with its own folder). In these partial
runs the top's power is its own; the figure that the whole sign-off gives
adds the partition's run four times, and the top's totals below are that
sum. Every RAM figure rests on the RAMs' stated power and typical-only
Liberty view, so every total is an estimate.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - partition power, 1.0 / 1.1 GHz
     - top power, 1.0 / 1.1 GHz
     - partition setup / hold (sign-off, 1.0 / 1.1 GHz)
     - top setup / hold (sign-off, 1.0 / 1.1 GHz)
     - cell area, partition / top
   * - release 1.3
     - 03594c7
     - 36.83 / 40.46 mW
     - 174.96 / 192.22 mW
     - +118.3 / +27.3, +5.1 ps
     - +168.7 / +78.3, +5.1 ps
     - 3,369.5 / 2,516.6 um2
   * - 1: RAM clock gate
     - ffd0a58
     - 18.42 / 20.21 mW
     - 90.5 / 99.4 mW
     - +123.4 / +32.4, +5.1 ps
     - +149.7 / +86.6, +5.4 ps
     - 3,363.0 / 2,479.1 um2
   * - 2: hold minima from the 1.4 build
     - 120f739
     - 18.42 / 20.21 mW
     - 90.9 / 99.7 mW
     - +124.5 / +33.5, +5.3 ps
     - +97.5 / +42.5, +5.1 ps
     - 3,358.9 / 2,482.8 um2

Step 1: RAM clock gate
----------------------

The RAM wrapper gates both clock pins of its macro with one ICG, open
when the macro reads or writes (``rd_en | wr_en``), forced open by
``scan_en``. The flow hangs the gate with its RAM on the register tree
after the tree is built: a buffer beside the feed, the gate, and a buffer
beside the RAM that drives its two pins.

The first try moved the gate's clock pin in place of the RAM's pins and
let the gate drive the pins. It stopped in the clock tree stage:

::

    clock_tree:   g_tap\[0\].u_map.u_macro tried on clknet_0_clk, clock pins at 161.9 ps, slew 461.9 ps
    Error: clock_tree.tcl, 200 clock_tree: no feed for g_tap\[0\].u_map.u_macro keeps the slew of its buffers within 60 ps

The two pins load 50 fF, and an ICGx1 gives 533 ps of transition into
46 fF at the slow corner. Sized to ICGx4 the gate still gave 121 ps and
put the pins some 175 ps after the aim. Behind the buffer that drives the
pins, the gate sees one input and the branch closes at 50 ps of slew. The
gate adds about 20 ps to the branch, so even the tree's root lands the
map RAMs later than their aim:

::

    clock_tree: registers at 195.6 ps, RAM clock pins aimed at 145.6 ps
    clock_tree: g_tap\[0\].u_map.u_macro on clkbuf_ram_0, fed from clknet_0_clk, clock pins at 161.9 ps
    clock_tree: g_tap\[1\].u_map.u_macro on clkbuf_ram_1, fed from clknet_0_clk, clock pins at 176.0 ps

The RAMs' lead over the registers' mean fell from about 49 ps to 19 to
34 ps. Hold repair covered it: the partition's hold buffers went from 331
to 320 in that build.

Partition, by group (``make power-breakdown`` on the sign-off folders of
release 1.3 and of step 2, mW):

========================================= ============== ==============
group                                     1.3, 1.0 GHz   1.4, 1.0 GHz
========================================= ============== ==============
RAMs, clock pins (Liberty)                21.520         3.237
RAMs, stated power                        12.000         12.000
clock tree buffers                        0.876          0.754
clock gates                               0.022          0.026
register clock pins                       0.981          0.980
registers, other                          0.335          0.336
combinational logic                       0.350          0.354
cells added by the layout                 0.170          0.161
leakage                                   0.559          0.557
total                                     36.826         18.418
========================================= ============== ==============

The map RAMs' clock pins now toggle in 15.0% of cycles (3.237 mW for
four, against 5.38 mW for one free-running RAM), the duty of the union of
their enables. The buffer beside each RAM now sits behind the gate, which
takes 0.12 mW off the tree. At 1.1 GHz the partition reads 20.205 mW
(40.455 before).

At the top (the top's own instances, from ``power/instances.tsv`` of the
partial runs, mW at 1.0 GHz):

=========================================== ======== ========
group                                       1.3      1.4
=========================================== ======== ========
queue RAMs (Liberty)                        11.019   0.421
clock tree buffers                          2.199    2.383
RAM clock buffers                           0.078    0.018
clock gates                                 0.036    0.038
registers                                   4.491    4.521
hold buffers                                0.621    0.608
other logic                                 3.216    3.205
own instances                               21.661   11.194
=========================================== ======== ========

With the stated 6.0 mW of the queue RAMs and four partitions, the top
comes to 90.9 mW at 1.0 GHz and 99.7 mW at 1.1 GHz. Its tree grew by
28 buffers (222 to 250), which was not traced.

The wrapper's test (``make check-ram-gate``) drives every combination of
the enables through the gate, idle cycles with moving inputs, a
same-word read and write and test mode. It passed (14 edges at the macro,
none idle), and it fails on release 1.3's ungated wrapper
(``make check-ram-gate-case``: 22 of 36 edges idle). The sign-off's
``bench``, ``rtl``, ``equiv``, ``gatesim``, ``mutants``, ``coverage``,
``crossings`` and ``structure`` groups passed on the partition of step 2
(``--only``, SIGNOFF PARTIAL).

Step 2: hold minima from the 1.4 build
--------------------------------------

With the hold minima of release 1.3's build (configuration 27 ps, reset
30 ps, map 27 ps), the flat timing check failed on the first 1.4 build:

::

    flat_timing: minima map_req  earliest  +42.4 ps (func fast, u_group1/map_req_valid from u_map_bridge.map_req_valid[1]$_SDFF_PP0_/QN)  minimum 27 ps  margin 22 ps  room -6.6 ps
    flat_timing: minima cfg      earliest  +47.6 ps (func fast, u_group1/cfg_thr_sq[37] from u_axil.thr_sq_q[37]$_SDFFE_PP0P_/QN)  minimum 27 ps  margin 22 ps  room -1.4 ps

The top was built again around its gated queue RAMs, and its map bridge
now reaches the map requests 7 ps earlier. By the specification's rule
the minima became 20 ps (map) and 25 ps (configuration). On the rebuilt
layouts the check passed at both grades:

::

    flat_timing: minima tap      earliest  +27.8 ps ...  minimum 1 ps  margin 22 ps  room +4.8 ps
    flat_timing: minima map_req  earliest  +47.6 ps ...  minimum 20 ps  margin 22 ps  room +5.6 ps
    flat_timing: minima cfg      earliest  +47.4 ps (shift fast, ...)  minimum 25 ps  margin 22 ps  room +0.4 ps
    flat_timing: minima rst_n    earliest  +88.5 ps ...  minimum 30 ps  margin 22 ps  room +36.5 ps
    flat_timing: PASS setup WNS 26.3 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps (extracted parasitics, propagated clocks)

The lower minima cost the partition hold buffers at its map and
configuration inputs (320 to 349).

The update loops keep their margin. At 0.909 ns the sign-off's
per-endpoint table gives the variance loop +84.6 ps and the mean loop
+87.2 ps in the base (release 1.3: +83.6 and +94.4 ps), so the hold
buffers on the write data did not reach the loops. The rounding revision
mapped on the step 2 base took 82 spares with the same 36 replaced cells
left in place, and its final report reads +32.3 / +5.3 ps at 0.909 ns.

Step 3: clock tree stage repair, not kept
-----------------------------------------

The clock tree stage's setup repair was limited to failing paths in the
partition on a scratch branch of step 1 (run record "Clock tree stage
repair: failing paths only"). Setup rose by 15 ps at both grades, and
power moved by +0.017 mW, but the final setup spread over five
near-identical inputs grew from 14.4 to 20.1 ps and the SLVT share from
4.6% to 10.3%. By the plan's criterion the change was not kept, and the
release is built with the whole-design repair of step 2.

Not run or open
---------------

- Glitch power is not in the sign-off's figure, and the current steps
  that the gates make when a scan starts are not checked by static IR.
- The top's 28 extra tree buffers were not traced.
- No sequential proof against release 1.3 was run. Cycle-exactness rests
  on the wrapper's test and the locked bench on RTL and netlists.
