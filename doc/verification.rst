Project checks
==============

The sign-off command judges the testbench, equivalence, crossings, timing
of each level, electrical limits, the layout and the power grid. Four
things it does not measure are checked by our own scripts in
``scripts/checks``: a scan shift through every chain, a four-state
simulation of the reset, timing of the whole block with the partitions
read flat, and the targets of the specification that no sign-off item
covers (utilization, SLVT share, channels, clock insertion and skew, and
the slew at every pin of the clock trees).

Every check runs on the layout of one stage, chosen by ``CHECK_STAGE``.
It defaults to ``7_place``. ``CHECK_STAGE=final`` reads the final
databases (``build/LEVEL/final/LEVEL.def``, ``.v`` and ``.spef``), and
that is what the sign-off target runs. Each check writes one result line
to ``build/checks/results/NAME.txt`` and fails with a message when its
target is missed or when it cannot run (a missing file, an unread line, a
crash or a time-out). Layout sessions use 4 threads (``CHECK_THREADS``)
and simulations run on 4 CPUs (``CHECK_CPUS``), each under a time limit.

Flat timing, clock insertion and skew, and clock slew read the
constraints of a speed grade, so ``project-checks`` runs them once for
each grade and names their results ``NAME_standard`` and ``NAME_fast``.
Their sessions go to ``build/checks/timing/GRADE/STAGE``. The other
checks do not depend on the clock and run once.

Running the checks
------------------

===================================== ==============================================================
target                                does
===================================== ==============================================================
``make project-checks``               every check below in order, one line each, and a closing
                                      line with the count passed and failed
``make checks``                       ``project-checks`` on the final databases, for sign-off
``make check-scan-tap_group``         scan chains of the partition
``make check-scan-torus_nme``         scan chains of the top with the partitions' netlists
``make check-reset-x``                four-state reset of the whole top
``make check-flat-timing``            setup and hold of the flat block, both modes, slow and fast
``make check-utilization``            utilization at both levels
``make check-slvt``                   SLVT share at both levels and of the whole block
``make check-channels``               channels between the partitions
``make check-clock-tree``             clock insertion and skew across the levels
``make check-clock-slew``             slew at every pin of the clock trees, both modes, three corners
``make hold-causes``                  hold buffers and worst hold endpoints by cause, a report
``make checks-cases``                 each check on its bad input, which it must reject
``make eco-checks``                   every check on the rounding revision's final files, with its
                                      patched RTL in the reset check
===================================== ==============================================================

The rounding revision
---------------------

``CHECK_BUILD`` names the folder of the layouts under check. ``make
eco-checks`` sets it to ``build/eco``, where the rounding partition's final
files stand beside copies of the base top's, since the ECO leaves the top
as it is. Its results go to ``build/eco/checks/results``. The patch itself
has a check of its own: ``eco/rounding_netlist.py`` simulates the patched
netlist from 4,096 random register states and stops unless every register
input and output port equals the rounding revision's RTL, and every
register that the rounding leaves alone is unchanged.
``make check-eco-patch-case`` builds one patch cell from the wrong library
cell (an XOR2 for an XNOR2) and must see that check fail on tap 2's
variance registers.

The patch must not depend on Python's hash salt. ``make
ci-eco-patch-order`` finds the patch and its spare mapping on the
stitched placement under salts 1 and 2 and fails unless the patch, its
report, the anchors and the spare patch are the same byte for byte.
``make check-eco-patch-order-case`` runs the same comparison on a copy of
the script that writes the removed cells in set order, and must see it
fail.

The status revision
-------------------

``make status-checks`` runs the same checks on both status tops, in
``build/status`` (with the base partitions) and ``build/status/eco`` (with
the rounding ones), each folder taking its partition by a link. It also
compares each status top's GDS with release 1.7's top of the same
partition revision, layer by layer (``make status-masks``, failing on any
change outside V1 to V3 and M2 to M4) and cell by cell outside the top's
own cell. The four-state reset check runs there on the status RTL, the
status top's synthesized netlist and its layout netlist.

The status patch script simulates the patched netlist from 1,024 random
register states, biased to read ``STATUS`` with an empty queue, and stops
unless the read data register's next state is the patched RTL's in every
one. ``make check-status-patch-case`` shows it stopping with no spare in
reach and with a register missing from the synthesis record, and passing
over a spare that is already wired.

The bench sees ``EMPTY`` only through ``STATUS`` reads, because a bench
of the sign-off may not reach inside the design. Its model follows the
queue on every edge, and every read is compared with the model at the
edge that the read samples. While traffic runs, a poller reads
``STATUS`` once every 6 ``clk`` cycles, and the status test aims single
reads at the edges around a record's write and its leaving. ``EMPTY`` is
therefore checked on every read, not on every cycle. ``make
status-bench-cases`` applies ten wrong designs of the status bits to a
copy and must see the status test reject each.

RAM clock gate
--------------

Each RAM's wrapper gates the macro's clock pins with its own enables
(specification, "RAM clock gate"). ``make check-ram-gate`` simulates the
wrapper with the kit's clock gate and the macro's model, and counts the
clock edges that reach the macro. It writes two words, reads one back,
runs 20 idle cycles with moving addresses and data, reads and writes one
word on one edge, and runs eight cycles with the test enable high and the
enables low. It fails on an edge at the macro with both enables low
outside test mode, on read data that moved while idle, and on a same-word
read and write that does not return the old word inverted.
``make check-ram-gate-case`` runs it on the ungated wrapper of release 1.3
(``tests/cases/ram_gate``), which it must reject with ``22 of 36 clock
edges reached the macro with both enables low``. Both run in CI.

Full-rate window and drop maps
------------------------------

The workload run prints the first and last edge of the learning scan's
full-rate stretch (``power_from_ns``, ``power_to_ns``), which the
sign-off's power check reads. The testbench fails the run if any tap
missed a pixel on an edge inside the window or in the fill before it.
Scratch copies of the testbench that moved the window five edges into the
fill or three into the drain were seen to fail with that message
(testbench notes). ``scripts/drop_map.py`` draws the static drop of a
sign-off run's IR tables and fails on a missing table or column, an
unread row or a voltage outside the supply. ``make check-drop-map-case``
runs it on three bad inputs and one good one under ``tests/cases/drop_map``
and runs in CI. ``scripts/power_whole.py``, which adds the partitions'
whole-run power to a top's own for the comparison with earlier releases,
has no failing case in CI. It stops when the top's log does not name the
partition power it counted, or when that figure differs from the
partition's sign-off run, and was seen to stop when given the partition's
log in place of the top's.

Scan shift
----------

``scan_chains.py`` first traces every chain in the stitched netlist, from
``scan_out[i]`` back to ``scan_in[i]``. It passes through scan flops (from
``SI`` to ``QN``), buffers, inverters and the partition's ports, and
counts the inversions. At the top the partitions are read from their own
netlists, so 16 of the 20 chains pass through them. The trace fails when a
chain passes through any other cell, reaches a constant or another port,
or loops, and also when:

- the level does not have the specification's count of chains (4 in the
  partition, 20 at the top, 16 of them through the partitions),
- a scan flop is on no chain or on two, or a flop without a scan input
  exists other than the asynchronously cleared synchronizer stages,
- a chain's length inside a level differs from the count that the stitch
  recorded in its log,
- a chain ends on a flop whose data comes, through buffers and inverters
  only, from an asynchronously cleared flop or from ``rst_n`` or
  ``cfg_rst_n``. That is the first stage that samples a synchronizer, and
  a chain that ended there would give the stage a second load.

The testbench ``tb/scan/scan_shift_tb.sv`` then runs the netlist in shift
mode (``test_mode`` = 1, ``scan_en`` = 1, resets inactive, ``clk`` at
10 ns) from an all-unknown start. Each chain gets its own pattern, 0011
followed by an LFSR sequence, for the longest chain's length plus 96
cycles. Every bit that leaves ``scan_out`` must equal the bit shifted in
one chain length earlier, inverted when the chain inverts, and nothing
may be known at ``scan_out`` before the first bit arrives. The ASAP7 scan
flop has only ``QN``, so a chain of odd length inverts.

Cells are simulated with the platform's behavioural models, renamed at
run time for the LVT and SLVT cells, and with our own models of the flops
and clock gates in ``tb/scan/asap7_sequential.v``. Those change their
outputs 20 ps after the clock edge, so that a flop behind more clock
buffers cannot take the data that its neighbour has just loaded. The
simulation has no other delays, so it checks connections, polarity and the
shift-mode controls (clock gates forced open, the test mux passing
``clk``), not shift timing, which the sign-off times in shift mode.

Reset to known outputs
----------------------

``tb/scan/reset_x_tb.sv`` starts the whole top with every register and
input unknown, asserts ``rst_n`` and ``cfg_rst_n`` together for exactly
8 ``clk`` cycles, the specification's minimum, and watches 40 cycles
more. Note that ``cfg_phase`` is an input in this design. The bench drives
it as the interface note requires of the host, alternating every cycle,
once with each starting value. The handshake outputs are ``cand_valid``,
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and
``axi_rvalid``. The check fails when any of them:

- is not 0 after the fifth ``clk`` edge of the reset and before the
  release,
- is unknown at any edge after the reset,
- is not at its idle value at the end (the three ready outputs 1, the
  valid outputs 0).

From an unknown start the ``cfg_clk`` phase register is loaded on the
third edge, so the fifth edge is the first on which ``cfg_clk`` certainly
rises. The top runs as RTL, as the synthesized netlists and as the
netlists of ``CHECK_STAGE``, six runs in all. Note that the RTL runs are
the weakest of the three, because a clock edge from 0 to unknown counts
as a rising edge there, while our netlist flop models make it unknown.

Flat timing
-----------

``flat_timing.tcl`` links the top's netlist with the partition's netlist
under each of the four placements, reads the top's parasitics and then the
partition's for each placement by its instance path, and reads the top's
constraints of the mode. It runs once for each mode (``func``, ``shift``)
and corner (slow, typical, fast). Each session reports setup and hold WNS
and TNS, the clock arrival at every register and RAM clock pin, and the
slew at every leaf pin that a clock reaches (tree buffers' inputs and
outputs, clock gates, the test clock mux, flop and RAM clock pins), inside
each partition placement too.

The top's port budgets count from the register nearest the mean clock
arrival at the top's own registers, as the top's flow and sign-off read
its constraints with each partition as one block. The session keeps the
partitions' registers out of that mean while it reads the constraints,
then writes them back as the timer holds them and lists the reference
register of each clock. Until release 1.5 the mean took in the registers
of both levels, which read the top's ports 16 ps tighter than sign-off at
the slow corner (run record "Flat timing against the top's sign-off").

``flat_timing.py`` fails on negative setup or hold slack at the slow or
fast corner in either mode, on fewer than four partition placements, on a
clock pin or clock port without parasitics, on a port budget that counts
from a partition register, or from no register once the tree is built,
and on a report that is missing, incomplete or holds a line it cannot
read. The typical corner
serves the slew check only. Constant and unused nets have no parasitics
before routing, which the report counts but does not fail.

Until the final databases exist, parasitics are estimated from each
level's placement, and every report line says so. Before the clock tree
the data paths are timed on ideal clocks, as in the flow.

The same sessions also report every partition port against the
partition's own budget reference. For an input they give the earliest and
latest arrival of the top's data after the reference's clock, for an
output the hold requirement of the top's capturing register, and with
each the clock derate window on the top's path that common-path credit
does not return. ``flat_timing.py`` sums them by port class. These lines
are the measurements behind the partition's minimum input delays
(specification, "Partition port budgets"), and the check's hold slack at
the fast corner is the proof that the budgets hold on the layout.

The check also holds each input class to the rule behind its minimum. It
reads the minima and the margin from the constraints in a Tcl session,
takes each class's earliest arrival at the fast corner over both modes,
and fails where that arrival lies below the minimum plus the margin, so
that a new layout which moves the top's launch paths earlier shows as a
failure until the minima are derived again. A line for each class gives
the earliest arrival, the minimum, the margin and the room left. A value
that is missing from the constraints, or is not a number, fails the check.
The scan inputs keep 0 and are only reported. The flags' minimum output
delay is not judged here, because the specification derives it from the
difference between the partition's own hold check and flat timing, and the
flat sessions do not run the partition's own check.

Timing correlation
------------------

``make correlation-LEVEL`` is a comparison, not a check. It sets the slack
that the flow's final timing gives every endpoint (``make timing-LEVEL``,
one session a mode and corner, as the sign-off times them) against the
sign-off run's own report of the same layout, and lists the 20 worst
endpoints of each mode, corner and check. It fails only on a missing or
unreadable report, which ``make check-correlation-case`` shows on a
folder that lacks a corner.

Hold repair by cause
--------------------

``make CHECK_STAGE=final hold-causes`` is a report, not a check. It never
fails on a figure, only when a session cannot run. ``hold_causes.tcl``
reads each level's final DEF and parasitics in OpenROAD, one session for
each mode and for the slow and fast corners. It follows every hold buffer
(the repair names them ``holdN``) through further buffers and at most one
gate to the register, macro or port pins that it delays. It also takes
the 200 worst hold endpoints. For each endpoint it reports the worst hold
path, its start, its slack and the delay of the hold buffers on it.
``hold_causes.py`` classes each endpoint by that path:

- ``scan_shift``: the endpoint is a scan flop's ``SI`` pin.
- ``port_input``: the path starts at an input port.
- ``port_output``: the path ends at an output port.
- ``ram_pin``: the path starts or ends on a RAM.
- ``partition_pin``: at the top, the path starts or ends on a partition.
- ``register_pair``: a path from one register to another.
- ``other``: a buffer whose chain reaches no endpoint, or an endpoint
  with no hold path in either mode.

An endpoint counts as needed when its slack less the delay of the hold
buffers on its path is negative in some mode or corner, and as margin only
otherwise. Flops behind a clock gate that ``scan_en`` holds open have no
clock in OpenROAD's shift-mode session, so their ``SI`` pins are classed
from the functional mode, which times the same pin and clock tree. The
summary goes to ``build/checks/hold_causes/summary.tsv``.

Targets
-------

``targets.py`` measures each remaining target of the specification.

=================== ========================================================= ==========================
check               figure                                                    limit
=================== ========================================================= ==========================
``utilization``     standard cells, taps and macros over the core (the rows'   start within 1 point of
                    extent), each partition a macro at the top, at the         54% (partition) and 52%
                    floorplan and at ``CHECK_STAGE``                           (top)
``slvt``            SLVT cells over all cells but taps, fill and decap, at     at most 32%
                    each level and over the whole block (four partitions)
``channels``        gap between neighbouring partitions in their row           at most 12 um, no overlap
``clock_tree``      late rising arrival at every register and RAM clock pin,   600 ps, 700 ps on
                    derates included, in ``func`` at slow and fast, and its    ``cfg_clk``; skew at most
                    spread for each clock                                      100 ps
``clock_slew``      larger of rise and fall slew at every pin of the clock     the constraints'
                    trees, both modes, slow, typical and fast                  ``set_max_transition
                                                                               -clock_path`` of each level
=================== ========================================================= ==========================

- The specification gives utilization only as a start. The floorplan stage
  is held to it within one point, which allows for the taps being
  estimated when the core is sized. The figure at ``CHECK_STAGE`` is
  reported and not limited here.
- Skew is the spread of late arrivals among the sinks of one clock across
  both levels. The specification allows sinks of ``cfg_clk`` 100 ps more
  insertion, so arrivals of ``clk`` and ``cfg_clk`` sinks are not compared
  with each other. The path-based skew of each session is kept in
  ``*.skew.txt`` and not judged. A clock pin that no clock reaches (a
  spare flop's, tied low) is no sink and is left out.
- The clock slew is held to the ``set_max_transition -clock_path`` of each
  level's constraints, the partition's for pins inside its four
  placements and the top's for the rest. The result gives the worst slew
  and the pin count of each mode and corner. The check fails when a pin is
  over, when one constraint file of either level or mode lacks the limit,
  when a level has no pin under it, when a pin has no measured slew, or
  when the slew file holds fewer pins than its session counted. It
  reports not applicable only when no constraint file sets the limit.

Bad inputs
----------

Each check is shown failing by ``make checks-cases`` on an input kept in
``tests/cases/checks``. The case passes only if the check fails with the
stated message.

===================================== ============================================ =================================================
case target                           bad input                                    the check reports
===================================== ============================================ =================================================
``check-scan-case``                   ``scan_gated_chain.v``: a chain behind a     ``chain 1: 97 of 97 bits wrong``
                                      clock gate that shift mode leaves closed
``check-scan-case``                   ``scan_synchronizer_end.v``: a chain ends    ``chain 1 ends on u_stage1, the first stage
                                      on the stage after an asynchronous clear     after u_async``
``check-reset-x-case``                ``reset_x_unreset_bvalid.sv``: a top whose   ``not 0: axi_bvalid`` in reset, ``unknown:
                                      ``axi_bvalid`` has no reset                  axi_bvalid`` after it
``check-flat-timing-case``            ``flat_timing_uncertainty.sdc``: 900 ps of   ``func slow: setup WNS`` below zero
                                      setup uncertainty on the real layout
``check-flat-timing-reference-case``  ``flat_timing_partition_reference.sdc``:     ``clk port budgets count from u_group2/...``,
                                      the top's constraints with the               ``a register of partition u_group2``
                                      partitions' registers in the mean clock
                                      arrival
``check-flat-timing-minima-case``     ``flat_timing_minima``: a port table whose   ``hold minima: cfg earliest +40.0 ps``, inside
                                      ``cfg_load`` arrives at +40.0 ps             the minimum plus the margin
``check-flat-timing-minima-case``     the project's constraints with the margin    ``partition_hold_margin is unset``
                                      line taken out
``check-targets-case``                ``targets_top.def``: a 20 um channel,        utilization, SLVT and channel failures
                                      two thirds SLVT, a core at 49.4%
``check-targets-case``                ``clock_run``: a sink at 650 ps and a        insertion, skew and slew failures
                                      clock pin at 85 ps against a 60 ps limit
``check-targets-case``                ``clock_slew_run``: a partition's RAM clock  ``1 clock pins over the slew limit, the worst
                                      buffer input at 80.4 ps, against the         u_group1/clkbuf_ram_0/A at 80.4 ps (limit 80)``
                                      project's own constraints
===================================== ============================================ =================================================

The two flat timing cases on a layout run on that of ``CHECK_STAGE``.
The others need only the kit and the files above. The minima case needs no layout and
runs in CI.

Results
-------

We ran ``make project-checks`` on the placed layouts of both levels
(``CHECK_STAGE=7_place``) and on the first final databases
(``CHECK_STAGE=final``), and ``make checks-cases``, which passed.

=================== ============================================ ============================================
check               placed                                       final
=================== ============================================ ============================================
``scan_tap_group``  pass, 4 chains of 921 to 924 flops           pass, the same chains
``scan_torus_nme``  pass, 20 chains of 761 to 924 flops, 16      pass, the same chains
                    through the partitions, 4 asynchronous
                    flops off the chains
``reset_x``         pass, 6 runs                                 pass, 6 runs
``flat_timing``     fail, setup WNS 59.3 ps, hold WNS -5.2 ps    fail, setup WNS 34.6 ps, hold WNS -4.9 ps
                    (TNS -796.4 ps) at the fast corner           (TNS -104.3 ps) at the fast corner
``utilization``     pass, partition 53.7% at the floorplan and   pass, partition 62.3% and top 53.5% now
                    58.3% placed, top 51.6% and 52.5%
``slvt``            pass, 2.8% at most                           pass, 3.7% at most (3.5% of the block)
``channels``        pass, 10.03 um at most                       pass, 10.03 um at most
``clock_tree``      fail, 26.5 ns insertion, 21.6 ns skew        pass, 449.6 ps insertion, 56.7 ps skew
``clock_slew``      fail, no clock tree yet: unbuffered nets     pass, 66.3 ps at most (slow corner), 20,362
                    up to 53 ns, 6,544 pins without a slew       pins in each of the six runs
=================== ============================================ ============================================

- On the placed layout, parasitics are estimated and the data paths are
  timed on ideal clocks. Hold is repaired only after routing, and the clock
  figures are those of unbuffered clock nets, so these misses are expected
  of that stage and say nothing about the final layout.
- On the final databases, the hold misses at the fast corner are the
  paths from the pixel inputs into the ingress registers (``u_ingress``),
  in both modes. Their input delays count from the mean clock arrival,
  which flat timing then took over the registers of both levels.
- The sign-off command has not been run on these databases as part of
  this work.
- The ``clock_slew`` row comes from later layouts than the rest of the
  table, the first built with the clock-path limit in the constraints
  (run record "Clock slew on the final layouts").
- The table is that of the first final databases. The checks of each
  release build are in its run record ("Release sign-off" and "Release
  1.1 sign-off").

Partition testbench
-------------------

The top's testbench reaches each partition's map port only through the
bridge, which sends no request while pixels are in flight and does not
read ``map_busy``. Five mutants of the map port's response and busy logic
therefore survived it in releases 1.0 and 1.1. The partition testbench
``tb/tap_group_tb.sv`` drives the ports of ``tap_group`` directly:

- reads, writes and clears that meet one map word, back to back and with
  gaps of a few cycles, including the first cycles after a clear ends,
- requests of every kind while pixels are in the pipelines, which must be
  refused and change nothing, and no response without a request,
- ``rst_n`` in each cycle of a read, a write and a clear, with the first
  request on the first edge after the reset,
- ``map_busy`` and ``map_rsp_valid`` judged on every cycle.

Its four runs stand under ``[[extra_bench]]`` in both sign-off
configurations of the partition, and ``make bench`` runs them in the
simulator after the top's runs. With it, ``signoff run
signoff/tap_group.toml --only design,bench,coverage,mutants -j 4`` caught
30 of 30 mutants and 20 of 20 in control logic, where the top's bench
alone caught 29 of 30 and 16 of 20. An extra bench does not count at a
release, so the release figures of the partition stay at the latter,
which pass the bars. The top's figures are unchanged at 29 of 30 and 20
of 20. Its survivor holds a map RAM's read enable at 1 and cannot be
shown at any port in functional mode. The testbench notes ("Testbench",
sections "Partition testbench" and "Surviving mutants") give the checks,
the readings of the interface note, the runs on each mutant and the proof
behind that survivor.

What the checks leave out
-------------------------

- Shift timing, capture mode and fault coverage. The scan check shifts
  only, without delays.
- A synchronizer whose first stage samples another clock or sits behind
  logic. This design has none, and the chain-end rule recognizes only the
  forms listed above.
- Resets of one domain alone, resets in mid-traffic and longer random
  starts. The main testbench covers those.
- Skew between ``clk`` and ``cfg_clk`` sinks, and clock insertion in shift
  mode, which is reported in the session files but not judged.
- Hold and setup at the typical corner.
