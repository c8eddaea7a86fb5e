Design review
=============

The plan was reviewed before design work by reviewers with no part in it,
who worked concrete cases through it and reported only faults they could
show. A second reading of the plan against the requirements found four
more cases (N1 to N4). Every row of the first table was fixed in the plan
or in the specification before the RTL was written. The last column names the bench
run, model or sign-off item that covers the case. Bench runs are named by
their ``+test`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The detect product used a stale variance. With two pixels of one
       bin on consecutive cycles, the second formed T2 * V in P4 while the
       first was still updating V in P5 (k = 1, T2 = 4, V = 4, first
       d = 10, second s = 12: the model gives no flag, the plan flagged).
     - high
     - The product starts in P5 from the variance loop's forward-mux output,
       in carry-save form, and is summed into the compare in P6. No new
       stage.
     - Bench run ``flat`` (same bin every cycle, k = 1 and 8, flags compared
       every cycle); pipeline model ``tap_forward``.
   * - R2
     - The forwarding window ended at P7. A bin repeating after 4, 5 or 6
       cycles read the map before the earlier write had landed, while the
       earlier pixel had already left the pipe. Map contents drifted from
       the model.
     - high
     - Write-back history to P11 as forward sources, separate variance
       forward points up to P5, window of gaps 1 to 6 derived from the write
       edge in the specification.
     - Bench run ``repeat`` (repeat periods 1 to 8 on every tap, map compared
       after the scan); pipeline model over every gap.
   * - R3
     - The collector broke the 16-cycle limit. Three taps flagging in one
       cycle put a record in the queue at cycle 17, sixteen taps at cycle 23,
       and a second burst dropped flags while the queue was nearly empty.
     - high
     - One record per pixel cycle (index and tap mask), one write a cycle at
       a fixed latency into alternating RAMs, drop and count only at a full
       queue.
     - Bench runs ``burst`` (all taps every cycle, bursts, latency
       assertion at the ports) and ``overflow`` (``cand_ready`` low, exact drop
       rule).
   * - R4
     - Holding the divider under both resets stopped the configuration
       domain's synchronous resets. From a random start with AWREADY and
       BVALID high, they stayed high through a chip reset, so the port
       accepted a transfer while in reset.
     - high
     - The configuration clock keeps running through every reset (the phase
       register never stops), the synchronous reset lasts at least four
       ``cfg_clk`` edges, and handshake outputs are cleared by it.
     - Bench run ``resets`` (each reset alone and together at the minimum
       length, from random starts); the four-state reset check; gate-level
       runs from random starts.
   * - R5
     - The AXI ports had neither the divided clock nor its phase at the
       boundary. After half of all resets an aligned master saw 0.1 ns of
       margin instead of 1.1 ns, while the constraints assumed aligned
       edges.
     - high
     - The phase is set from the master's own ``cfg_phase`` during a chip
       reset (see N4), the AXI ports are timed against ``cfg_clk``, and the
       integration notes require the master's clock to rise on the
       ``cfg_phase`` edges.
     - Bench run ``phase`` (master aligned by ``cfg_phase``, assertion that
       AXI outputs change only on the master's edges, both phases at chip
       reset).
   * - R6
     - Map access during a reset of the ``clk`` domain alone. A read accepted
       while the bridge was in reset never got RVALID, and a ``cfg_rst_n``
       reset during a bridge response let stale data complete the next
       access.
     - medium
     - SLVERR for map accesses while the ``clk`` domain is in reset or cut
       off by it. A ``cfg_rst_n`` reset clears the bridge's return path.
     - Bench run ``resets`` (each reset alone in the middle of a map read and
       a map write, and an access in the first cycle after each reset); map
       access model ``map_access``.
   * - R7
     - Top utilization had no fixed definition. Counting the partitions as
       macros gave 67%, excluding them 11%, so no check could fail.
     - medium
     - One definition at both levels (cells, taps and macros over the core,
       partitions as macros at the top).
     - The floorplan check in CI and the utilization of every placement
       run.
   * - R8
     - The IR share was unbalanced. With one source point a bump the top
       read about 3.4% against a 2% share, while the partition needed
       about 0.2% of its 1%.
     - medium
     - Shares of 0.5% (partition) and 2.5% (top), each bump modelled as
       several points under its pad.
     - signoff's ir check at both levels with the stated sources.
   * - R9
     - A detect-only class forwarded values it never wrote. With learn = 0
       and detect = 1, a second pixel of the bin was judged against the
       first pixel's unwritten state.
     - medium
     - Only updates that are written back are forward sources.
     - Bench run ``flat`` (a detection scan with learning off on the learned bins); pipeline model
       with the learn bit free.
   * - R10
     - The spine had no room for the bin level: a key formed before the
       spine carried no level, and 16 x 23 bits plus valid is 369 wires.
     - low
     - Raw pixels on the spine, keys formed under each group by
       ``nme_binkey``.
     - Port table of the interface note; bench.
   * - N1
     - At k = 8 the plan's formats (mean s11.5, variance u22.6) could not
       learn a quiet bin. With mean and variance 0 and s = +1, -1, ... the
       mean fell one LSB and never rose, (d*d - V) >>> 8 stayed below one
       variance LSB, and every +1 pixel was flagged. The rounding revision
       left both at 0 and flagged every pixel.
     - high
     - The eight unused map bits extend the fractions (mean s11.8,
       variance u22.11) in both revisions.
     - Bench run ``quiet``; reference model tests.
   * - N2
     - An asynchronous reset assertion reached synchronous-reset flops and
       handshake gates that running logic samples. A ``cfg_rst_n`` edge just
       before a ``cfg_clk`` edge could make ``CTRL.RUN`` metastable, and
       ``cand_valid`` could fall inside the neighbour's setup window.
     - medium
     - Assertion passes two flops on ``clk`` before it drives any
       synchronous reset or handshake output. Only the synchronizers' own
       first stages take the raw reset.
     - Structure of ``nme_rst_sync`` in the crossing check; bench run
       ``resets`` with resets at random points in the cycle.
   * - N3
     - Configuration could change under pixels still in the pipeline. A
       write of k after RUN was cleared reached the partition before the
       last pixels reached P3, and a ``cfg_rst_n`` reset during a scan did
       the same.
     - medium
     - The datapath uses copies held in the ``clk`` domain, loaded only with
       the engine stopped and drained. Configuration writes end with SLVERR
       unless RUN = 0 and BUSY = 0.
     - Bench run ``cfg_hold``.
   * - N4
     - The ``cfg_clk`` phase after a chip reset was random. The divider's
       clear followed the raw reset ports, so two engines released by one
       chip reset could start one ``clk`` cycle apart, and the host's clock
       could not rise with both.
     - high
     - ``cfg_phase`` is an input from the host's own divider, loaded into
       the phase register during a chip reset. The divider has no
       asynchronous clear.
     - Bench run ``phase``.

Rounding revision
-----------------

The rounding ECO changes the architecture of the partition's update
steps, so its plan (the specification's section "Rounding revision") was
reviewed the same way, by a reviewer with no part in it who had only the
requirements and the plan. The formulas themselves held: the carry forms
matched the rule M' = M + ((d + 2^(k-1)) >>> k) exhaustively over every k,
s and 19-bit M, and the variance form on 160 million random cases, and a
cycle model of the forward paths matched the rule with rounding. The
findings were about the patch and its budget.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With a legal configuration the base variance carry bit 1 is never
       set (L < 2^(k+1)), so a search by function over legal inputs finds
       no net for it, and a patch that assumes the legal range would not
       be equal to the RTL for every register value.
     - medium
     - The patch script simulates the base netlist from free register
       values, where the bit-1 carry is a live net, and the patched RTL
       writes the rounded carry in the same form as the gates, so the two
       are equal for every configuration register value.
     - ``make eco-equivalence`` (patched netlist against patched RTL,
       exit 0); the script's own simulation check of every register input.
   * - E2
     - The mean loop's growth was put at 15 ps, but from library tables the
       new OR3 and NAND2 against the base OR2 cost about 30 ps, and the
       selected mean bits gain seven pin loads.
     - medium
     - Measured on the routed patch instead of estimated. The mean carry
       paths keep 59 ps or more at the slow corner in the layout's own
       timing.
     - Sign-off ``slack`` of ``tap_group_eco``.
   * - E3
     - The plan gave no timing argument for the variance loop, where the
       new XOR2 follows the half term's AND-OR behind the low sum.
     - medium
     - The first routed patch missed setup there by 23 ps. half_V is now a
       flat AOI22 and AND4 in SLVT, with bit 0 taken through an XNOR2 from
       the complement, and the ECO stage swaps the loops' late cells to
       SLVT after the route until 25 ps of setup slack is kept.
     - Sign-off ``slack`` of ``tap_group_eco``.
   * - E4
     - The budget did not say how fill taken out for new cells, repair
       buffers or moved neighbours count against 250 cells.
     - medium
     - Every base cell is locked while the new cells are placed, so none
       moves. The sign-off's frozen figures count cells added, removed,
       resized and moved, and not fill. A goal holds cells added plus
       cells moved at 250.
     - Sign-off ``frozen`` and ``goals`` of ``tap_group_eco``.
   * - E5
     - The plan counted about ten removed cells a pipeline, but the new
       variance cells still read the base carries and low-sum bits.
     - low
     - The figure is now the measured one, 35 to 36 cells in the
       partition, depending on the base build.
     - Report of the patch script (``rounding_patch.txt``).
   * - E6
     - "select, the one-hot k" read as select[k] gives a wrong mean carry
       in 769 of 2,048 cases (k = 2, M = 3, s = 0 gives 3 instead of 2).
     - low
     - The specification defines select[i] = 1 exactly when i = k - 1.
     - Bench runs in the rounding revision (``make eco-bench``).
   * - E7
     - L was called a sum of k + 2 bits. Its largest value is 2^(k+1) - 1.
     - low
     - Corrected to k + 1 bits.
     - Text only.


Spare cells
-----------

The spare-cell plan of release 1.2 (the specification's section "Spare
cells", with "Gate-level patch") was reviewed by a reviewer who had not
written it and had only the requirements, the plan and the specification,
with the kit's library views for cell facts. Four cases were worked
through it: the rounding change on the spares of one pipeline, a change
in a control path of the partition, a change at the top, and the timing
of the mean step through a spare. The review made no runs. Its twenty
findings are below: nine faults (S-F), six questions (S-Q) and five cases
that held (S-C). The last column names the run or check that covers each
one, or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 5 34 25 26

   * - #
     - finding
     - change
     - covered by
   * - S-F1
     - "Gate-level patch" still described the 1.1 ECO: new cells on free
       sites, removed cells and swaps to SLVT, all barred in a metal-only
       change (a swap changes the implant layers). Its slack figures came
       from that flow.
     - Section rewritten for spares alone, with the bars that the change
       must meet. The 1.1 figures are gone from it.
     - Sign-off ``frozen`` and ``slack`` of ``tap_group_eco``; run record
       "Metal-only rounding change".
   * - S-F2
     - The variance set held two inverters, fewer than its own margin rule
       asked for, and a pipeline whose carry bit 1 is held inverted uses
       both.
     - The rule is stated as built: two inverters a set, the variance
       set's also serving the patch's own INV. Beyond them the mapping
       takes the nearest free INV of the level within its reach.
     - Mapping report of the 1.2 base (every cell mapped within reach);
       ``make check-spare-map-case``.
   * - S-F3
     - The sets cover inverted outputs, not inverted operands, and the
       polarity of an operand net depends on synthesis.
     - The patch script gives each pipeline its own inverter for an operand
       held only inverted near it, and reports them (four on the 1.2 base).
     - ``make ci-eco-patch`` and ``ci-spare-map`` on every stitched
       placement in continuous integration.
   * - S-F4
     - No rule for an inverter that the plan did not foresee.
     - The specification names the metal-only substitutes (a NAND2 with both
       inputs on the signal, an XNOR2 with one input left tied).
     - Not covered: the mapping script does not make the substitution, and
       stops instead when no INV is within reach.
   * - S-F5
     - A loop cell taken from a generic cluster would cost 20 to 50 ps, and
       "the base revision's margins" had no number.
     - The bars are stated (setup and hold slack at least 0 in both modes at
       every corner, flat hold at least 0). Every patch cell of the 1.2
       base maps onto its own pipeline's sets or a cluster beside them.
     - Sign-off ``slack`` of ``tap_group_eco``; the project's flat timing
       check on the rounding revision.
   * - S-F6
     - A gate put into a control path makes two new nets, so at 15 um it
       costs 45 to 50 ps, not 10.
     - Corrected in the specification, with the top's figure.
     - Text only. No control-path change was tried.
   * - S-F7
     - The two hold-fix buffers give about 24 ps at the fast corner, not
       35, and a cluster mends one net.
     - Corrected from the fast-corner tables; a class-wide hold miss is
       named a case for an all-layer change.
     - Text only. No trial hold change was run.
   * - S-F8
     - A spare flop used for a register bit adds a sink to a frozen tree
       and stays off the chains; QN only and no reset.
     - The specification states what such a change must rerun and list.
     - Not covered: no change uses a spare flop.
   * - S-F9
     - The count and mix of the clusters were asserted, and the totals not
       given.
     - Totals of the 1.2 base tabulated by level. The mix stays the
       judgement of the change kinds in its table.
     - ``make cell-breakdown`` (row for spares); the spares stage's log.
   * - S-Q1
     - Whether the variance loop closes without the swaps that 1.1 needed.
     - None to the plan. The change is timed with spares alone.
     - Sign-off ``slack`` of ``tap_group_eco`` with cells resized 0
       (``frozen``).
   * - S-Q2
     - What the sets cost the base loops' timing.
     - None.
     - Run record "Spare cells in the base revision" (base slack with the
       sets, against release 1.1 without them).
   * - S-Q3
     - Whether the top's channels get clusters.
     - The channels between the partitions have no rows, so none; stated,
       with the cluster count (70).
     - Spares stage log of the top; the top's picture.
   * - S-Q4
     - The power goals and the spares' leakage.
     - The specification's power limits are the sign-off's goals.
     - Sign-off ``power`` and ``goals`` of both levels.
   * - S-Q5
     - How the unconstrained, equivalence and scan checks treat unused
       spares.
     - The project's scan checks count spare flops apart by their prefix.
     - Sign-off ``structure``, ``equiv``, ``rtl`` and ``constrained`` on
       the base with spares; ``make checks``.
   * - S-Q6
     - The mask claim needs a route rule: rerouting a config net whose
       wiring reaches M5 or M6 changes those masks.
     - Nets that only gain pins keep their wiring and get branches on M2 to
       M4; other changed nets are routed again on M2 to M4 only.
     - GDS comparison layer by layer (``make gds-layers``) and sign-off
       ``frozen`` layers of ``tap_group_eco``.
   * - S-C1
     - Every cell of one pipeline's patch finds a spare of its function in
       its sets in true polarity.
     - None.
     - Mapping report of the 1.2 base.
   * - S-C2
     - The mean carry through a set takes about 86 ps, 15 to 45 ps more
       than the base's carry.
     - None.
     - Sign-off ``slack`` of ``tap_group_eco``.
   * - S-C3
     - The spares fit the area goals.
     - None.
     - Sign-off ``goals`` of both levels.
   * - S-C4
     - The wire and load figures of the specification hold.
     - None.
     - The library's tables (no run).
   * - S-C5
     - A control change in the partition (a term in an enable, an inverted
       condition in the map port) finds its gates in every cluster, within
       about 15 um of any row point.
     - None.
     - Spares stage log of the partition (30 clusters, all bins with rows).


Speed grades
------------

The closure plan for the 1.1 GHz grade (the specification's sections
"Speed grades" and "Closure plan at 0.909 ns", as first written after the
trial of the 1.2 layouts) was reviewed by a reviewer who had not written
it and had only the requirements, the specification and a statement of
the job. Four cases were worked through it: the mean step at 0.909 ns with
a flat region that hits one bin every cycle, the rounding carry through a
spare at 0.909 ns, a boundary path between a partition and the top's
collect logic, and the top's IR drop at 1.1 GHz. The review made no runs.
Its 25 findings are below: thirteen faults (G-F), nine questions (G-Q)
and three cases that held (G-C). The specification was corrected where the
change column says so. The last column names the run or check that covers
each finding, or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 5 34 25 26

   * - #
     - finding
     - change
     - covered by
   * - G-F1
     - The base was to be repaired to 0.909 ns and changed only where a
       class failed, so the update loops would end near 0 ps, while the
       rounding revision needs some 50 ps on them. The fallback to the
       standard grade became the expected outcome.
     - A loop margin in the base, set before it is frozen: setup repair
       sees 60 ps more uncertainty at the loop registers' clock pins
       (``flow/loop_margin.tcl``).
     - Run records "Rounding revision at 1.1 GHz" and "Speed grades:
       closure"; sign-off ``slack`` of ``tap_group_eco_fast``.
   * - G-F2
     - The mean carry's patch (15 to 45 ps) was left out of the plan.
     - The loop margin covers both loops; the plan names both carries.
     - Sign-off ``slack`` of ``tap_group_eco_fast``, mean loop class in
       the run record "Speed grades: closure".
   * - G-F3
     - The threshold of about 50 ps was under the 55.9 ps measured at
       0.909 ns on the 1.2 layout.
     - The cost is measured as the base loop's slack less the revision's
       on the same database; the margin is 60 ps.
     - Run record "Rounding revision at 1.1 GHz".
   * - G-F4
     - Stronger or SLVT spares were no metal-only attempt, since the
       targeted sets hold SLVT cells already and a stronger cell would
       have to be placed.
     - The attempt is replaced by the SLVT rule for SLVT patch cells; a
       stronger spare is named a base change.
     - Run record "Rounding revision at 1.1 GHz", build 1.
   * - G-F5
     - Putting the carry's last gate on the nearest spare repeats the
       mapping's existing rule and gains about 2 ps.
     - Dropped from the attempts.
     - None needed.
   * - G-F6
     - The attempts that change the base were scheduled after the base was
       built and frozen.
     - The revision is mapped and timed on every candidate base before it
       is frozen, and the base-level changes come first.
     - ``make signoff`` builds and signs off the revision on the base of
       the same build; run record "Rounding revision at 1.1 GHz".
   * - G-F7
     - Useful skew on the P4 square would take time from the q-to-V'
       paths that the rounding carry lengthens.
     - Useful skew on ``square_p5`` is barred in the plan. None was used.
     - Flat ``clock_tree`` check (no skew beyond the tree's own).
   * - G-F8
     - "About 90 ps more on every path" at the standard grade is wrong for
       port paths and for hold.
     - Corrected, with the shares of each path kind.
     - Sign-off of every configuration at both grades.
   * - G-F9
     - No sign-off set-up for two grades and two revisions, and no rule
       for a revision that falls back.
     - Eight configurations from shared parts, the fast grade's with
       ``_fast``; a fallback stays open in signoff/pending.
     - ``make signoff`` (eight runs).
   * - G-F10
     - At the top, 2.29% times 1.1 is 2.52%, over the share, and the plan
       gave the new grid no target.
     - Target of 2.2% at 1.1 GHz in the plan.
     - Sign-off ``ir`` of ``torus_nme_fast``; run record "Static IR drop
       at 1.1 GHz".
   * - G-F11
     - The fixed die and the starting utilization could not both hold if
       the netlist grows at 0.909 ns, and the area budgets did not say
       what they count.
     - None to the plan. The core is sized from the synthesized netlist,
       and the die area goal is checked.
     - Sign-off ``goals`` (die and cell area, RAMs not in cell area);
       project check ``utilization``.
   * - G-F12
     - The repair's outcome must be reproducible, since the revision must
       land on the base that was taped out, and no mechanism or test was
       given.
     - Reproducibility added to the plan. The placement repair now
       changes only the paths under its aim.
     - Run record "Placement repair: outcome from its inputs" (the same
       input gives the same placement at 1 to 4 threads).
   * - G-F13
     - Routing a changed net again in full could change M5, V4 and V5,
       and no layer comparison of base and revision was planned.
     - None to the plan: nets that reach M5 keep their wiring and get
       branches, and the comparison exists.
     - ``make eco-masks``; sign-off ``frozen`` of ``tap_group_eco`` and
       ``tap_group_eco_fast``.
   * - G-Q1
     - A rounding term as its own adder input is a base change, and its
       additive form differs from the patch's for c_V = 3.
     - Not taken. The two RTL restructurings tried were of other kinds
       and were reverted.
     - Run record "Rounding revision at 1.1 GHz", builds 2 and 3.
   * - G-Q2
     - An inverter made from a set's NAND2 or XNOR2 could recover up to
       about 20 ps of the mask bit's wire.
     - Not done: the patch script takes an operand from an inverter beside
       the loop when the true net runs far, which removed the long wire.
     - Not covered for the substitution itself.
   * - G-Q3
     - Duplicating the gap-1 select register would give the variance loop
       more than sizing its driver.
     - Tried as an RTL restructuring and reverted (synthesis then built
       the low sum as ripple adders).
     - Run record "Rounding revision at 1.1 GHz", build 3.
   * - G-Q4
     - The RAM paths at 0.909 ns rest on a typical-only view.
     - None. They remain estimates.
     - Listed as open in the README.
   * - G-Q5
     - The partition's setup budgets were described both as a fixed share
       and as measured from flat timing.
     - The specification states that setup is the fixed share and only
       the hold minima are measured.
     - ``constraints/grades.tcl``; flat ``flat_timing`` check at both
       grades.
   * - G-Q6
     - Measuring the hold minima again has no stop rule, and the pixel
       class has little room.
     - The smallest arrival over the measured builds less 22 ps. The map
       class moved at the first 1.1 GHz build (28 to 27 ps), and the
       configuration and reset classes on the release 1.3 build (31 to
       27 ps, 48 to 30 ps).
     - Flat ``flat_timing`` check, which fails when an input class arrives
       inside its minimum plus the margin; run record "Partition hold
       minima on the release 1.3 build".
   * - G-Q7
     - The partition's own drop at 1.1 GHz and the sum of both levels were
       not given.
     - None to the plan.
     - Sign-off ``ir`` of ``tap_group_fast`` and ``torus_nme_fast``; the
       sum is not computed at the partitions' own pins.
   * - G-Q8
     - Power at both grades on the layout built for 1.1 GHz, with its
       leakage, was not estimated.
     - None to the plan.
     - Sign-off ``power`` and ``goals`` of all eight configurations.
   * - G-Q9
     - The SLVT share after the fast build was not estimated.
     - None to the plan.
     - Project check ``slvt``.
   * - G-C1
     - The boundary budgets and the hold-minimum arithmetic hold (545 and
       364 ps, 409, 364 and 818 ps, the 22 ps margin).
     - None.
     - Sign-off ``sdc`` of every configuration; flat ``flat_timing``.
   * - G-C2
     - The rounding algebra holds and the patch fits the budget.
     - None.
     - Sign-off ``rtl`` and ``equiv`` of ``tap_group_eco_fast``;
       ``make eco-equivalence``.
   * - G-C3
     - Throughput, hold and the clock limits do not depend on the grade,
       but must be measured again on the new layouts.
     - None.
     - Sign-off ``bench`` at 0.909 ns (17.6 Gpixel/s); flat
       ``clock_tree`` and ``clock_slew`` checks at both grades.

Power recovery
--------------

The power recovery plan of release 1.4 (the specification's section
"Power", as first written after the breakdown of release 1.3) was reviewed
by a reviewer who had not written it and had only the requirements, the
specification and a statement of the job. Six cases were worked through
it: a clock gate on a pipeline stage or a RAM while a flat region hits one
bin every cycle, an enable that falls for one cycle in mid-traffic, scan
shift and test mode with every gate forced on, a reset of each domain alone
in mid-traffic, hold at the fast corner through the new enable path and at
the RAM inputs, and the loop margin of the rounding revision on the new
base. The review made no runs. Its 23 findings are below: ten faults
(P-F), seven questions (P-Q) and six cases that held (P-C).

.. list-table::
   :header-rows: 1
   :widths: 5 34 25 26

   * - #
     - finding
     - change
     - covered by
   * - P-F1
     - Cycle-exactness of the gate was argued from the macro's behaviour,
       with no check named. Equivalence of the 1.4 netlist to the 1.4 RTL
       cannot show it, since both hold the gate.
     - A test of the wrapper (``make check-ram-gate``, in CI): every
       combination of the enables, idle cycles with moving inputs, a
       same-word read and write, and test mode. It fails on the ungated
       wrapper of release 1.3 (``make check-ram-gate-case``).
     - That test; the locked bench's per-cycle comparison of records and
       map contents on the RTL and on both netlists (sign-off ``bench``
       and ``gatesim``). No sequential proof against release 1.3 was run.
   * - P-F2
     - The queue RAMs' gated branches at the top were not planned. The
       gate adds about 20 ps to a branch aimed at the registers' mean, and
       the queue RAM's buffer had the worst clock slew of the block.
     - None to the plan. The flow hangs the queue RAMs' gates as the map
       RAMs'.
     - Project checks ``clock_tree`` and ``clock_slew`` at both grades;
       sign-off ``clocks``. Run record "Power recovery".
   * - P-F3
     - The specification's rule for a RAM branch (within 10 ps of a 50 ps
       lead) no longer holds, and a branch in which the gate replaces the
       feed-side buffer was not considered.
     - The rule in "Physical plan" now takes the feed that misses the aim
       least when none lands within the window, and states the leads that
       the gate leaves. The other branch form was not tried, because the
       gate would then drive the long wire across with a weaker output than
       the buffer's.
     - Clock tree stage log; run record "Power recovery".
   * - P-F4
     - The hold repair at the RAM inputs, whose lead shrinks, was not
       sized.
     - None to the plan.
     - Cell breakdown of each build: the partition's hold buffers went
       from 331 to 320 (run record "Power recovery").
   * - P-F5
     - Hold buffers on the write data hang on ``variance_stage[6]``,
       which also closes the variance loop, and hold repair does not see
       the loop margin.
     - None to the plan.
     - Loop endpoints' slack in the sign-off's per-endpoint table of
       ``tap_group_fast`` (run record "Power recovery").
   * - P-F6
     - The rounding revision's loop margin was argued, not run, on a new
       base.
     - None to the plan. The revision is mapped on the 1.4 base as on
       every base.
     - Sign-off of ``tap_group_eco`` and ``tap_group_eco_fast`` (run
       record "Release 1.4 sign-off").
   * - P-F7
     - The clock tree stage's repair on failing paths contradicts "the
       base is not sized down", and "if the build shows it" gave no
       criterion.
     - The row states the criterion: taken only if the final setup at
       both grades, the loops' slack and the spread between near-identical
       inputs are no worse. The spread grew, so the change was not kept.
     - Run record "Clock tree stage repair: failing paths only".
   * - P-F8
     - The row of the top's hold buffers pointed to text that did not
       exist.
     - The row now says no, with the trace's figures and reason.
     - Run record "Hold buffers at the top".
   * - P-F9
     - The 1.4 power figures rest mostly on the RAMs' stated power and
       typical-only view, not only the gains.
     - The README and the release notes mark them as estimates.
     - Document check.
   * - P-F10
     - The rounding revision's power was not covered.
     - None to the plan.
     - Sign-off ``power`` of the four rounding configurations.
   * - P-Q1
     - The enable was given as ``rd_en | wr_en`` and also as registers
       through an OR and an AND.
     - One definition: the OR of the macro's own read and write enables,
       after the map port's selection.
     - ``rtl/nme_ram_128x64.sv``; ``make check-ram-gate``.
   * - P-Q2
     - The queue RAMs' read enable might depend on ``cand_ready`` in the
       same cycle, which would put a port path on the gate's enable.
     - None. The specification's "Candidate queue" keeps ``cand_ready``
       out of the RAM read enables.
     - Sign-off ``slack`` of ``torus_nme_fast``.
   * - P-Q3
     - The power run must take the gated clock's toggles from the
       workload, not from the ideal clock.
     - None.
     - The activity of the netlist simulation on the gated nets; the
       breakdown's RAM clock pins on the 1.4 build (run record "Power
       recovery").
   * - P-Q4
     - The saving of a second gate (one per clock pin) rests on writes
       following nearly every read. The text said five cycles where
       "Forwarding" gives six edges.
     - Text corrected. One gate stays because the model's same-word
       check needs both pins on one net.
     - Enable duties on the 1.4 workload (run record "Power recovery").
   * - P-Q5
     - The later RAM clock costs setup on paths from the RAMs' outputs.
     - None.
     - Sign-off ``slack`` at both grades.
   * - P-Q6
     - A sustained scan still draws release 1.3's full current, and the
       gates add current steps that static IR does not check.
     - None to the plan. The grid is unchanged, and the steps are listed
       as not checked.
     - Sign-off ``ir`` at both grades, at the workload's power with the
       stated RAM power.
   * - P-Q7
     - The locked bench must see the wrapper's hierarchy unchanged, and its
       same-word check could race in a netlist simulation with delays.
     - None. The macro keeps its instance path.
     - Sign-off ``bench`` and ``gatesim``. No simulation with delays was
       run.
   * - P-C1
     - Committed write-backs and forwarding survive the gate when its
       enable is the macro's own.
     - None.
     - ``make check-ram-gate``; sign-off ``bench``.
   * - P-C2
     - A closed edge in mid-traffic (bubble, learning off, host idle,
       queue stall) leaves the macro as an idle edge did.
     - None.
     - ``make check-ram-gate``; sign-off ``bench``.
   * - P-C3
     - The expected gains agree with the stated figures, and both goals
       hold at both grades with a wide margin.
     - None.
     - Sign-off ``power`` of all eight configurations.
   * - P-C4
     - Shift with every gate forced on behaves as in release 1.3.
     - None.
     - Project scan shift check; sign-off ``slack`` in shift mode.
   * - P-C5
     - Resets of each domain alone and together behave as in release 1.3,
       since every enable source has a reset.
     - None.
     - Sign-off ``bench`` reset tests; project four-state check.
   * - P-C6
     - The gate's enable has ample setup and positive hold.
     - None.
     - Sign-off ``slack`` (clock-gating checks) at both grades.

Square derivative
-----------------

The physical plan of the square derivative (the specification's section
"Square derivative", as first written) was reviewed by a reviewer who had
no part in it and had the requirements and the plan. The cases worked
through it: area and outline at 52%, the fit of two partitions and a
channel across the core and of two rows and the strip up it, the RAM stack
against the strip, the ports by edge against their spans, the tracks of
every path into the strip, setup and hold across the partition boundary at
both grades and corners, the AXI4-Lite and ``cand_ready`` budgets along
their paths, the clock reach and budgets, the bumps and the drop, and the
mirrored south row. The review ran only the bump rule on drawn straps and
read release 1.5's build. Its 17 findings are below: five faults (S-F),
three questions (S-Q) and nine cases that held (S-C).

.. list-table::
   :header-rows: 1
   :widths: 5 34 25 26

   * - #
     - finding
     - change
     - covered by
   * - S-F1
     - High. The plan left the partition's hold minima to the top's hold
       repair, which works against the partition's timing view and stops
       28 to 40 ps short of the flat check's minimum plus margin. A tree
       that clocks a tap-off 6 ps earlier than release 1.5 fails the flat
       check with the view's slack still 28 ps, so the repair adds nothing.
     - The derivative's hold repair sees 40 ps more uncertainty at the
       partitions' clock pins. The first clean build had shown the fault:
       configuration inputs 10.1 ps inside their minimum plus margin (shift
       mode, fast corner).
     - Project flat timing check (hold minima) on the derivative at both
       grades; run record "Square derivative: arrangement and closure".
   * - S-F2
     - Medium. The drop was expected to fall because the queue RAMs move,
       but release 1.5's worst drop is at the partitions (VSS at
       ``u_group2``, 2.385% at 1.1 GHz), and the plan's 35 um from every
       point to a bump of each net was wrong.
     - The expectation is restated on the partitions and VSS: centre lines
       2.8 to 6.6 um from a bump column and 21.4 to 21.8 um from a VSS
       bump, VDD current per bump down from 25.4 to 23.4 mA.
     - Sign-off ``ir`` of the derivative at both grades and both revisions.
   * - S-F3
     - Low. The M6 and M7 straps take about 20% of the metal and a quarter
       of the tracks, not 6% and 10%.
     - Shares corrected. The spine still uses under a fifth of its tracks.
     - Global route overflow of the derivative.
   * - S-F4
     - Low. Partition x must be a multiple of the 0.048 um M5 pitch for the
       pins to lie on the top's tracks, so no pair gives a 9.99 um channel.
     - The plan gives the placed positions, 42.576 and 133.152 (channel
       10.008 um), which the floorplan's macro placement snaps to.
     - Project channel check; sign-off ``routing``.
   * - S-F5
     - Low. Counts: 44 channel wires, 329 signal pins on a port face, a RAM
       stack of about 76 um with its halos, configuration and map wires of
       up to 94 um.
     - Figures corrected.
     - Sign-off ``slack`` at the partition pins; project flat timing check.
   * - S-Q1
     - Medium. The channel has no rows for 97.5 um, so its 44 nets cross
       it unbuffered and a spare for them may be that far away.
     - Stated in the plan. These nets are scan, test and reset nets of the
       top, which the rounding revision does not touch.
     - Sign-off ``electrical`` (slew and capacitance) and ``slack`` in
       both modes.
   * - S-Q2
     - Low. The plan did not place ``nme_rst_sync`` or the first flag
       stage.
     - Stated: neither is guided, and the placer puts both beside the
       collector.
     - Sign-off ``slack`` and ``crossings``; project flat timing check of
       the flags' outputs.
   * - S-Q3
     - Low. The rounding revision's top is frozen, so a shortfall at the
       boundary cannot be repaired there, and the plan named no GDS check
       for it.
     - Stated: the rounding revision keeps the derivative's top, and its
       merged GDS and masks are compared with the derivative's base.
     - Project checks on the derivative's rounding revision (GDS equal
       outside the partitions, masks); sign-off ``frozen``.
   * - S-C1
     - Core 254.124 x 254.340 um, die 65,736.8 um2, aspect 0.999.
     - None.
     - Sign-off ``goals`` (die area and aspect).
   * - S-C2
     - The width and height add up, the channel gets no rows, and the
       columns and the rows beside the RAMs get taps.
     - None.
     - Sign-off ``placement``; project floorplan check.
   * - S-C3
     - Every port group fits its span, and the track shares hold.
     - None.
     - Project floorplan check (pin sides); global route.
   * - S-C4
     - AXI4-Lite over at most 250 um, about 175 ps against 1,100 ps.
     - None.
     - Sign-off ``slack``.
   * - S-C5
     - ``cand_ready`` about 65 um to its capture, 2 ps more than the base.
     - None.
     - Sign-off ``slack`` at both grades.
   * - S-C6
     - Configuration and map paths of 94 um or less take about 70 ps of the
       top's 545 ps.
     - None.
     - Sign-off ``slack``; project flat timing check.
   * - S-C7
     - Every partition pin about 329 um from the clock pin, against
       400 um; the budgets have room.
     - None.
     - Project clock tree and clock slew checks.
   * - S-C8
     - Five by five bumps, 13 VDD and 12 VSS, none off the die.
     - None.
     - The supply part written by ``make derivative-power-sources``.
   * - S-C9
     - Mirroring the south row about the x axis keeps its pins on track and
       its supply straps reachable; MY would not.
     - None.
     - Sign-off ``macros``, ``grid`` and ``routing``.

Status revision
---------------

The status revision of the top (the specification's section "Status
revision", the interface note's ``STATUS.EMPTY`` and the integration
notes' stop sequence, as first written) was reviewed by a reviewer who had
no part in it and had only the requirements, the plan and those
documents. The review was on paper: it worked the last pixel's edges, the
read's sampling edge, back-pressure, each reset in mid-traffic at its
minimum length, the first read after each reset, the gate-level change and
the frozen bars through the documents, and ran nothing. Its seven findings
are below (T-F), then the cases that held (T-C). Bench runs are named by
their ``+test`` argument, and the status test runs at the end of both
``resets`` runs (``+status``).

.. list-table::
   :header-rows: 1
   :widths: 5 34 25 26

   * - #
     - finding
     - change
     - covered by
   * - T-F1
     - Medium. The reset text had ``BUSY`` = 0 through a ``clk`` reset and
       after it until a record is written, while ``rst_n`` keeps
       ``CTRL.RUN``. With ``RUN`` = 1 and pixels arriving, pixels are
       accepted again soon after the release, so a host would have seen
       ``BUSY`` = 0 and ``EMPTY`` = 1 while pixels were being taken.
     - The note limits ``BUSY`` = 0 to the reset, states that ``RUN`` is
       kept and that ``BUSY`` returns on the second edge after the release.
     - Status test (reset parts): ``BUSY`` checked against the model
       outside the first 8 edges after ``rst_n`` rises, which the note's
       "within four edges" of the release leaves open.
   * - T-F2
     - Medium. The stop guarantee failed silently when a ``clk`` reset
       came between the write of ``RUN`` = 0 and the read: the queue and
       ``DROPS`` are cleared, and the read shows ``BUSY`` = 0,
       ``EMPTY`` = 1, ``DROPS`` = 0 with 100 records lost.
     - The guarantee is stated for a stop with no ``clk`` reset in
       between, and the integration notes ask the system to keep
       ``rst_n`` for the last step or to report other resets itself.
     - None by test: the block keeps no trace of a reset to test for. The
       stop sequence's rounds in the status test run with no reset inside.
   * - T-F3
     - Low. "Takes effect" did not say on which edge the queue clears or
       whether a record can leave on it.
     - The note gives the edges: ``cand_valid`` is 0 from the second edge
       after ``rst_n`` falls, the queue clears on the third.
     - Status test: ``EMPTY`` must read 1 for every state from the third
       edge after ``rst_n`` falls; bad design "EMPTY low in reset".
   * - T-F4
     - Low. ``BUSY``'s fall after the last pixel was "within two cycles of
       the last queue write", which says nothing for a last pixel without a
       record, and the specification allowed edge 15 or 16.
     - The note pins it: 0 from edge 16 of the last accepted pixel, or
       from the edge after the ``clk``-domain copy of ``RUN`` falls if
       that is later.
     - Status test: ``BUSY`` must be 1 up to edge 15 and 0 from edge 16;
       bad design "BUSY without the collector".
   * - T-F5
     - Low. The queue's count was not tied to writes and handshakes, so a
       count of RAM words and output-stage valids would lose a lone
       record between its RAM read and its capture.
     - The note states that the count rises on a write, falls on a
       handshake and holds when both meet, whatever the read-ahead does.
     - Status test: a lone record with reads aimed at edges 14 and 15 of
       its pixel and at the edge of its leaving; bad designs "EMPTY
       without the output stage" and "EMPTY one edge early".
   * - T-F6
     - Low. The stop sequence said a non-zero ``DROPS`` meant losses
       during the scan, not during the stop, but a pixel accepted on the
       edge after ``RUN`` fell can still find the queue full.
     - Reworded: losses during the scan or among the pixels still in
       flight when ``RUN`` fell.
     - Status test, stop part: records made equal records that left plus
       ``DROPS`` in every round.
   * - T-F7
     - Low. The frozen table did not hold M1, and a branch onto a net's
       wiring on M5 or above would need a new V4.
     - M1 is held by the project's mask comparison, which fails on any
       change outside V1 to V3 and M2 to M4. Branches are routed to ports
       drawn over the net's own wiring on M2 to M4.
     - ``make eco-masks`` (status tops of both partition revisions
       against release 1.7's); sign-off ``frozen`` (V4 to V8 and M5 to M9
       held).
   * - T-C1
     - The last record at its edges: ``EMPTY`` falls on edge 15 with the
       write, ``BUSY`` falls on edge 16, the record leaves on edge 18 at
       the earliest; both bits come from one state. Several last pixels,
       a drop at 256, a write and a handshake on one edge, ``RUN`` cleared
       on the edge before the last pixel, a clear under way.
     - None.
     - Status test (hold and stop parts); bench run ``overflow``.
   * - T-C2
     - ``cand_ready`` toggling: the count changes only on handshakes, and
       ``EMPTY`` rises on the last record's handshake edge.
     - None.
     - Status test, stop part at three levels of back-pressure.
   * - T-C3
     - ``cfg_rst_n`` alone leaves the queue alone, clears ``RUN``, and the
       firmware repeats its polling; the minimum reset length covers every
       clock and handshake.
     - None.
     - Status test (idle and reset parts); bench runs ``resets``.
   * - T-C4
     - The zero test (two NANDs of AND pairs into a NOR, ANDed with the
       ninth complement), the join ``value | select & EMPTY`` with the
       base's bit 2 at 0, the spares within reach, three repeaters for
       244 um, and the slack figures (the grades differ by 91 ps).
     - None.
     - Sign-off ``equiv`` and ``rtl`` on the status configurations; the
       patch script's own simulation; the path report of the status top.
