Top setup between releases 1.3 and 1.4
======================================

The top's worst setup path in release 1.4 runs from the ``cand_ready``
input into the candidate queue's record count
(``u_cand_queue.stored_q[8]``), through the count's adder. Its sign-off
setup fell from +168.7 to +97.5 ps at 1.0 GHz and from +78.3 to +42.5 ps
at 1.1 GHz, while the clock tree grew from 222 to 250 buffers. Release 1.4
added a clock gate in front of each RAM and hangs each gate with its RAM
on the register tree (``flow/clock_tree.tcl``). We traced the loss on the
same endpoints in both release builds (commits 03594c7 and 88a8304), down
to clock arrivals, cell places and the logic on the path.

How it was measured
-------------------

- Timing sessions in the open timer on each release sign-off's own final
  layout and slow-corner extraction, with the constraints of its own
  commit, reproduced the sign-off's slacks to 0.1 ps. Paths were reported
  with the full expanded clock, and each path cell's place was read from
  the layout.
- Sessions of the layout tool on each build's saved stage databases, with
  the flow's two corners and constraints at the fast grade, give the
  flow's own reading of the same endpoints after placement, after the
  clock tree and at global route. For global route the stage's routing was
  run again on the clock tree database, which reproduced the stage's first
  worst slack of both builds (+7.9 and +32.4 ps).
- The clock tree was walked from the clock pin in both final layouts, and
  each buffer classed by the gate or root above it.
- A picture of the queue corner of each final layout, with the path and
  its wires highlighted, was drawn with the open tool's GUI.

These sessions and pictures are not part of the flow and are not kept.

Same endpoints, both releases
-----------------------------

Sign-off setup at 1.0 GHz, slow corner, functional mode, in ps. At
1.1 GHz every ``cand_ready`` path reads 55 ps less in both releases, so
the differences are the same.

======================================== ======= ======= =======
endpoint (all from ``cand_ready``)       1.3     1.4     change
======================================== ======= ======= =======
``u_cand_queue.stored_q[8]``             +197.7  +97.5   -100.2
``u_cand_queue.stored_q[7]``             +233.7  +105.5  -128.2
``u_cand_queue.held_q[8]``               +174.4  +108.1  -66.3
``u_cand_queue.write_slot_q[5]``         +183.4  +112.6  -70.8
``u_cand_queue.write_slot_q[7]``         +168.7  +123.0  -45.7
======================================== ======= ======= =======

The worst path of release 1.3 was ``write_slot_q[7]`` at 1.0 GHz and a bin
key path (``u_binkey2.tap_key[2]``, +78.3 ps) at 1.1 GHz. That bin key path
reads +104.6 ps in release 1.4.

The loss on ``stored_q[8]`` splits as follows:

- the register that the port budget counts from is clocked 12.4 ps later
  (late arrival 440.6 to 453.1 ps), which costs 12.4 ps,
- the capturing register is clocked 16.1 ps later (early arrival 383.0 to
  399.0 ps), which gains 16.1 ps,
- the setup time is 0.1 ps shorter,
- the data path from the port is 104.0 ps longer (291.2 to 395.2 ps).

The clock therefore gives release 1.4 3.6 ps more, and the whole loss is
in the data path. The cells of both paths stand in the same place, beside
the queue RAMs in the south-east corner (x 381 to 385 um, y 44 to 58 um).
The wire from the port's buffer to the first gate is 46.3 um in 1.3 and
43.8 um in 1.4, and no other step is longer than 3.8 um. What differs is
the logic. Release 1.3 (sign-off, 1.0 GHz, slack +197.7 ps)::

     840.6   input external delay (at u_binkey0.threshold_q[53]/CLK)
     867.8 ^ input3606/Y (BUFx3_ASAP7_75t_SL)
     899.8 v remap4255/Y (AOI21x1_ASAP7_75t_L)
     931.9 v remap4267/Y (OA21x2_ASAP7_75t_SL)
     955.8 ^ remap4278/Y (OAI21x1_ASAP7_75t_SL)
             ... four more OAI21x1 and an INVx2
    1065.8 ^ remap4323/Y (OAI21x1_ASAP7_75t_SL)
    1089.6 v _18072_/CON (FAx1_ASAP7_75t_SL)
    1122.1 v remap4340/Y (XOR2x2_ASAP7_75t_SL)
    1131.8 ^ remap4341/Y (NOR2x1_ASAP7_75t_SL)
    1383.0 ^ u_cand_queue.stored_q[8]$_SDFF_PP0_/CLK

Release 1.4 (sign-off, 1.0 GHz, slack +97.5 ps)::

     853.1   input external delay (at u_ingress.port_ref[1]/CLK)
     879.8 v input3663/Y (BUFx3_ASAP7_75t_SL)
     901.9 ^ remap3524/Y (AOI21x1_ASAP7_75t_SL)
     933.6 ^ _11459_/Y (OR2x6_ASAP7_75t_SL)
     940.9 v _11460_/Y (INVx4_ASAP7_75t_SL)
     971.9 ^ _17948_/CON (FAx1_ASAP7_75t_SL)
             ... five more FAx1 carries, an INVx2 and one FAx1
    1204.6 ^ _17966_/CON (FAx1_ASAP7_75t_SL)
    1227.8 ^ _17969_/Y (XNOR2x1_ASAP7_75t_SL)
    1248.0 ^ _17970_/Y (AND2x2_ASAP7_75t_SL)
    1399.0 ^ u_cand_queue.stored_q[8]$_SDFF_PP0_/CLK

In release 1.4 the count's carry still ripples through the full adders
that synthesis mapped. In release 1.3 the carry runs through a chain of
OAI21 gates that the global route stage's setup repair built (the
``remap`` cells of 46 rebuilt cones, ``tools/logs/top_global_route_repair.log``).
Release 1.3's clock tree database still holds the synthesized chain of
eight ``FAx1`` carries on this path, as release 1.4 does.

Cause
-----

The flow's reading of the two endpoints at each stage, at 0.909 ns and
the slow corner, in ps:

============================================= ========= ========= ========= =========
stage                                         1.3       1.3       1.4       1.4
                                              stored_q  held_q    stored_q  held_q
============================================= ========= ========= ========= =========
placement (ideal clocks)                      +73.4     +70.9     +91.9     +102.5
clock tree (placement estimates)              +28.1     +29.6     +35.7     +41.9
global route, before its repair               +8.4      +7.9      +32.4     +43.1
global route, after its repair                +108.5    +78.5     +32.9     +43.7
sign-off, 1.1 GHz                             +142.7    +119.4    +42.5     +53.1
============================================= ========= ========= ========= =========

Each row is read on the stage's saved database, the row before the global
route repair on the stage run again from the clock tree database. The
worst slacks agree with the stage logs within 0.3 ps, except release
1.3's clock tree stage, whose log ends at +29.7 ps against +28.1 ps here.

Up to the clock tree stage release 1.4 is ahead on these paths, by 7.6
and 12.3 ps on the same estimates. On global-route estimates release 1.3
lost 20 ps on them, because the budget's reference register read 20.6 ps
later and the capturing queue register 3.8 ps earlier than on placement
estimates.
That put ``held_q[8]`` at +7.9 ps. The repair aims at the stage's margin
(0 ps at the top) plus a little under 1% of the period on global routes,
so it worked on these paths and rebuilt the counts' carries, which gave
them 70 to 100 ps. In release 1.4 the same estimates moved the reference
and the queue registers alike (14.3 and 13.4 ps later). The stage started
at +32.4 ps, the repair found no setup violation and kept no change, and
the synthesized carries went to sign-off.

The flow's scripts and settings that act on these paths are the same in
both releases. Only the clock tree stage changed, for the RAM gates, and
it left the queue registers 3.6 ps closer to the budget's reference than
before. The top's +168.7 ps in release 1.3 held about 100 ps that the
global route stage's repair gave because the stage started on a near
miss, not because the flow aimed for it. Releases 1.0 to 1.2, built at
1.0 GHz, signed the top off at +60.0 to +80.1 ps. The power recovery's
first build (commit ffd0a58, top +149.7 / +86.6 ps) and its second
(commit 120f739, +97.5 / +42.5 ps), which differ at the top only in the
partition views, fit the same picture. The first build is not kept, so
its stage logs were not read.

The drop is therefore neither a regression of the flow nor a cost of the
RAM gates. No flow script is changed for it.

The RAM gates' own cost
~~~~~~~~~~~~~~~~~~~~~~~

Each RAM gate's enable is a new endpoint from ``cand_ready``: +133.5 and
+143.0 ps at 1.0 GHz (+78.5 and +88.0 ps at 1.1 GHz). The gate stands in
front of the buffer that drives the RAM's pins, so its clock pin is
clocked at 361.7 and 388.1 ps (late, slow corner) where the queue
registers are at 452.4 ps on average. The enable has that much less time
than a register path. It is not the worst path of release 1.4, but it
bounds what a faster count can bring (see the trial below).

Clock tree
----------

Both trees serve the same 3,062 sinks from the same tree builder
settings. Buffers by where they sit:

============================================ ======= =======
buffers                                      1.3     1.4
============================================ ======= =======
register tree from the clock pin             149     179
  below the last branching (leaf drivers)    110     115
  branching and single-load stages           39      64
configuration clock tree (``cfg_clk``)       30      27
behind the bin keys' hold gates              28      28
behind the queue's stage gate                8       8
RAM branches (feed and pin buffer)           4       4
partition clock pin delay buffers            3       4
all                                          222     250
============================================ ======= =======

Of the 28 new buffers, 25 are inside the tree that the builder makes from
the clock pin. In release 1.4 it branches once more and carries 17
single-load stages on its upper levels (7 in 1.3), so every register is
11 buffers deep instead of 9 or 10. The RAM branches have the same two
buffers each, now with the gate between them, and one more partition pin
took a delay buffer. The builder read a different placement of the same
sinks, since the top's netlist changed with the gates. The trial build
below, with the same netlist and another placement, came out with 236
buffers. Why the builder chose the deeper tree was not traced.

The deeper tree did not move the queue against the rest. Sign-off figures
at 1.0 GHz (mean clock arrival, late arrival by group, ps):

==================================== ======= =======
figure                               1.3     1.4
==================================== ======= =======
mean register arrival (sign-off)     413.5   426.4
clock skew (sign-off)                19.0    19.9
queue registers, late                434.4   452.4
ingress registers, late              444.4   452.7
budget's reference register, late    440.6   453.1
even queue RAM's pins, late          441.8   462.0
odd queue RAM's pins, late           448.3   440.1
clock power at 1.0 GHz, mW           2.315   2.440
==================================== ======= =======

The RAM pins lie within 14 ps of the queue registers in both releases.
The flat checks also pass in both (insertion 470.7 and 480.0 ps, skew
78.4 and 45.1 ps, limits 600 and 100 ps).

Trial: repair margin on the queue's counts, not kept
----------------------------------------------------

To confirm the cause and to know what it is worth, the top was built with
the queue's three counts (``write_slot_q``, ``held_q``, ``stored_q``, 26
clock pins) given 90 ps of setup uncertainty in every setup repair. This
uses the loop margin of the flow (``flow/loop_margin.tcl``), set for the
top in a scratch copy of this branch::

    set loop_registers {u_cand_queue\.(stored_q|held_q|write_slot_q)\[}
    set loop_setup_uncertainty 90

First, at global route alone, on release 1.4's clock tree database: the
repair rebuilt 21 cones, ``stored_q[8]`` went from +32.6 to +116.5 ps and
``held_q[8]`` from +43.2 to +124.0 ps on the stage's estimates. Hold from
``cand_ready`` to the RAMs' write enables read 11 ps worse there
(-26.9 ps against -15.9 ps), which the post-route stage repairs. Then the
whole top was built again at 4 threads. The baseline is this branch's own
build at commit d9a1cc6, whose final DEFs of both levels are byte for
byte those of the release 1.4 build, so the release sign-off applies to
it. The trial kept the baseline's partition.

============================================= ============ ============ ============
figure                                        1.3          1.4          trial
                                              03594c7      88a8304,     d9a1cc6 and
                                                           d9a1cc6      the margin
============================================= ============ ============ ============
sign-off setup, 1.0 GHz                       +168.7       +97.5        +129.6
sign-off setup, 1.1 GHz                       +78.3        +42.5        +74.6
``stored_q[8]``, sign-off 1.0 GHz             +197.7       +97.5        +202.7
sign-off hold                                 +5.1         +5.1         +5.5
sign-off clock latency / skew, ps             417.6 / 19.0 429.6 / 19.9 402.9 / 30.3
flat setup / hold, 1.1 GHz                    +27.3 / +5.1 +26.3 / +5.1 +33.5 / +5.3
flat insertion / skew, ps                     470.7 / 78.4 480.0 / 45.1 452.2 / 48.2
flat clock-path slew, ps (limit 80)           66.7         66.9         66.8
flow's final setup, 0.909 ns                  +78.4        +41.9        +77.6
clock tree buffers                            222          250          236
hold buffers                                  2,110        1,566        1,550
SLVT cells                                    1,974        1,726        1,828
cell area, um2                                2,516.6      2,482.8      2,497.2
============================================= ============ ============ ============

Release figures are those of the run records "Release 1.3 sign-off" and
"Release 1.4 sign-off". This branch's baseline ran
``signoff run signoff/torus_nme.toml --only timing`` and the same with
``torus_nme_fast.toml`` and read +97.5 / +42.5 ps and +5.1 ps, as the
release. The trial's two runs gave SIGNOFF PARTIAL with all eight timing
groups passed (parasitics, slack, electrical, corners, constrained,
clocks, exceptions, sdc). Its flat timing, clock tree and clock-path slew
checks (``make CHECK_STAGE=final check-flat-timing check-clock-tree
check-clock-slew``) passed at the fast grade.

In the trial the counts' paths read about what they read in release 1.3,
and the worst path becomes the even RAM gate's enable from ``cand_ready``
(+129.6 / +74.6 ps). The flat worst path is then the partition's own P4
square (+33.5 ps). With the gates clocked where they are, their enables
hold the top to about +75 ps at 1.1 GHz, close to release 1.3's +78.3 ps.

The trial is not kept in this branch. It changes the top's repair at the
placement, clock tree, global route and post-route stages, so placement
and the tree came out differently (skew at sign-off 30.3 against 19.9 ps),
and it adds 102 SLVT cells and 14.4 um2. It does not mend a regression,
and the figures that release 1.5 is judged on were not run on it. It is
an option for the release plan.

Not run or open
---------------

- The trial was not run through power, IR drop, DRC, LVS, antennas,
  equivalence, the testbench on its netlist or the rounding revision, and
  no near-identical inputs were built to see how far its gain holds.
- Why the tree builder made the deeper tree in release 1.4 was not traced.
- The flat setup of release 1.4 reads 16 ps under the top's own sign-off
  on the same path (run record "Release 1.4 sign-off"). This was not
  traced here.
- The first build of the power recovery (commit ffd0a58) is not kept, so
  its global route stage could not be read.
