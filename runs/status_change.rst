Status change of the top
========================

Release 1.8 adds ``STATUS[2]`` = ``EMPTY`` to the released top (release
1.7, layouts of 6da6e14) as a metal-only change on the top's generic
spares (specification, "Status revision"). This record covers the plan's
review, the gate-level change, its route, the new path's timing, the masks
and the sign-off runs made on the dev build. Every figure here comes from
the dev build of the commits named below, whose base layouts are the
release 1.7 build's (final DEFs byte-identical, and the rounding
partition's final DEF rebuilt byte-identical after the splice check
changed).

The change
----------

The RTL patch (``eco/status.patch``) decodes ``EMPTY`` from the queue's
occupancy count ``held_q`` with no register and puts it on bit 2 of the
``STATUS`` read. The patch script (``eco/status_netlist.py``) simulates the
released top's final netlist and found, from ``status_patch.txt``::

    occupancy complements: not0=_02984_ ... not8=_02992_
    STATUS select: _04016_ (of 1 nets that carry it)
    read data bit 2: _04245_, 2 levels before u_axil.axi_rdata[2] D (_04252_), loads moved: _11893_/A2 _11893_/A3
    span from the zero test to the join: 244.2 um
    spares used 12
    PASS the patched read data equals the STATUS read with EMPTY in 31 of 1024 patterns that read it

``_04016_`` is the AND3 of the read decode for word 1, and ``_04245_`` is
the OR5 that forms bit 2 of the read value, read twice by the AO332 of the
read data mux. The 12 spares are listed in the specification. No spare
flop is used, so the clock tree and the scan chains are untouched.

The stage (``flow/eco_spares.tcl`` with ``build/status/torus_nme/status_patch.tcl``)::

    eco_spares: 12 spares taken, 0 replaced cells left in place, 34 nets to route
    eco_spares: 26 nets to route in full, 8 routed nets to branch

The eight branch nets are occupancy complements whose wiring reaches M5
or above. The held route (``scripts/eco_route.mk``, M2 to M4)::

    eco_splice: 16418 nets held as special wiring (368334 rectangles and vias), 26 changed nets to route, 8 branch nets with 8 new pins on 8 scratch nets
    eco_splice: route 1 left 8 router markers, 8 of them within one branch net
    eco_splice: spliced DEF has 0 DRC markers, 0 of them on changed or branch nets

One route, 613 um of new wire (M2 58, M3 226, M4 328 um). The eight
markers were each between a scratch net and its own branch net, which
the splice takes out. The changed nets, from the queue at the east end to
the read mux near the strip's middle (``make status-picture``):

.. image:: status_change_torus_nme.png

Splice check and the queue RAMs
-------------------------------

The first two attempts stopped in the splice's check of held nets::

    eco_splice: 68 held nets differ after the route, such as net830 net832 net834 net835 net836
    eco_splice: 2 held nets differ after the route, such as VDD VSS

Their shapes were equal. The DEF writer gives a special net's pins on
several instances as one ``( * PIN )`` entry when they share a pin name,
and the top's two queue RAMs share every read address net. The partition
never met this, because its RAMs' nets are their own. The check now takes
such an entry for every expected connection to a pin of that name, and
for at least one (``same_connections`` in ``scripts/eco_splice.py``; the
second message came from also expanding the supply nets' own
``( * VDD )``, fixed in the same commit). Its failing case renames one
entry to a pin that the net does not reach and must report the net
(``make check-status-splice-case``). The rounding partition's route was
rebuilt with the changed script and its final DEF came out
byte-identical to release 1.7's.

Timing of the new path
----------------------

``make status-paths`` at each grade, worst path through ``status_empty``.
"Placed" is the patched database before the changed nets are routed,
estimated from the placement; "final" is the routed layout with its
extraction.

============ ======= ============ ============ ============= ============
grade        stage   func setup   func hold    shift setup   shift hold
============ ======= ============ ============ ============= ============
1.0 GHz      placed  +116.9 ps    +274.9 ps    +9111.2 ps    +275.2 ps
1.0 GHz      final   +316.2 ps    +186.8 ps    +9312.6 ps    +185.7 ps
1.1 GHz      placed  +25.9 ps     +274.9 ps    +9111.2 ps    +275.2 ps
1.1 GHz      final   +225.2 ps    +186.8 ps    +9312.6 ps    +185.7 ps
============ ======= ============ ============ ============= ============

The final path at 1.0 GHz, slow corner::

    u_cand_queue.held_q[6]$_SDFF_PP0_/QN    107.4 1530.2
    spare_c2_18_AND2x2_0/Y                   59.8 1590.0
    spare_c1_19_NAND2x1_0/Y                  35.6 1625.7
    spare_c1_18_NOR2x1_0/Y                   40.1 1665.8
    spare_c2_19_AND2x2_0/Y                   57.5 1723.3
    spare_c2_16_BUFx2_0/Y                    53.3 1776.6
    spare_c1_13_BUFx2_1/Y                    46.9 1823.6
    spare_c1_11_BUFx2_0/Y                    43.9 1867.5
    spare_c1_8_AO22x1_0/Y                    51.6 1919.1
    _11893_/Y (AO332x1)                      71.3 1990.4
    u_axil.axi_rdata[2]$_DFFE_PP_/D                2024.6
    slack (MET)                                     316.2

The placed estimate overstates the 244 um run, which is why the patch was
judged on the routed layout. The top's own worst paths are elsewhere: the
sign-off's slack on the status top at 1.0 GHz is +114.6 ps setup and
+5.3 ps hold, against +113.7 and +5.2 ps on the released top of the same
build.

Masks and frozen bars
---------------------

``make status-masks`` compares each status top's GDS, flattened, with
release 1.7's top of the same partition revision::

    masks changed: M2 M3 M4 V1 V2 V3
    masks unchanged: Active BOUNDARY GCut Gate LIG LISD LVT M1 M5 M6 M7 M8 M9 Nselect Pselect SDT SLVT V0 V4 V5 V6 V7 V8 fin well
    PASS: only free masks changed (free: V1 M2 V2 M3 V3 M4)

The same six masks change, by the same areas, with the base and with the
rounding partitions. ``scripts/checks/gds_frozen.py`` finds 196 cells
equal on their own level, every cell but the top's own
(``PASS torus_nme: 196 cells the same on their own level``). The
sign-off's ``frozen`` check passed 16 of 16 items on both status
configurations that have run it: no cell added, removed, resized or
moved, 34 nets rerouted, base layers, ports, pins, outline and clock tree
kept, M5 to M9 and V4 to V8 unchanged.

Hash salt
---------

The patch script runs under Python's own hash salt since the Makefile no
longer fixes it (run record "Rounding patch script and the hash salt").
Under salts 0 to 3 its patch and report were byte-identical (md5
``86678d79...`` for the patch), and equal to the patch that the layout
was built from.

Failing cases
-------------

``make check-status-patch-case`` on the released top: with a reach of
2 um the script stops (``FAIL the nearest free AND2x2_ASAP7_75t_L spare
for the zero test's low01 (spare_c1_18_AND2x2_0) stands 12.5 um from its
place, beyond the reach of 2.0 um``); with ``held_q[8]`` removed from the
synthesis record it stops (``FAIL no register u_cand_queue.held_q[8] in
the record``); with the output of ``spare_c1_18_AND2x2_0`` wired in the
netlist, it takes another spare. The first version of the script took a
spare whose output drove a net without loads as free; the case showed
it, and a spare with any output connection is now taken as used.

The readings written for this record were also run once on bad input:
the path report with a net that the layout does not have stops
(``Error: path_report.tcl, 41 path_report: no net of status_no_such_net``,
exit 1), and the DRC window reading stops on a changed-shape list with an
unreadable line (``drc_windows: FAIL ... line 1 not read: M2 1.0 2.0 x 4.0``)
or with none (``... holds no changed shape``).

Sign-off on the dev build
-------------------------

The status configurations' runs with the patched bench, and the DRC
draws, are in the run record "Status revision sign-off". Before the bench patch existed,
``--only logic,timing,layout`` on ``torus_nme_status`` passed 18 checks
(``frozen`` 16 of 16, ``equiv`` 6 of 6, ``slack`` 42 of 42, ``routing``
6 of 6) and failed ``power`` and ``ir``, whose workload run on the final
netlist is the locked bench's::

    error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL (1 mismatches), after: MISMATCH edge 29: read of 0004 gave 00000004, expected 00000000

That bench expects ``STATUS`` = 0 in an idle engine, where the status
top reads ``EMPTY`` = 1. The status configurations read the patched
bench, which expects 4.

Not done
--------

- The sign-off's mutant draw on the status configuration held no mutant
  in the new logic (29 of 30 and 20 of 20 caught, the survivor being the
  known map RAM read enable). The ten bad designs of
  ``make status-bench-cases`` (``EMPTY`` delayed, stuck, inverted, one
  edge early, below two, on eight bits, without the output stage, low in
  reset, and ``BUSY`` without the collector) stand in for the new logic's
  mutants, and the status test rejects each.
