Rounding ECO on the routed partition
====================================

The rounding revision is built from the base revision's final partition
database by ``make gds-eco-tap_group gds-eco-torus_nme`` (commit 64dcfa8
and later). ``eco/rounding_netlist.py`` simulates the base netlist from
4,096 random register states, finds the nets that carry each pipeline's
mean carry, variance carries, operand bits and low-sum bits, and writes
the gate-level patch as database edits. ``flow/eco.tcl`` applies them,
places the new cells with every base cell locked, and routes the touched
nets again. ``flow/final.tcl`` then writes the final files as for the base.

What the script found
---------------------

On the base partition of commit 405e6d2::

    tap 0: mean carry _12230_ (true), variance carries _06614_ (true) and _06633_ (true)
    tap 1: mean carry _12852_ (true), variance carries _07331_ (true) and _07347_ (true)
    tap 2: mean carry _11614_ (true), variance carries _05899_ (true) and _05916_ (true)
    tap 3: mean carry _10989_ (inverted), variance carries _05165_ (true) and _05212_ (true)
    cells added: 69
    cells removed: 35 (base carry logic that nothing else reads)
    loads moved to the new carries: 16
    check: every register input and output port of the patched netlist equals the rounding revision's on 4096 random patterns

Synthesis had moved the gap-1 select of each loop ahead of the adder, so
each pipeline has one mean carry net and one pair of variance carry nets,
not one per forward candidate. That halved the patch against the plan's
first count. The script's own check fails on a wrong cell
(``make check-eco-patch-case``: one XNOR2 built as XOR2, and the
variance registers of tap 2 are reported).

Placement and timing
--------------------

Three builds on the base of commit 405e6d2 decided the form of the patch
and how it is placed. Timing is the final stage's extracted slow-corner
figure, with the sign-off's where it was run.

.. list-table::
   :header-rows: 1

   * - build
     - half_V form
     - fill taken out
     - largest move of a new cell
     - setup WNS
   * - 1
     - AO222, OR3, XOR2, LVT
     - 2,566 cells within 2 um of each new cell
     - small
     - -23.1 ps (variance loop)
   * - 2
     - AOI22, AND4, XNOR2, SLVT
     - 140 cells, the new cell's row only
     - 75.8 um (45 cells over 12 rows)
     - -103.0 ps
   * - 3
     - as build 2
     - 415 cells, the row and its neighbours
     - 7.0 um
     - +5.9 ps (sign-off +17.9 ps)

Build 1 put an AO222, OR3 and XOR2 in LVT behind the low sum of the
variance loop. The worst path ran from ``gap1_stage[5]`` through the
variance operand mux, the low-sum adder, 143 ps of patch cells and the
33-bit adder to ``variance_stage[6][32]``. A flat AOI22 and AND4 in SLVT,
with bit 0 taken from the complement through an XNOR2, takes about half
of that. Build 2 then freed too little room: the routed partition has
fill in every free site, and the legalizer carried new cells up to 76 um
away. Build 3 frees the rows beside each new cell. The sign-off's frozen
figures do not count fill, so the fill taken out and put back costs
nothing against the budget.

The worst path of build 3 no longer runs through a patch cell's delay in
any great part. It leaves ``variance_stage[6][7]`` through five hold
buffers (120 ps) that the base layout put on the register's output, a
setup-critical loop path.

The base layout then changed three times (the clock-path slew limit, the
top's placement regions, and hold repair by cause), and the script found
the patch again each time. Two more builds decided the ECO stage's last
step:

.. list-table::
   :header-rows: 1

   * - build
     - base
     - after the patch
     - after the threshold swap
     - sign-off setup
   * - 4
     - commit c019ed0, hold repair free to spend setup slack
     - -21.8 ps
     - no swap
     - -12.1 ps, 9 endpoints (``variance_stage[6][3]`` to ``[31]``)
   * - 5
     - commit 6cdb970 and later, hold repair keeps setup slack
     - +1.8 ps
     - +27.6 ps, 21 cells to SLVT
     - +35.2 ps

In build 4 the path still began with five hold buffers on
``variance_stage[6][3]``, and the new XNOR2 on bit 0 of the variance carry
took the last 27 ps. Hold repair in the base now keeps setup slack, which
took the buffers off the loop. The ECO stage then swaps the cells of the
late paths to SLVT after the route until 25 ps of setup slack is left in
the layout's own extraction. A swap keeps footprint, pins and wires, so
no cell moves and no net is routed again; the sign-off counts the swapped
cells as resized. A first try of the swap also took a scan flop to SLVT,
which the flow bars, so the stage now reads the flow's barred cells.

.. image:: rounding_patch_tap_group.png
   :width: 400

The picture (``make gds-eco-tap_group``, build of commit c019ed0) shows
the patch's 70 cells in red over the registers of the four pipelines
(green, yellow, cyan, magenta). Each pipeline's cells sit among its own
registers.

Sign-off of the rounding partition
----------------------------------

A whole ``signoff run signoff/tap_group_eco.toml`` on build 3::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  goals        3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tap_group_eco: run once with --record, and commit it
    figures: cells_added=69 cells_removed=35 cells_resized=0 cells_moved=0 nets_rerouted=326
    SIGNOFF FAIL tap_group_eco (not signed off): 29 passed; failed: record

Only the record was missing, since the configuration was new. The patched
netlist was also proved equal to the patched RTL by ``make
eco-equivalence`` (exit 0), and the bench runs passed on the patched copy
(``make eco-bench``).

Open
----

- The rounding top was not signed off in this run; the release run of
  ``make signoff`` covers all four configurations.
- The hold buffers on the variance loop's register outputs are the base
  layout's. They limit both revisions' setup margin.
