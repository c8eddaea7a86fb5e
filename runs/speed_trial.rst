Speed grades: trial of the 1.2 layouts at 0.909 ns
==================================================

Before anything is changed for the 1.1 GHz grade, we timed the release
1.2 layouts of both levels and both revisions against the fast grade's
constraints (0.909 ns, ``GRADE=fast``). The layouts are those of the
release build of commit b1be8e7, with the checks of commit ccb4bab (run
record "Release 1.2 sign-off"). Constraints, sign-off configurations and
check scripts are those of this branch. Its constraints differ from
ccb4bab's only in where the period and the port budgets come from, and
the flat timing session is the same. Nothing was rebuilt.

What was run
------------

The fast grade's design descriptions, by hand, since the build is read
only::

    python3 scripts/grade_design.py --design design.json --period-ns 0.909 --out build/grades/fast/design.json
    python3 scripts/grade_design.py --design designs/tap_group.json --period-ns 0.909 --out build/grades/fast/designs/tap_group.json
    python3 scripts/grade_design.py --design build/eco/src/design.json --period-ns 0.909 --out build/grades/fast/eco/design.json
    python3 scripts/grade_design.py --design build/eco/src/designs/tap_group.json --period-ns 0.909 --out build/grades/fast/eco/designs/tap_group.json

The sign-off's timing group, each partition before its top, 4 threads,
about 3 minutes each::

    signoff run signoff/tap_group_fast.toml --only timing --out OUT/tap_group_fast -j 4
    signoff run signoff/tap_group_eco_fast.toml --only timing --out OUT/tap_group_eco_fast -j 4
    signoff run signoff/torus_nme_fast.toml --only timing --out OUT/torus_nme_fast -j 4
    signoff run signoff/torus_nme_eco_fast.toml --only timing --out OUT/torus_nme_eco_fast -j 4

The project's flat timing for each revision: the sessions of
``scripts/checks/flat_timing.tcl`` with the environment that the checks'
make rules give them (``GRADE=fast``, ``MODE=func``, ``CORNER`` slow,
typical and fast, ``SDC=constraints/torus_nme_func.sdc``, the final
netlists and extractions of ``build`` or ``build/eco``), run by hand
with ``REPORT`` in a folder of our own, because make would extract the
read-only layouts again. Then::

    python3 scripts/checks/flat_timing.py --run FLAT/func_slow --run FLAT/func_typical --run FLAT/func_fast \
        --partitions 4 --result FLAT/flat_timing_fast.txt

To sort the failing and near endpoints into classes, we ran our own
timing sessions outside the project on the same inputs: the partition
and top netlists and extractions that the sign-off runs wrote, and the
flat check's netlists and extractions. Each session listed the worst
setup and hold path of every endpoint with its startpoint and reported
chosen paths with their input pins, so that wire and cell delays show
apart. For the rounding revision it also listed the worst path through
each of the 72 spares that the change takes. Their worst setup slack
equals the sign-off's to 0.1 ps at every level. Endpoints are classed by
register name:

==================================== ===========================================================
class                                endpoints
==================================== ===========================================================
mean loop                            ``mean_stage[4]``
variance loop                        ``variance_stage[6]``
P3 distance and count                ``distance_p4``, ``count_stage[4]``, ``count_ok_p4``
P4 square                            ``square_p5``
P5 detect product                    ``product_sum_p6``, ``product_carry_p6``
top ingress                          ``u_ingress``, ``u_spine``, ``u_binkey*`` and the pixel ports
top collect                          ``u_collect``
top candidate queue                  ``u_cand_queue`` and the ``cand_*`` ports
top AXI                              paths that start or end in ``u_axil`` or at an ``axi_*`` port
boundary                             one end in a partition placement, the other in the top
carries through spares               rounding revision, any path through one of its 72 spares
==================================== ===========================================================

"Near" means a slack from 0 to 20 ps. Slack is setup at the slow corner
in ``func`` unless a row says otherwise.

Results by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - worst slack
     - failing
     - near
     - limiter
   * - P4 square (base / rounding)
     - -1.1 / -1.9 ps
     - 1 / 2
     - 8 / 7
     - Logic depth: 25 stages, 838 ps of cells and 6 ps of wire. The
       launch flop (SDFHx1, QN at fanout 7) takes 96 ps, then eight full
       adders and two majority gates of the folded square. The clock
       costs 7 ps net.
   * - variance loop, base
     - +4.0 ps
     - 0
     - 21
     - Logic depth: 32 stages, 843 ps of cells and 5 ps of wire, from
       the gap-1 select (84 ps) through an OAI22 at 10 fF (53 ps). The
       clock costs 11 ps net.
   * - mean loop (base / rounding)
     - +17.5 / +17.4 ps
     - 0 / 0
     - 1 / 2
     - Logic depth: 23 stages, 819 ps of cells and 3 ps of wire, from
       the gap-1 select (SDFHx3, 94 ps). The clock costs 16 ps net.
   * - other partition registers
     - +37.8 ps (P3, rounding), +46.4 ps (P3, base), +47.6 ps (P5)
     - 0
     - 0
     -
   * - partition ports
     - +119.7 ps in, +150.7 ps out
     - 0
     - 0
     - Budget of 545 ps outside. These keep 40% of the period and lose
       36 ps.
   * - carries through spares, rounding revision
     - -51.9 ps
     - 44
     - 16
     - Logic depth and clock: 32 stages, 863 ps of cells and 27 ps of
       wire, of which 23 ps lies on the mask bit ``low_mask_held[1]``
       after a BUFx5 at 46 fF and fanout 13. The path launches on the
       configuration load gate's branch, so only 7 ps of the 31 ps
       clock difference comes back as common-path credit. Every failing
       endpoint has its worst path through a variance carry (the XNOR2
       of bit 0 or the AO21 of bit 1). The mean carries keep +17.4 ps.
   * - top collect
     - +2.1 ps
     - 0
     - 6
     - Logic depth: 27 stages, 847 ps of cells and 4 ps of wire in the
       increment of the pixel index ``index_q``. The clock costs 7 ps
       net.
   * - top candidate queue
     - +25.1 ps
     - 0
     - 0
     - ``cand_ready`` to the occupancy count ``stored_q``: 364 ps of
       budget and 16 stages (420 ps) of adders. Counted from the mean
       arrival, the port path gets no common-path credit and loses 53 ps
       between late and early clock.
   * - top ingress
     - +27.0 ps
     - 0
     - 0
     - Logic depth: 16 stages, 796 ps of cells and 10 ps of wire, from
       the spine's ``group_ref`` through the level compares and their
       count in LVT full adders (79 and 69 ps) to ``tap_key``. The
       clock costs 14 ps net.
   * - top AXI (``cfg_clk``)
     - +330.6 ps
     - 0
     - 0
     - Not close. The worst path is the crossing from the bridge's
       ``busy_q`` to ``u_axil``. The worst AXI port path has +672.8 ps.
   * - top, partition clock pins (``min_period``)
     - -1.2 / -52.3 ps
     - 4 / 4 pins
     - 0
     - The partition's timing view gives ``clk`` a minimum period of
       910.2 ps (base) and 961.3 ps (rounding). This is the partition's
       own worst path seen once more from the top.
   * - boundary, flat
     - +134.1 ps
     - 0
     - 0
     - ``map_rsp_valid`` from ``u_group3`` to the bridge's
       ``host_rdata``: 15 stages with 58 ps of wire across the strip,
       and 40 ps net of clock. Into the partitions the worst setup
       slack is +326.4 ps (``cfg_*``).

In flat timing every partition class repeats in each of the four
placements, within 0.1 ps of the partition alone. The flat setup result
is -1.2 ps with a TNS of -4.9 ps on the base (the P4 square in each
placement), and -51.9 ps with a TNS of -4118.6 ps on the rounding
revision (176 variance endpoints and 8 square endpoints). The top's
register paths read the same flat as alone. Its port paths read 15 to
22 ps worse flat (``cand_ready`` +10.3 ps against +25.1 ps), because the
flat mean clock arrival, from which port budgets count, includes the
partitions' registers. The top's classes are the same in both
revisions.

Of the 44 failing endpoints of the rounding revision, 19 have their worst
path from the configuration register ``u_cfg.low_mask_held[1]``, which
changes only while the engine is stopped. From the pipeline's own
registers alone, 41 endpoints still fail, down to -36.3 ps (pipeline 3,
``gap1_stage[5]`` to ``variance_stage[6][27]``). Setting the
configuration paths aside would not close the loop.

Hold
----

Hold did not move with the period. Every hold figure of the four
sign-off runs equals release 1.2's to 0.1 ps at all three corners and in
both modes. At the fast corner the partition has +5.5 ps in ``func``,
the top +5.4 ps in ``func`` and +4.2 ps (rounding +4.1 ps) in
``shift``, and flat timing +5.5 ps on both revisions. Nothing fails and
nothing is new.

Path excerpts
-------------

The base partition, from the sign-off's ``timing/func/SS/setup.rpt``::

    Startpoint: g_tap[3].u_pipe.distance_p4[10]$_DFF_P_
    Endpoint: g_tap[3].u_pipe.square_p5[35]$_DFF_P_
         7    5.9804    0.0834    0.0965    0.2931 ^ g_tap[3].u_pipe.distance_p4[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    1.6212    0.0585    0.0629    0.5459 v _26121_/SN (FAx1_ASAP7_75t_SL)
         1    0.5554    0.0396    0.0333    1.0399 ^ _26389_/SN (FAx1_ASAP7_75t_SL)
                                  0.0236    1.0688   clock reconvergence pessimism
                                           -0.0011   slack (VIOLATED)

The rounding partition::

    Startpoint: u_cfg.low_mask_held[1]$_DFF_P_
    Endpoint: g_tap[1].u_pipe.variance_stage[6][15]$_DFF_P_
        13   46.0033    0.1103    0.0580    0.3298 ^ rebuffer755/Y (BUFx5_ASAP7_75t_SL)
         2    1.8747    0.0237    0.0258    0.7071 v spare_variance1_XNOR2x1_1/Y (XNOR2x1_ASAP7_75t_SL)
                                  0.0070    1.0516   clock reconvergence pessimism
                                           -0.0519   slack (VIOLATED)

The top, from ``timing/func/SS/min_period.rpt`` and ``setup.rpt``::

    u_group0/clk                            0.909000    0.910214   -0.001214 (VIOLATED)
    Startpoint: u_collect.index_q[0]$_SDFFE_PP0P_
    Endpoint: u_collect.index_q[42]$_SDFFE_PP0P_
                                             0.0021   slack (MET)

Against the rough start
-----------------------

Subtracting the 91 ps of period from release 1.2's slack gave the rough
start. It holds where the worst path is a register path inside one
clock. It fails where 1.2's worst was a port path, because every port
budget is a share of the period and shrinks with it.

.. list-table::
   :header-rows: 1

   * - level
     - 1.2 at 1.0 ns
     - rough start
     - measured at 0.909 ns
     - why it differs
   * - base partition
     - +89.9 ps
     - -1.1 ps
     - -1.1 ps
     - It does not.
   * - top
     - +80.1 ps
     - about -11 ps
     - +2.1 ps, ``min_period`` -1.2 ps
     - 1.2's worst was ``cand_ready`` (40% budget, loses 55 ps, now
       +25.1 ps). The collect counter (+93.1 ps) loses all 91 ps. The
       top fails only through the partition's view.
   * - flat
     - +65.3 ps
     - about -26 ps
     - -1.2 ps
     - 1.2's flat worst was also ``cand_ready`` (now +10.3 ps). The worst
       is now the partition's square in each placement.
   * - rounding partition
     - +39.1 ps
     - about -52 ps
     - -51.9 ps
     - It does not. The top's ``min_period`` is -52.3 ps.

Three results were not in the rough start:

- The base partition's worst path is the P4 square, not one of the two
  loops. The variance loop has +4.0 ps and the mean loop +17.5 ps.
- The top's sign-off fails on its own, with every path of its own
  passing. The reason is the ``min_period`` that the partition's timing
  view gives its clock pin. The top can pass the fast grade only once
  the partition does, and only with views written again from the new
  partition.
- The boundary between the levels is not close (+134.1 ps). Its budget
  scales with the period.

Before and after
----------------

============== ===================== ===================== ========================= ==============
configuration  1.2, setup / hold     fast grade, setup     failing endpoints         verdict
               (1.0 ns)              / hold (0.909 ns)     (``slack``)               (timing only)
============== ===================== ===================== ========================= ==============
tap_group      +89.9 / +5.2 ps       -1.1 / +5.2 ps        1 of 7968                 FAIL
tap_group_eco  +39.1 / +5.5 ps       -51.9 / +5.5 ps       46 of 7968 (TNS -1026 ps) FAIL
torus_nme      +80.1 / +4.2 ps       +2.1 / +4.2 ps        4 ``min_period`` pins     FAIL
torus_nme_eco  +80.1 / +4.1 ps       +2.1 / +4.1 ps        4 ``min_period`` pins     FAIL
flat, base     +65.3 / +5.5 ps       -1.2 / +5.5 ps        4 (TNS -4.9 ps)           FAIL
flat, rounding +39.1 / +5.5 ps       -51.9 / +5.5 ps       184 (TNS -4118.6 ps)      FAIL
============== ===================== ===================== ========================= ==============

All other items of the timing group passed on all four configurations
(electrical, parasitics, corners, exceptions, clocks, constrained,
sdc).

Not run
-------

- Every sign-off group but timing, so there is no verdict beyond
  timing. Power and the bench at 0.909 ns did not run.
- Flat timing in ``shift``, and the checks that read the flat sessions
  (clock tree, clock slew). Shift timing in the sign-off runs equals
  1.2's (setup +3755.7 ps in the partition and +3481.2 ps at the top,
  at 10 ns).
- The top's timing views of the partition are those of the 1.2 build.
  They carry the 1.0 GHz layout's timing, which is what this trial
  measures.
- The RAMs have typical views only, so paths through them are
  estimates. None of them is in a failing or near class.
