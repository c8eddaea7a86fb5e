Hold repair by cause
====================

The last whole sign-off (run record "Sign-off of both levels") passed at
both levels, but the top's setup slack was +6.8 ps, on a port path that
carried hold buffers, and the final layouts held 2,634 hold buffers in the
partition and 6,342 at the top. We traced each hold buffer to its cause,
fixed the causes that lie in the clock tree and in the flow's repair
settings, and left the rest to the repair.

Every run below rebuilt the levels that it changed to GDS with 8 threads
and was judged by the sign-off command with ``--only slack,electrical``
and by the project's own checks on the final databases. The baseline is a
rebuild of commit 405e6d2, which gave the same slacks as the whole
sign-off.

The candidate port
------------------

The top's worst setup path ran from ``cand_ready`` into the queue's record
count (``held_q``). The port decides ``leave``, which reaches the ripple
adder of ``held_q + write - leave`` both at its low end, through
``write``, and at every bit's full adder directly. The path is therefore
the longest in the top and also one adder from each ``held_q`` flop. Baseline, slow corner::

    434.0 ^ u_spine.group_ref[109]$_DFF_P_/CLK     budget reference (late)
    834.0 ^ input external delay
   1267.9 v hold3050/Y (BUFx4_ASAP7_75t_L)
   1298.3 v hold3051/Y (BUFx4_ASAP7_75t_L)
   1328.7 v hold3052/Y (BUFx4_ASAP7_75t_L)
   1383.4 ^ u_cand_queue.held_q[7]$_SDFF_PP0_/CLK  capture (early)
      6.8   slack (MET)

and at the fast corner, hold::

    230.4 ^ u_binkey0.tap_diff[41]$_DFF_P_/CLK     budget reference (early)
    325.3 v u_cand_queue.held_q[7]$_SDFF_PP0_/D     after hold3050 to hold3052
    267.4 ^ u_cand_queue.held_q[7]$_SDFF_PP0_/CLK  capture (late)
     44.7   slack (MET)

The capture leaf was not the cause. At the slow corner ``held_q`` was
clocked 4 ps before the mean arrival that the budget counts from, and
8 ps after it at the fast corner. Most of the 37 ps between reference and
capture at the fast corner is the 5% derate on both sides of a 250 ps
latency (25 ps), which every input port meets, because a reference pin
earns no common-path credit. The three buffers (91 ps at the slow
corner) left 44.7 ps of hold slack, so sign-off needed almost none of
them. They came from the flow's
own timer, which read the fast corner's arc through the sum output of the
adder that ``leave`` enters about 20 ps shorter than sign-off does (on the
final database of an intermediate run: -10.5 ps from ``rebuffer1733/Y``
to ``_18022_/SN``, against +9.5 ps in sign-off), and from the 20 ps hold
margin at the top.

Hold repair now keeps 50 ps of setup slack on every path at the top
(``hold_setup_margin``), and the margin is 5 ps (see below). The same path
after the change::

    441.8 ^ u_ingress.port_ref[60]$_DFF_P_/CLK     budget reference (late)
    841.8 ^ input external delay
   1230.6 ^ hold5288/Y (BUFx4_ASAP7_75t_L)
   1249.9 ^ hold3472/Y (BUFx2_ASAP7_75t_L)
   1382.4 ^ u_cand_queue.held_q[7]$_SDFF_PP0_/CLK  capture (early)
     80.0   slack (MET)

with 45.8 ps of hold slack at the fast corner. The worst setup path of the
top is now ``cand_ready`` into ``held_q[8]`` at +73.8 ps (one hold buffer,
71.8 ps of hold slack at the slow corner and 32.7 ps at the fast one). The
placement of the output stage and the fan-out of ``cand_ready`` were not
changed, and the RTL was not touched.

Classes of hold endpoints
-------------------------

``make CHECK_STAGE=final hold-causes`` (see "Project checks") follows each
hold buffer to the pins that it delays and classes every such endpoint,
and the 200 worst hold endpoints of each mode and corner, by its worst hold
path. An endpoint is needed when its slack less the hold buffers on its
path is negative in some mode and corner, and margin only otherwise.

================== ========== ============== ============ ============== ==========
level, class       buffers    endpoints      needed       buffers        endpoints
                   before     before         before       after          (needed) after
================== ========== ============== ============ ============== ==========
partition total    2,634      1,290          520          1,890          1,035 (440)
scan shift         306        297            14           305            281 (37)
port input         788        292            274          784            292 (277)
RAM pin            1,445      544            232          746            337 (125)
register pair      23         157            0            30             125 (1)
top total          6,342      4,222          612          3,787          1,858 (541)
scan shift         2,951      2,412          43           759            257 (70)
port input         1,963      416            390          1,676          437 (406)
port output        19         29             0            134            68 (0)
RAM pin            90         160            156          265            148 (65)
partition pin      30         14             0            7              15 (0)
register pair      1,266      1,191          23           943            933 (0)
================== ========== ============== ============ ============== ==========

Buffers whose chain reaches no endpoint are counted in the totals only
(72 and 23 before, 25 and 3 after).

Causes and fixes
----------------

- Flat budget offset. The tree builder balanced each partition pin with
  the timing view's insertion delay, which left the partitions' registers
  14 ps before the top's own at the fast corner (231.1 against 244.9 ps,
  mean of early and late, flat) and 24 ps at the slow corner. Flat timing
  counts the port budgets from the mean over both levels, so every top
  input was 14 ps shorter in hold flat than alone, and the top repaired
  with 20 ps of margin to cover it. The partition's views now carry its
  registers' mean late latency (``tap_group_SS.latency``, 156.1 ps), and
  the clock tree stage delays each partition pin by a clock buffer until
  the partition's registers arrive with the top's. Flat, the partitions
  now arrive 5.8 ps after the top's registers at the fast corner (253.0
  against 247.2 ps).
- Hold margin at the top. With the offset gone, the top's margin is the
  partition's 5 ps. Most of the top's scan shift and register pair buffers
  were margin only, and they went with it.
- RAM pins. The RAM's inputs need 50 ps of hold, and each RAM's own clock
  buffer, which drives 50 fF of clock pins, clocked it about 26 ps after
  the flops that launch into it. The partition's RAM buffers are now fed
  one level above their nearest register leaf. The partition's RAM
  buffers halved, and the needed endpoints fell from 232 to 125. The top's
  queue RAMs were moved the same way in the first run, but the odd RAM
  then reached its pins at 350.5 ps, 117.7 ps before the latest sink, over
  the skew limit, so they stay on the leaf's level.
- Setup-critical port paths. Hold repair keeps 50 ps of setup slack at the
  top, as described above.
- Register pairs at the top. 931 of the top's 943 register pair buffers,
  and 555 of its 759 scan shift buffers, come from the repair after global
  routing, mostly on paths launched by the ``cfg_clk`` registers of
  ``nme_axil`` into ``nme_binkey``, ``nme_map_bridge`` and ``nme_axil``
  itself. Sign-off gives them room to spare (``u_axil.gray_thr_q[25]``
  into ``u_binkey0.threshold_q[25]``: 105.7 ps of hold slack, with 66 ps
  of hold buffers on the path). On the global routes the flow puts the
  clock trunk about 50 ps late at the fast corner
  (``u_clkgen.u_phase_gate`` at 208.3 ps, against 162.7 ps in sign-off),
  with 31.3 fF on a trunk net that extraction gives 23.9 fF. A single fast corner in the session reads the
  same (208.3 ps), so this is the global routes' estimate and not the
  mixing of corners that the closing notes describe. None of these
  endpoints is needed, but we found no repair that removes them and keeps
  the margin (below).
- Port inputs. These are needed: an input with a minimum delay of 0 ps
  from the mean arrival needs 40 to 50 ps of path at the fast corner
  (30 to 37 ps of derated latency, 8 ps of uncertainty and the flop's
  hold), and the pixel inputs reach their registers through one input
  buffer. This is the budget, and it was left as it is.
- Scan shift. Most shift buffers at the top were margin only and went with
  the margin (2,951 to 759). The needed ones, 37 endpoints in the
  partition and 70 at the top, have no wire between ``QN`` and ``SI`` and
  a capture clock later than the launch. The worst of them at the top
  (+3.5 ps when nothing was repaired after global routing) runs from a
  flop behind a clock gate to a flop on a free-running leaf. Grouping the
  chains by clock net did not help (below).

Results
-------

================================= ================ ================
figure                            before           after
================================= ================ ================
``tap_group`` setup, sign-off     +52.5 ps         +58.3 ps
``tap_group`` hold, sign-off      +7.6 ps          +7.3 ps
``torus_nme`` setup, sign-off     +6.8 ps          +73.8 ps
``torus_nme`` hold, sign-off      +16.3 ps         +7.9 ps
flat setup (project check)        +12.4 ps         +48.9 ps
flat hold (project check)         +3.4 ps          +7.5 ps
clock insertion, flat             460 ps           466.1 ps
clock skew, flat                  70 ps            92.3 ps
hold buffers                      2,634 / 6,342    1,890 / 3,787
placed cells                      22,710 / 24,153  21,966 / 21,706
utilization, final                62.3% / 53.8%    61.6% / 53.5%
================================= ================ ================

Sign-off passed ``slack`` (both modes, slow, typical and fast) and
``electrical`` at both levels in every kept run. The clock figures before
are those of "Sign-off of both levels". The die area, the floorplan and
the start utilization (53.7% and 51.6%) are unchanged. The SLVT share is
7.5% at most, the channels 10.03 um, and the scan shift through all
20 chains passed on the final netlists. The changes are in commits
2ff4b7c (partition RAMs), 70def8f (partition pins, margin and setup kept
by hold repair) and f99aaea (the report).

What did not work
-----------------

- No hold repair after global routing at the top: 1,926 fewer cells and
  setup +76.7 ps, but sign-off hold fell to +3.5 ps (scan shift paths in
  ``nme_binkey``) and flat hold to +4.2 ps. Not kept, for the margin.
- Hold repair after global routing on placement estimates, with clock
  wires on M5: the top's detailed routing ended with 527 markers at its
  east edge. Not kept.
- Estimates calibrated on the extraction rules, from the clock tree on: 1,421 hold buffers after global routing at the top
  instead of 1,926, but more after the tree (2,239 and 1,791), and the
  partition's setup fell to +32.5 ps at the flow's final report. Not
  kept, and not judged by sign-off.
- Scan chains grouped by clock net within each band: more hold buffers at
  both levels (1,823 after the partition's tree against 1,609) and the
  partition's setup fell to +34.1 ps at the flow's final report. Not kept.
- A top hold margin of 8 ps without the repair after global routing
  changed little (1,819 buffers after the tree) and was not signed off.

Open and unchecked
------------------

- The clock skew across the levels is 92.3 ps against 100 ps. The earliest
  sink is the odd queue RAM (373.8 ps) and the latest a partition flop
  (466.1 ps). Before, the spread was set by the RAMs being late.
- The flow and sign-off disagree by about 20 ps on the adder's sum arc at
  the fast corner. We did not find why, and hold repair still pads some
  paths that sign-off does not need (``held_q[7]`` keeps 45.8 ps of hold
  slack).
- The register pair buffers at the top (943, none needed) stay until the
  repair after global routing can see the extracted clock.
- In shift mode OpenROAD leaves the flops behind clock gates unclocked,
  so the report classes their ``SI`` pins from the functional mode.
  Sign-off times them in both modes.
- No whole sign-off, DRC, LVS, IR drop, equivalence or gate-level
  simulation was run on these layouts. The RAMs still have a typical-only
  view, so every figure that rests on them is an estimate.
