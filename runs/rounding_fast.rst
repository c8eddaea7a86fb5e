Rounding revision at 1.1 GHz
============================

Release 1.3 builds every layout at the fast grade (0.909 ns) and signs it
off at both grades. The rounding revision stays a metal-only change on the
base partition's spares (specification, "Metal-only rounding change"), so
it must now close its two update loops at 0.909 ns with spares alone. The
first 1.3 base (commit 9d70453) met 0.909 ns with +35.2 ps of setup and
+5.3 ps of hold, and its rounding change did not route.

Timing below is the sign-off's ``slack`` check (``signoff run
signoff/tap_group_eco_fast.toml --only timing``, and ``tap_group_eco.toml``
for 1.0 GHz) where it says so, and otherwise the flow's final report, which
reads the same extraction. The carry slacks come from a timing session of
our own on the final DEF and its extraction (func, slow corner, 0.909 ns),
worst path through each carry net; it was not kept.

The held route on the 1.3 base
------------------------------

The route stopped at its own wiring check::

    eco_splice: 24120 nets held as special wiring (378672 rectangles and vias), 212 changed nets to route, 63 branch nets with 101 new pins on 97 scratch nets
    Tie _11090___branch2 M4 (53.403, 55.152)
    Error: eco_route.tcl, 45 eco_route: 1 opens or unrouted pins on the changed and scratch nets

The branch itself was connected. The router draws every port over again as
wire, from where it lands to both ends of the port. On the port of
``_11090___branch2`` its rounds were clearing a cut-spacing marker against
``net108`` and moved the landing, and a stretch of the first drawing
(53.415 to 53.667 um on M4) stayed behind, joined to the net by the port
alone. The router's report and ``check_wiring`` both call that a tie. The
splice keeps none of this wire, so the check was judging metal that never
reaches the layout. Taking the stretch out of the routed DEF cleared the
fault, and a patch over the whole port did not.

Three changes to the ECO route scripts came out of this and of the later
bases:

- The route's wiring check now reads a trimmed copy of the scratch layout
  (``eco_splice.py trim``) with every wire and patch that lies within a
  scratch net's own port left out. The first version trimmed all wire on
  the branch net's old metal, which on the base of build 2 cut the link
  from two landings beyond the port and showed the nets as open.
- The splice excuses a router marker of one scratch net alone where its
  box lies on the branch net's old metal, as it excused markers between a
  branch net and its own scratch nets. The check of the spliced layout
  still fails on every marker.
- A port keeps 0.066 um from the centre of every via of its own net on the
  wire. On the base of build 3 a port beside a VIA34 in the middle of
  ``net764``'s wire let the router set a new VIA34 36 nm from it, a V3
  cut-spacing marker within the net in the spliced layout.

``make check-eco-route-case check-eco-branch-case check-eco-splice-case
check-gds-layers-case`` passes on the final base. Its new failing cases:
a lone tie marker excused on the port and refused 1 um away from it, the
trimmed route with one scratch net's wiring taken out, and a changed net
given a VIA45 and an M5 wire. On the 1.3 base the router no longer reaches
the M5 port pin of the port case: the held wiring walls the load in
(``DRT-9911``), and the route's wiring check refuses the open, so that case
accepts either refusal.

What limits the loops
---------------------

With the route mended, the change on the 9d70453 base (build 0) reads::

    fail setup/func/SS: -0.0087 ns (at least 0), g_tap[3].u_pipe.gap1_stage[5]$_DFF_P_/QN to g_tap[3].u_pipe.variance_stage[6][25]$_DFF_P_/D; 11 of 7968 endpoints miss, by 0.03032 ns in all

Every failing path runs from the gap-1 select through the operand mux and
the low sum L to the base's carry bit 0, then through the spare XNOR2 of
the patch into the variance adder. The mean carries gain slack, as in
release 1.2. The variance carries lose 39 to 52 ps, on paths that had only
38 to 50 ps in the base:

- the XNOR2 itself, 26 ps in SLVT and 34 ps in LVT at its load;
- the base carry's driver with the XNOR2 and the AO21 of bit 1 as loads
  (OR3 of pipeline 1: 31.9 ps at 1.7 fF before, 37.5 ps at 3.0 fF after);
- the half term's AOI22 on the low-sum bits, which slows the bit on the
  path by a few picoseconds where a full adder's sum output drives it.

Pipeline 3's variance carry cells had gone to generic cluster ``c4_3``,
whose LVT cells lay 0.1 to 1 um nearer than its SLVT set.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - idea
     - base (flow): setup / hold, cell area, die
     - spares
     - nets in full, branch nets
     - 0.909 ns setup / hold
     - 1.0 ns setup / hold
   * - 0
     - 9d70453 as built, held route mended
     - +35.2 / +5.3 ps, 3,341.3 um2, 7,765.9 um2
     - 79
     - 212, 63
     - -8.7 / +4.6 ps (sign-off)
     - not run
   * - 1
     - SLVT patch cells take SLVT spares within reach
     - as build 0
     - 79
     - 211, 63
     - -5.2 / +4.7 ps (sign-off)
     - +85.8 / +4.7 ps (sign-off)
   * - 2
     - RTL: both candidates' low sums built apart and chosen before the
       carries
     - +40.4 / +5.1 ps, 3,351.4 um2, 7,803.4 um2, 617 router markers
     - 70
     - 192, 77
     - +9.2 / +5.3 ps (flow, forced splice)
     - not run
   * - 3
     - RTL: the low sum's operand mux on a copy of the gap-1 register,
       the carries kept as nets
     - +45.4 / +5.6 ps, 3,346.6 um2, 7,771.2 um2
     - 85
     - 218, 68
     - -37.5 / +5.6 ps (flow)
     - not run
   * - 4
     - 9d70453 RTL, the scripts' fixes of builds 1 and 3 kept
     - +43.7 / +6.0 ps, 3,347.3 um2, 7,765.9 um2
     - 81
     - 217, 61
     - +4.4 / +6.0 ps (sign-off)
     - +95.4 / +6.0 ps (sign-off)

Build 1 (``eco/spare_map.py``): a patch cell that the patch gives in SLVT
takes an SLVT spare wherever one lies within reach. Pipeline 3's worst
carry path went from -8.7 to -3.9 ps, and pipeline 1, whose cells were
already in its set, stayed at -5.2 ps. The spares cannot give more: a
stronger XNOR2 is no faster at this load in the library's tables, and
both its inputs have the same arcs.

Build 2 kept the two low sums of the variance loop apart with ``keep``
and muxed them by the gap-1 select ahead of the carries, so the carry path
no longer waits for the operand mux. The base's variance carries rose to
47 to 67 ps, and the change, spliced from its route with the router's
report left out and timed for measurement only, came to +9.2 ps. It fails
as a base: the second low sum adds 19 um2 to the synthesized netlist, the
core grows by three sites and a row, and the die of 7,803.4 um2 is over
the specification's 7,800 um2. In that core the east RAMs stood where an
M5 track crosses each 24 nm pin stub 2 nm inside its outer end. The router
then took 311 of their pins from M5, and each VIA45 came within 23 nm of
the RAM's own supply shapes, 617 markers that five rounds did not clear.
The 1.2 and 9d70453 bases had the track clear of the stub or at its inner
end. A core width that puts the stubs between tracks would need one more
site, and a die of 7,808.6 um2.

Build 3 added one register per pipeline (``gap1_low_p5``, kept) to select
the low sum's operand, and kept the carries as nets of their own. It added
6 um2 to the synthesized netlist, kept the die under the goal and routed
clean, and its variance carries had 56 to 91 ps. The change came to
-37.5 ps. Synthesis had built the low sum, which now had slack, as a
ripple of full adders, and pipeline 1's worst path runs through a FAx1 sum
output that also drives the half term's AOI22 (92.6 ps at 2.6 fF). Its patch also
showed that the patch script took a true-polarity mask bit 43 um from
pipeline 0 rather than invert a copy beside the loop, beyond the spares'
reach of 35 um.

Build 4 keeps the base RTL of 9d70453 and the scripts' fixes: the SLVT
rule of build 1, the route changes above, and the patch script's rule that
an operand held true more than 15 um farther from the loop than its
complement is made by an inverter beside the loop. On the global
placement that rule took pipeline 3's square bit from an inverter beside
the loop, so its variance set's anchor moved by about 0.7 um and the base
was placed and repaired again. That base ends at +43.7 ps, and
its variance carries have 44 to 70 ps against 38 to 50 ps in 9d70453. The
change loses 39 to 52 ps on them, as before, and closes::

    eco_splice: 217 changed nets and 61 branch nets (96 new pins, 92 scratch nets) routed on M2 to M4 with 1023 VIA12, 1239 VIA23, 481 VIA34; ...; router DRC markers 0 (92 excused within one branch net)
    eco_splice: spliced DEF has 0 DRC markers, 0 of them on changed or branch nets
    figures: period_ns=0.909 setup_slack_ns=0.004383 hold_slack_ns=0.006016
    figures: period_ns=1 setup_slack_ns=0.095383 hold_slack_ns=0.006016

The worst path runs from ``g_tap[3].u_pipe.gap1_stage[5]`` through
``spare_variance3_XNOR2x1_1`` to ``variance_stage[6][32]``.

Carries of build 4
------------------

Worst setup slack through each carry at 0.909 ns, base and change:

.. list-table::
   :header-rows: 1

   * - pipeline
     - mean carry
     - variance bit 0
     - variance bit 1
   * - 0
     - 97.1 / 111.5 ps
     - 69.7 / 25.8 ps
     - 79.4 / 43.3 ps
   * - 1
     - 77.2 / 95.8 ps
     - 65.1 / 16.4 ps
     - 79.8 / 42.8 ps
   * - 2
     - 79.4 / 123.2 ps
     - 43.7 / 5.1 ps
     - 71.3 / 29.4 ps
   * - 3
     - 58.2 / 86.8 ps
     - 56.2 / 4.4 ps
     - 73.4 / 34.3 ps

The margin of build 4 is the base's, not the change's: the carries lose
what they lost in builds 0 and 1, and the base's variance carries happen to
start 6 to 25 ps higher. The builds of the spare stage's run record ("Spare
cells in the base revision") moved by as much between bases whose spares
differ only in place. Any later change of the base layout can take the
+4.4 ps away, so the change must be timed again at 0.909 ns on every new
base.

Build 4 otherwise
-----------------

``signoff run signoff/tap_group_eco_fast.toml --only
frozen,placement,routing,antenna,drc,lvs,equiv,rtl,power,goals`` passed
every group it ran (antenna N/A, as the kit has no antenna rules): cell
area 3,347.3 um2, die 7,765.9 um2, power 40.42 mW against 41.4 mW, no cell
added or moved. ``make gds-layers`` against the base GDS::

    masks changed: M2 M3 M4 V1 V2 V3
    masks unchanged: Active BOUNDARY GCut Gate LIG LISD LVT M1 M5 M6 Nselect Pselect SDT SLVT V0 V4 V5 fin well
    PASS: only free masks changed (free: V1 M2 V2 M3 V3 M4)

The base of build 4, ``--only timing``: +43.7 ps setup and +6.0 ps hold at
0.909 ns (``tap_group_fast.toml``), +134.7 ps and +6.0 ps at 1.0 GHz
(``tap_group.toml``).

Not run: the whole sign-off of either grade, the top of either revision
(neither ``torus_nme`` nor its rounding revision was built on this base),
the masks of builds 0 to 3, and the slow-grade timing of builds 0, 2
and 3. Build 2's figure is a measurement of a layout that failed its own
route check on the base's markers.

Loop margin in the base
-----------------------

Builds 1 to 3 were three different attempts that failed, and build 4
closed only because its base happened to lay out with more room on the
loops. The design review then found the cause in the plan: a base
repaired only to its constraints keeps its loops near the slack that
repair leaves alone, while the change needs 39 to 56 ps on the variance
carry, and once the base is frozen only metal-only attempts remain
(design review, G-F1 and G-F6). The fix belongs in the base, before it is
frozen.

Build 5 (commit c61f883) keeps the RTL and the scripts of build 4 and
gives the loops a margin of their own: every setup repair of the
partition sees 90 ps of uncertainty at the clock pins of the 208 loop
registers (``mean_stage[4]`` and ``variance_stage[6]`` of every pipeline)
instead of the constraints' 30 ps (``flow/loop_margin.tcl``,
``loop_registers`` and ``loop_setup_uncertainty`` in the partition's
settings). Reports, views and sign-off read the constraints alone.

============================= ============== ============== ==============
sign-off timing, 0.909 ns     build 4        build 5        release layout
============================= ============== ============== ==============
base, worst                   +43.7 ps       +49.6 ps       +27.3 ps
base variance loop            +44 ps or more +100.7 ps      +83.6 ps
base mean loop                not read       +100.5 ps      +94.4 ps
rounding, worst               +4.4 ps        +49.6 ps       +27.3 ps
rounding variance loop        +4.4 ps        +65.7 ps       +34.2 ps
rounding mean loop            not read       +94.1 ps       +84.1 ps
base cell area                3,347.3 um2    3,363.3 um2    3,369.5 um2
============================= ============== ============== ==============

On build 5 the change cost the variance loop 35 ps and the mean loop
6 ps, and the worst path of the rounding partition is no longer the
patch's. The release layout adds the placement repair's narrower scope
(run record "Placement repair: outcome from its inputs"), which leaves
paths that meet their aim alone and so gives the square less than build 5
did, and the release step of the held route below. There the change costs
the variance loop 49.4 ps and the mean loop 10.3 ps, and both loops keep
more than the base's worst path. With 82 spares, one released net and
masks V1 to V3 and M2 to M4, the rounding revision closes at both grades
(run record "Release 1.3 sign-off").

Held route on changing bases
----------------------------

The base partition now changes with every flow change, and the held route
had stopped on one base after another, each time at a new place. On
commit acceaf4 (loop margin and the placement repair's scope) the base
builds at +27.3 / +5.1 ps, and ``make gds-eco-tap_group`` stopped at the
splice::

    eco_splice: router DRC: violation type: Lef58EolKeepOut srcs: net:net113__branch2 net:_11710_ bbox = (55.9310, 32.4720) - (55.9570, 32.4720) on Layer M2; ...
    make: *** [Makefile:560: build/eco/tap_group/route/tap_group.def] Error 1

Both nets in the marker are routed by the stage: ``_11710_`` is a changed
net routed in full, and ``net113__branch2`` is a scratch net of a branch.
They land on the A1 and A2 inputs of ``spare_mean2_AO222x2_4``, 54 nm
apart. In the base a tie net held every input of the spare with one M2
wire on the track at y = 32.481 um. The three other M2 tracks over the
pins carry nets of the base's route (``net1680``, a branch net, and
``_04975_`` and ``net1646``), which the stage holds. Both VIA12 landings
therefore took the one free track, and their M2 line ends faced each
other 26 nm apart, inside the end-of-line rule. With that wiring held no
route exists, and the router's summary calls the place "more nets than
tracks" (``tools/logs/eco_route_release.log``). The marker names neither
of the held nets that cause it.

The same kind of knot came up on each base below that had markers: a
spare's neighbouring inputs, tied on one track in the base and joined to
different nets by the change, with the other tracks over them held. Where
such a knot lies depends on the base's route, so a fix aimed at one place
does not carry to the next base.

Change
~~~~~~

After each route the release step (``eco_splice.py release``) takes every
marker that is not excused within one branch net and releases a held net
for it: the held net that it names, or, where it names only routed nets
or its held net must stay, the nearest held net within 0.1 um on its
layer. Only a regular net wired on M2 to M4, with vias up to V3, and no
clock or branch net can be released. A released net is routed again in
full with the changed nets on the next route, from the patched DEF less
its wiring. The stage allows four routes, lists each released net with
its marker in ``route/1_released.txt`` and in the log, and stops at once
on a marker that no net can clear (run record "ECO route with held
wiring", section "Released held nets").

On acceaf4 the first route left the three markers above and the step
released ``_04975_`` (72 nm from the marker). The second route left only
the 91 markers within one branch net, and the spliced layout has none::

    eco_splice: released _04975_ after route 1: Lef58EolKeepOut on M2 at (55.931, 32.472) between net113__branch2 and _11710_, 0.072 um from the marker
    eco_splice: route 2 left 91 router markers, 91 of them within one branch net
    eco_splice: 222 changed nets (1 of them held nets released: _04975_) and 64 branch nets (94 new pins, 90 scratch nets) routed on M2 to M4 with 919 VIA12, 1130 VIA23, 559 VIA34; ...
    eco_splice: spliced DEF has 0 DRC markers, 0 of them on changed or branch nets

Near-identical bases
~~~~~~~~~~~~~~~~~~~~

The other bases are the acceaf4 flow in scratch copies whose spares stage
moves the generic clusters' bins, as in the run record "Placement repair:
outcome from its inputs". Each holds the same 822 spares. None of the
copies is kept. Every route ran at 4 threads. Markers are those of the
first route that are not excused within one branch net, which alone
stopped the stage before the change. The first route is the stage as it
was, so that column is the figure before the change. Timing is at
0.909 ns: the sign-off's ``timing`` group for acceaf4 (``signoff run
signoff/tap_group_eco_fast.toml --only timing``, SIGNOFF PARTIAL with its
8 checks passed) and ``3_final.log`` for the others.

.. list-table::
   :header-rows: 1

   * - base
     - spares
     - nets in full (released), branched
     - markers, first route
     - routes, released nets
     - masks changed
     - base setup / hold
     - rounding setup / hold
   * - acceaf4 as built
     - 82
     - 222 (1), 64
     - 3 at one place
     - 2: ``_04975_``
     - V1 to V3, M2 to M4 at both levels
     - +27.3 / +5.1 ps
     - +27.3 / +5.1 ps (sign-off)
   * - grid one site east
     - 81
     - 229 (3), 54
     - 12 at three places
     - 2: ``_06774_``, ``_12975_``, ``net1312``
     - V1 to V3, M2 to M4 (partition)
     - +31.1 / +5.6 ps
     - +31.1 / +5.7 ps
   * - grid three sites east
     - 82
     - 231 (0), 53
     - 0
     - 1: none
     - V1 to V3, M2 to M4 (partition)
     - +34.1 / +5.6 ps
     - +34.1 / +5.2 ps
   * - grid one row south
     - 81
     - 221 (1), 57
     - 11 at one place
     - 2: ``_11101_``
     - V1 to V3, M2 to M4 (partition)
     - +29.4 / +5.4 ps
     - +29.4 / +5.3 ps
   * - grid one site west
     - not mapped
     - the patch script stops
     - not routed
     -
     -
     - +32.9 / +5.2 ps
     -
   * - grid two sites east
     - not mapped
     - the patch script stops
     - not routed
     -
     -
     - +31.6 / +5.1 ps
     -

Every route that ran ended with no marker in the spliced layout, and
every partition comparison left M1, V4, M5, V5, M6 and the masks below M1
unchanged. The places that released nets:

- acceaf4: the A1 and A2 inputs of ``spare_mean2_AO222x2_4`` above.
- grid one site east: the B and C inputs of ``spare_mean1_AO222x2_1`` on
  one M2 track (released ``_12975_``, 36 nm away); a scratch net's port on
  a 105 nm stretch of ``net850``'s M4 wire, whose M3 tracks below held
  nets all took, the branch net ``net664`` the one under the landing
  (released ``_06774_``, 18 nm away); and ``net703__branch2``
  against the held ``net1312`` on M3 (released ``net1312``).
- grid one row south: the B and C inputs of ``spare_mean3_AO222x2_3``,
  four nets on one M2 track (released ``_11101_``, 18 nm away).

On acceaf4 the worst setup path of the rounding partition is not the
patch's: it runs from ``g_tap[2].u_pipe.distance_p4[2]`` into the square
(``square_p5[35]``, +27.3 ps), as in the base. The variance loop's
endpoints have +34.2 ps at least (pipeline 0, from ``gap1_stage[5]``) and
the mean loop's +84.1 ps, from the sign-off's per-endpoint table
(``timing/func/SS/sta.tsv``). ``--only frozen,routing`` of the same
configuration passed both groups (10 and 6 items): no held layer, port,
pin or clock tree item of the frozen table changed.

Open and unchecked:

- On the grid one site west and two sites east the patch script stops
  before any routing (``rounding_netlist: FAIL the patched netlist is
  wrong: register g_tap[1].u_pipe.variance_stage[6][0] differs from the
  rounding revision``, and for its other low bits). On the second base the
  script's seeds 2 and 3 stopped alike. This was not pursued here. The
  cause and the script's fix are in the run record "Rounding patch on
  near-identical bases".
- The release acts on the router's markers only. An open that the router
  leaves without a marker still fails the route's wiring check, and was
  not met on these bases.
- A released net is routed again and may grow longer. Its timing is what
  the final report and sign-off show, and no released net was traced.
- Not run: the whole sign-off of any base, the standard grade's timing of
  the rounding revision, the tops of the near-identical bases (so their
  top masks were not compared), and the sign-off timing of those bases.
