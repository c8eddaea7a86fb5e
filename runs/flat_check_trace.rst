Flat timing against the top's sign-off
======================================

On the release 1.4 build the flat timing check read the top's worst setup
path, ``cand_ready`` into the candidate queue's record count
(``u_cand_queue.stored_q[8]``), at +81.3 / +26.3 ps at 1.0 / 1.1 GHz. The
top's own sign-off read the same path at +97.5 / +42.5 ps (run record
"Release 1.4 sign-off"). We traced the 16.2 ps point by point on the
release build's final files and found one cause: the register that the
port budget counts from.

Cause
-----

The top's constraints count every port budget from the register nearest
the mean clock arrival (``at_mean_arrival clk``). The top's flow and
sign-off read the top with each partition as one block, so the mean is
taken over the top's own 2,533 ``clk`` registers. The flat check links
the partitions' netlists into the top, and the constraints' helper then
averaged the 14,804 partition registers in as well. Those sit later on the
tree than the top's own, by 14.9 ps at the slow corner (mean of early and
late arrival 441.2 against 426.3 ps) and 8.9 ps at the fast corner, so the
flat check chose a partition register as the reference::

    sign-off    453.05 ^ u_ingress.port_ref[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                853.05 v input external delay
    flat check  469.12 ^ u_group2/g_tap[3].u_pipe.variance_stage[9][14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                869.12 v input external delay

The reference of every top port budget moved 16 ps later at the slow
corner, and everything after the input delay agreed to 0.2 ps. The
specification ("Physical plan", clock tree) has flat timing count the port budgets from
the same mean clock arrival as the top's constraints, and the hand-off
SDC names a top register (``u_spine.group_ref[23]``). The flat check was
therefore wrong, and the sign-off is left as it is.

The other points of the path agree:

- Clock uncertainty is 30 ps in both, and the derates are the same SDC's
  (5% on cells and nets, 10% on the queue RAMs). The top's sign-off
  configuration has no depth derates.
- Common-path credit is 0.00 in both reports. The reference register
  stands for the outside register's clock, which shares no buffer with the
  top's tree, so that is intended. The pessimism on the shared trunk
  happens to be 16.0 ps in sign-off (``clkbuf_2_0_0_clk`` at 147.29 late
  against 131.30 early), but it is the same in both reports and is not
  part of the difference.
- The top's SPEF that the flat check reads equals the sign-off's
  extraction (``parasitics/SS.spef``) byte for byte below the header. The
  port driver (BUFx4 from the SDC) gives a 13.07 ps transition at
  ``cand_ready`` in both.

Fix
---

``flat_timing.tcl`` now hides the partitions' registers from the
constraints' helper while it reads the constraints, so the reference is
chosen among the top's own registers as in sign-off. Each session writes
the constraints back as the timer holds them and lists the reference
register of each clock, and ``flat_timing.py`` fails when one lies inside
a partition, or when a session with a clock tree has none. The new case
``check-flat-timing-reference-case`` puts the partitions' registers back
into the mean, and the check rejects it::

    flat_timing: reference func slow     clk      u_group2/g_tap[3].u_pipe.variance_stage[9][14]$_DFF_P_/CLK (u_group2, late 469.1 ps)
    flat_timing: FAIL func slow: clk port budgets count from u_group2/g_tap[3].u_pipe.variance_stage[9][14]$_DFF_P_/CLK, a register of partition u_group2, not of the top

That case's session gives setup WNS +81.28 ps, the figure of the old
check, so the reference alone made the difference.

Point by point
--------------

The path at 1.0 GHz, slow corner, in ps. The sign-off column comes from
our own OpenROAD session on the sign-off's inputs (its ``layout/final.odb``,
``parasitics/SS.spef`` and Liberty, with the partition's view), which
reproduces the sign-off's report to the digit (+97.49 ps, 1248.24 and
1345.73). The flat columns come from the check's own sessions.

======================================= ============ ============ ============
point                                   sign-off     flat before  flat after
======================================= ============ ============ ============
reference register                      port_ref[1]  partition    port_ref[123]
late clock at the reference             453.05       469.12       453.24
input delay                             400.00       400.00       400.00
port to ``stored_q[8]/D``               395.19       395.25       395.25
capture clock at ``stored_q[8]/CLK``    1399.04      1398.95      1398.95
uncertainty                             -30.00       -30.00       -30.00
common-path credit                      0.00         0.00         0.00
setup time                              -23.31       -23.29       -23.29
slack                                   +97.49       +81.28       +97.16
======================================= ============ ============ ============

The 16.21 ps between sign-off and the old check:

====================================================== ========
cause                                                  ps
====================================================== ========
reference on a partition register, in the flat session 16.22
``port_ref[1]`` in the flat session against sign-off's -0.15
port to D (driver and port wire split, wire delays)    +0.06
capture clock                                          +0.09
setup time                                             -0.02
total                                                  16.20
====================================================== ========

The partition register arrives at 469.12 ps and ``port_ref[1]`` at
452.90 ps in the same flat session, and the last 0.01 ps is rounding.
The small differences on the same pins come from the two timers. Sign-off
reads the layout database and counts the clock port's wire into the
port's delay (21.60 + 0.00 ps), while the flat session links from Liberty
and the SPEF alone (15.08 + 6.49 ps).

After the fix 0.33 ps is left. Besides the same small terms, the flat
session chooses ``port_ref[123]`` where sign-off chooses ``port_ref[1]``.
Their mean arrivals (426.32 and 426.30 ps) lie within 0.01 ps of the
top's mean, and the layout tool's and OpenROAD's branches of the helper
break that tie differently, which costs 0.34 ps of late arrival.

Before and after
----------------

``make check-flat-timing`` on copies of the release build's final
netlists and SPEF, base revision:

=========================================== ============ ============ ============
figure                                      sign-off     flat before  flat after
=========================================== ============ ============ ============
``cand_ready`` setup, 1.0 GHz               +97.5 ps     +81.3 ps     +97.2 ps
``cand_ready`` setup, 1.1 GHz               +42.5 ps     +26.3 ps     +42.2 ps
flat setup WNS, 1.0 GHz                                  +81.3 ps     +97.2 ps
flat setup WNS, 1.1 GHz                                  +26.3 ps     +33.5 ps
flat hold WNS, both grades                               +5.1 ps      +5.1 ps
func slow hold WNS                                       +22.1 ps     +18.4 ps
shift slow hold WNS                                      +22.1 ps     +16.9 ps
pixel input hold, fast corner               +7.2 ps      +13.0 ps     +6.4 ps
=========================================== ============ ============ ============

At 1.1 GHz the flat worst path is now the partition's P4 square
(``u_group0/g_tap[3].u_pipe.distance_p4[10]`` into ``square_p5[35]``,
+33.5 ps), the figure of the partition's own sign-off. The old reference
also made the top's inputs look better for hold at the fast corner: the
pixel inputs into ``u_ingress.port_test[97]`` read +13.0 ps where
sign-off reads +7.2 ps, and now read +6.4 ps. Every hold figure stays
positive. The partition port table and the hold minima count from the
partition's own reference and did not move (room +4.8, +5.6, +0.4 and
+36.5 ps). The clock tree and clock slew checks read the same sessions and
give the release figures (480.0 ps insertion, 45.1 ps skew, 66.9 ps slew).

What was run
------------

On copies of ``torus_nme/final`` and ``tap_group/final`` (netlists and
SPEF) and the partition's LEF from the release 1.4 build, in our own
build folder, with ``CHECK_THREADS=4``::

    make check-flat-timing CHECK_BUILD=build/rel14 CHECK_STAGE=final GRADE=standard
    make check-flat-timing CHECK_BUILD=build/rel14 CHECK_STAGE=final GRADE=fast
    make check-clock-tree check-clock-slew CHECK_BUILD=build/rel14 CHECK_STAGE=final GRADE=standard   (and fast)
    make check-flat-timing-case check-flat-timing-reference-case check-flat-timing-minima-case \
        check-targets-case CHECK_BUILD=build/rel14 CHECK_STAGE=final

The flat check ran before and after the fix. The full path reports with
input pins, nets, capacitances and slews came from a session that reads
the files as the check does, with and without the partitions' registers
hidden, and from the OpenROAD session on the sign-off's inputs described
above, at both grades. All four cases passed,
each with the check failing on its bad input.

Not checked
-----------

- The rounding revision was not run again. Its top and tree are the base
  revision's, so the same reference applies.
- Shift mode and the typical corner were compared with sign-off only
  through the check's figures, not path by path.
- Hold was compared with sign-off only at the worst pixel input and the
  worst ``cand_ready`` endpoints. The AXI inputs keep their known
  difference (+6.8 ps flat against +29.2 ps in sign-off at the fast
  corner), the common-path credit on ``cfg_clk``'s source latency that the
  layout tool does not grant (run record "Timing correlation with
  sign-off"). Their reference is a top register before and after.
- The 3,626 drivers without parasitics (spare cells and two AXI address
  ports) were not examined further. The nets of this path are annotated.
- The partition registers' lag behind the top's own (14.9 ps at the slow
  corner), against the specification's aim that they arrive together, was
  not traced. It stays inside the skew budget (45.1 ps flat).
- The sign-off command was not run. Its figures come from the release
  build's reports.
