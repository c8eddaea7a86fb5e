Static IR drop at 1.1 GHz
=========================

The fast grade (0.909 ns) runs the same layout with about 10% more current.
On the base layout of commit 9d70453, built with ``make THREADS=4
gds-torus_nme``, the top's drop at the fast grade was 18.1 mV (2.58%) on
VDD, over the top's share of 2.5% (17.5 mV at 0.7 V). We changed the grid
in the south strip and over the queue RAMs, and the top now reads 15.1 mV
(2.16%) at the fast grade and 13.8 mV (1.97%) at the standard grade.

What the figures count
----------------------

Every figure below comes from ``signoff run signoff/torus_nme_fast.toml
--only power,ir`` or ``signoff run signoff/torus_nme.toml --only
power,ir`` on the layout named. The sources are the bumps of the supply
part, 12 points under each 16 um pad on a 50 um pitch.

- Each partition counts with the power of its own sign-off run on the same
  GDS, 40.41 mW at the fast grade and 36.78 mW at the standard grade, from
  ``signoff run signoff/tap_group_fast.toml --only power,lvs`` and the same
  on ``signoff/tap_group.toml``. A run with ``--only power`` alone does not
  name the partition's GDS among its inputs, so the top fell back to the
  partition's Liberty power (30.3 mW for the whole top and 2.49% on VDD
  at the fast grade). The
  ``lvs`` check reads the GDS and puts it in the report. These are not
  whole runs, so the ``levels`` check was not run.
- Each queue RAM counts with 9.35 mW. The sign-off adds the 3.3 mW of
  ``power.macro_mw`` to the RAM's own Liberty power on the workload
  (6.05 mW), so each RAM draws 13.4 mA from each rail. The specification's
  budget assumes 3 mW for a RAM.
- The top draws 191.95 mW at the fast grade and 174.72 mW at the standard
  grade, of which 180.33 and 164.15 mW are the partitions and RAMs.

Where the drop was
------------------

From ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the fast-grade
run on the base layout:

- VDD is worst at the even queue RAM (18.1 mV), in the south-east corner.
  The cells beside it read up to 13.5 mV, and the odd RAM 12.8 mV.
- The drop of the cells rises steadily from the nearest VDD bumps, at
  (330, 31) and (380, 81), to the RAMs: along y = 15 to 20 um from 2.5 mV
  at x = 330 um to 12.8 mV at x = 380 um, and along x = 390 um from 1.8 mV
  at y = 80 um to 13.5 mV at the south edge.
- VSS is worst at ``u_group2`` (13.6 mV). A VSS bump stands at (380, 31),
  so the RAMs read only 10.4 mV on VSS.
- The partitions read 9.4 to 12.4 mV on VDD and 11.7 to 13.6 mV on VSS.

Cause
-----

The two RAMs draw 26.7 mA of each rail at the east edge, 14 to 23 um east
of the last bump column and 65 to 70 um from the nearest VDD bumps. That
current reaches them along M8 from the west and along M9 from the north.
M8 and M9 are already at the kit's widest (2.0 um), and a strap that wide
needs 1.0 um to its neighbour, so the densest pitch is 6.0 um against our
6.25 um, which divides the bump pitch. Each layer then carries one
direction at about 1.25 ohm a square for each net, which gives the 10 mV
from the bumps to the corner.

The sign-off draws a macro's current at the middle of each of its supply
pins, so each RAM's 13.4 mA gathers at a column 4.18 um inside its west
edge. Over the RAM it had to pass 0.12 um M5 straps and their M5 to M6
vias, two cuts at each of the seven core M6 straps (5.4 um apart) over the
RAM. With the sign-off's 11.8 ohm a cut, the current file gives a mean
drop of 1.7 mV (3.3 mV at most) in these vias alone, and the RAM stood
4.6 mV below the cells beside it.

Change
------

The bump pitch and the pad model stay as the specification gives them, and
M8 and M9 stay as they were.

- Over the queue RAMs the M5 straps widen from 0.12 to 0.312 um, which puts
  five cuts in each M4 to M5 via instead of two. The first strap moves
  0.1 um east, so its west edge stays 0.24 um inside the RAM, as before.
- The RAMs get M6 straps of their own, 0.416 um wide at the M5 pitch of
  1.08 um (``ram_strap_m6``), in place of the core's M6 at 5.4 um. On VDD
  each RAM now has about 7,100 M5 to M6 cuts in 240 arrays and 930 M6 to M7
  cuts in 93 arrays, against 112 and 126. The straps begin 0.23 um inside
  the RAM, clear of the pins on its west edge.
- In the south strip the core M6 straps widen from 0.288 to 0.544 um, the
  widest that the kit allows, and the M7 straps go from 10.8 to 5.4 um.
  This adds about 13% to the conductance of the upper grid in each
  direction (M6 beside M8, M7 beside M9) along the whole way from the
  bumps to the RAMs, and puts 16 M5 to M6 cuts at each crossing instead
  of 2.

M7 over the RAMs stays at 2.7 um, because the RAM pin nets use the tracks
between those straps, and M7 over the partitions stays at 5.4 um. The M9
straps did not move, but ``make power-sources`` gave new source points:
the die is 0.27 um taller than release 1.2's (the partition grew), so every
bump row moves up 0.135 um. The base figures used the committed points,
the final figures the new ones.

Each step was a rebuild of the top from its power grid stage and a
fast-grade run:

==================================================== ======== ========
grid                                                 VDD mV   VDD %
==================================================== ======== ========
base                                                 18.1     2.58
RAM M5 0.312 um                                      17.2     2.45
and RAM M6 0.288 um at 1.08 um                       16.4     2.34
and RAM M6 0.416 um, strip M7 at 5.4 um              15.8     2.26
and strip M6 0.544 um (final)                        15.1     2.16
==================================================== ======== ========

VSS stayed at ``u_group2`` throughout, between 13.6 and 13.4 mV.

Results
-------

============== ========== ========== ========== ========== =======================
grade          VDD before VDD after  VSS before VSS after  worst point after
============== ========== ========== ========== ========== =======================
1.1 GHz        18.1 mV    15.1 mV    13.6 mV    13.4 mV    even RAM (VDD)
               2.58%      2.16%      1.94%      1.92%
1.0 GHz        16.5 mV    13.8 mV    12.4 mV    12.2 mV    even RAM (VDD)
               2.35%      1.97%      1.76%      1.74%
============== ========== ========== ========== ========== =======================

======================= ============ ============ ============ ============
instance, 1.1 GHz       VDD before   VDD after    VSS before   VSS after
======================= ============ ============ ============ ============
queue RAM, even         18.07        15.12        10.44        8.26
queue RAM, odd          12.83        10.54        10.60        8.28
``u_group0``            11.34        11.15        11.69        11.43
``u_group1``            12.35        12.17        13.34        13.18
``u_group2``            11.62        11.35        13.57        13.41
``u_group3``            9.40         9.07         12.43        12.31
======================= ============ ============ ============ ============

Drops are in mV. The cells beside the even RAM fell from 13.5 to 11.7 mV,
and the RAM now stands 3.4 mV below them. The worst drop at the fast grade
leaves 2.4 mV of the share, enough for 15% more current than the workload
draws. The standard grade's 1.97% is below release 1.2's 2.29%.

The partitions changed little, because the grid over them did not change.
The sign-off feeds a partition at the middle of its 18 M6 supply pins too,
so most of its current comes down the M7 straps over its middle: in the
release 1.2 run, 31 of the 53 mA of ``u_group0`` passed one column of M6
to M7 vias. No signal of the top runs on M7 over the partitions, so
denser M7 there is the next step if the partitions' margin is needed.

Routing and timing
------------------

From the flow's logs of the two builds:

================================ =========== ===========
figure                           base        final
================================ =========== ===========
global route, edges over         7           35
detailed route, markers          530         523
final setup slack, slow corner   +44.3 ps    +43.5 ps
final hold slack                 +5.5 ps     +5.5 ps
cell area                        2,474.4 um2 2,475.3 um2
placed cells                     16,872      17,017
================================ =========== ===========

- The router's markers are not the grid's. Before and after, every one
  lies at x = 394.34 to 394.42 um, on the pins at the west edge of the
  queue RAMs (M4 shorts and spacing, M5 end-of-line, V5 spacing). The
  partition grew at the fast grade, so the die widened and the RAMs,
  flush with the core's east edge, moved from x = 393.454 to 394.372 um.
  Their 24 nm pins now begin 4 nm past the centre of an M5 track. A
  scratch build with the new grid and the RAMs at x = 394.366 um, a track
  centre 2 nm inside the pins as in release 1.2, routed with no marker
  (global route 26 edges). The floorplan is not part of this change.
- Global route counts the gcell edges over the adjusted capacity, all of
  them with free tracks. The extra ones lie at the odd RAM's pins (y = 42
  to 44 um) and just below the partitions' south-west corners, where the
  base already had some.
- The partition's power grid stage, run again with the changed script,
  gives the same special nets as before, because the RAMs' own M6 and M7
  are added only at the top.

Checks run
----------

``signoff run signoff/torus_nme_fast.toml --only grid,routing,drc`` on
the final layout:

- ``grid`` passed (7 of 7): both nets are in one piece and fed.
- ``routing`` failed on the RAM pins alone (``opens``, ``inside`` and the
  top layers passed). Every marker and each of its 127 shorts, such as
  ``VDD to _03281_ on M4 at 394.430 1.584 um``, lies at x = 394.36 to
  394.43 um, where signal wires meet the RAMs' own M4 supply pins and
  their neighbours. The base layout's router report has the same classes
  at the same place (147 shorts on M4).
- ``drc`` failed on one marker of a judged rule, ``V5.S.1-2-3`` at
  (394.36, 58.32), the router's via on ``net810`` at the same RAM pins. On
  the 140 sampled windows, 100,970 markers lie in rules that stock blocks
  also break, against 62,672 in the release 1.2 run. Most of the rise is
  in the rules that want a via as wide as the metal above it:
  ``V5.M6.AUX.2`` (9,252 to 29,157), ``V6.M7.AUX.2`` (3,470 to 12,277) and
  ``V7.M8.AUX.2`` (14,116 to 22,105), from the wider M6, the denser M7 and
  the RAMs' own M6. The deck took 1,141 s on 4 threads.

The power of the final layout is 191.95 mW at the fast grade and
174.72 mW at the standard grade, within the specification's 196.4 and
178.5 mW.

Not checked
-----------

- Timing was read from the flow's final report only, not from sign-off.
- The rounding revision's top (``torus_nme_eco``, ``torus_nme_eco_fast``)
  uses the same grid but was not built or measured here.
- The partitions' own drop (its 0.5% share) was not measured at the fast
  grade.
- Current density is not judged by the sign-off, and we did not check it.
