IR drop at full rate
====================

From release 1.5 the sign-off takes its power, and the static drop at that
power, from the learning scan's full-rate stretch of the bench's workload
run (``power_from_ns`` to ``power_to_ns``, 2,499 edges in which every tap
takes a pixel). The drop shares are unchanged: 0.5% of 0.7 V (3.5 mV) in
the partition and 2.5% (17.5 mV) at the top.

Release 1.4 at full rate
------------------------

We first ran the sign-off's ``power`` and ``ir`` groups on the release 1.4
layouts (the release build of 88a8304), with the 1.5 testbench and
limits, each configuration in its own folder:

============================ ============ ============ ============ ============
figure                       tap_group    tap_group    torus_nme    torus_nme
                             1.0 GHz      1.1 GHz      1.0 GHz      1.1 GHz
============================ ============ ============ ============ ============
power over the whole run     18.42 mW     20.21 mW     90.87 mW     99.71 mW
power in the window          44.90 mW     49.34 mW     194.2 mW     213.4 mW
worst drop, VDD              4.10 mV      4.51 mV                   14.8 mV
worst drop, VSS              3.92 mV      4.31 mV                   16.3 mV
worst drop against share     0.59%        0.64%                     2.33%
============================ ============ ============ ============ ============

The partition missed its share at both grades. The top's partial runs
carry no partition power, so its figures above come from the sign-off's
own IR script for the top, rerun with each partition instance at its
full-rate run's power (49.34 mW at 1.1 GHz). That is our own run, not the
sign-off's, and it read 2.12% on VDD and 2.33% on VSS, inside the top's
share.

Where the drop builds up
------------------------

The partition's worst pins on both nets are the RAM clock buffer
``clkbuf_ram_2`` and the filler and pipeline flops beside it, at x =
68.3 um, y = 55.4 um. That is the east end of the rows between the RAM
stacks, which the RAM's halo cuts back to x = 68.958 um, and the clock tree
stage places each RAM's buffer there, beside the RAM's clock pins. The
last M5 pair of the core grid stands at x = 66.12 to 66.43 um, 2.53 um
from the row end, so the M1 and M2 rails (18 nm wide) feed that end from
one side only. The pins' own voltages show it: on VSS 2.45 mV at x =
66.9, 3.06 mV at x = 67.3 and 3.92 mV at x = 68.3.

The second build-up is the RAMs. Each draws about 12 mA at full rate
(5.54 mW from its Liberty view and 3.0 mW of stated power), which enters
through its M4 pins, the RAM grid's 0.12 um M5 straps at a 2.16 um
pitch, and the V4 and V5 cuts where these cross. The RAMs' pins sat at
2.6 mV on VSS, and the largest currents of the whole grid were the V5
arrays over the RAMs (0.35 mA each).

The M6 straps are the partition's pins and the sign-off feeds them as
ideal sources along their whole length, so nothing above M5 adds drop.

Studies on the release 1.4 database
-----------------------------------

Before changing the flow we rebuilt the grid of the release 1.4 partition
database in a scratch session with each candidate setting and reran the
sign-off's own IR script on it at the 1.0 GHz full-rate power. These are
our runs, not the sign-off's, and routing was not redone, so they only
rank the ideas. The unchanged grid gave the sign-off's figures exactly.

=================================================== ============ ============
grid                                                VDD          VSS
=================================================== ============ ============
as built                                            4.10 mV      3.92 mV
RAM grid M5 at 1.08 um, 0.312 um wide               4.10 mV      3.92 mV
core M5 at 2.7 um                                   3.44 mV      2.64 mV
both of the above                                   3.44 mV      1.38 mV
core M6 (the pins) at 2.7 um                        4.15 mV      3.93 mV
RAM grid as above, and an M5 pair at the row end    1.69 mV      1.78 mV
=================================================== ============ ============

The RAM grid alone leaves the row end as it was, and a denser core M5
still leaves the east end 2.4 um from a VDD strap. A denser M6 changes
nothing, as expected from ideal pins. A fifth study put the row-end pair
on top of the 2.7 um core pitch, and its VDD stayed at 3.44 mV at the
same pin. We did not trace why, because the last study met the share with
the core pitch unchanged, which also keeps the partition's M5 tracks for
signals.

Attempt 1
---------

The flow took the last study (commit 3f6dc0b, ``flow/power_grid.tcl``
and the level settings):

- The partition's RAM grid had M5 straps of 0.312 um at a 1.08 um pitch,
  as over the top's queue RAMs.
- Every row end beside a RAM that lies more than 1.08 um past the last
  core M5 pair gets a pair of its own, 0.246 um inside the end. The stage
  logs each pair. In the partition it added one, at x = 68.400 um, for the
  east end (2.53 um from the last pair). The west ends lie 0.57 um from a
  pair and the top has no such end, so neither got one.
- The partition's input hold minima moved 5 ps lower in the same commit
  (see below), which changed its hold repair and so its layout.

The whole build (``make THREADS=8 all gds-eco-tap_group gds-eco-torus_nme``)
routed without a marker, and the rounding revision was patched again onto
the new base by the same make. Whole sign-off runs with ``--record`` gave:

=============================== ============ ============ ============ ============
figure                          tap_group    tap_group    torus_nme    torus_nme
                                1.0 GHz      1.1 GHz      1.0 GHz      1.1 GHz
=============================== ============ ============ ============ ============
power in the window             44.92 mW     49.35 mW     193.99 mW    213.16 mW
worst drop                      0.27%        0.30%        2.17%        2.38%
verdict                         PASS         PASS         FAIL (drc)   FAIL (drc)
=============================== ============ ============ ============ ============

The rounding partition passed at both grades with the same drop. The
top's DRC found 1,988 markers of M4.W.3 ("M4 vertical width may not be
an even integer multiple of its minimum width"), all over the partitions'
RAMs:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1549 s
           fail rule/M4.W.3: 1988 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (187.77, 131.08) in torus_nme, ...

For a 0.312 um M5 strap the grid generator builds the via onto a RAM's M4
pin with an M4 enclosure of 0.312 by 0.096 um, four times the minimum
width tall (``VIA45_1_5_58_58``). At 0.12 um it builds ``VIA45_1_2_58_58``
with an enclosure 0.024 um tall, as in release 1.4. The RAMs' GDS is an
empty box, so nothing else covers the enclosure. The partition's own DRC
checks 36 of its windows and missed the RAM edges. The top's queue RAMs
were not flagged either.

Attempt 2
---------

The widths that the generator accepts on M5 are 0.12, 0.216, 0.312 um
and so on, and 0.216 um gives the same tall enclosure. A study with
0.12 um straps at 1.08 um and the row-end pair, on the same release 1.4
database as above, read 1.69 mV on VDD and 1.78 mV on VSS, the same as
with 0.312 um, because the worst pins after the row-end pair are clock
buffers in the rows and no longer the RAMs. Commit 0c707ae took 0.12 um.

Its partition routed, but the rounding patch script refused the new base:

.. code-block:: text

   rounding_netlist: FAIL tap 1 mean carry _13047_ also reaches register g_tap[2].u_pipe.mean_stage[4][0] through gates that make it again outside its net, and no set of their pins can take the new carry, so this base cannot take the patch; ...

With the narrower straps the layout came out differently from attempt
1's, and on this base the nets of tap 1's mean carry logic also feed
gates that reach a register of tap 2. We did not trace which stage built
those gates. The script stops there by design, so the rounding revision
could not be taken on that base, and we did not extend the script in
this release.

Attempt 3
---------

Commit 3803959 goes back to the 0.312 um straps of attempt 1, whose base
the patch takes, and mends the enclosures after routing instead. The
final stage replaces every grid via whose M4 enclosure is an even number
of minimum widths tall with a copy whose M4 enclosure is as tall as its
cuts (0.024 um), the form that the generator itself builds for 0.12 um
straps. The enclosure only shrinks, so no wire, spacing or timing
changes, and the stage logs the count (2,640 vias of one kind in the
partition). Up to the final stage the build is attempt 1's.

The build (``make THREADS=8 all gds-eco-tap_group gds-eco-torus_nme``)
narrowed 2,640 vias in the partition and 1,320 over the top's queue RAMs,
and the rounding revision took the patch again (81 spares, 294 nets
routed again, three held nets released after the first route, no router
marker at the end). Whole sign-off runs with ``--record`` on that build
(commit 3462dda) passed at both grades on both revisions:

=============================== ============ ============ ============ ============
figure                          tap_group    tap_group    torus_nme    torus_nme
                                1.0 GHz      1.1 GHz      1.0 GHz      1.1 GHz
=============================== ============ ============ ============ ============
power in the window             44.91 mW     49.35 mW     193.99 mW    213.16 mW
worst drop                      1.91 mV      2.10 mV      15.19 mV     16.69 mV
worst drop against share        0.27%        0.30%        2.17%        2.38%
rounding revision, worst drop   0.27%        0.30%        2.17%        2.39%
setup slack                     +122.4 ps    +31.4 ps     +105.9 ps    +50.9 ps
hold slack                      +5.5 ps      +5.5 ps      +5.2 ps      +5.2 ps
DRC and router markers          0            0            0            0
verdict, all four revisions     PASS         PASS         PASS         PASS
=============================== ============ ============ ============ ============

.. code-block:: text

   tap_group:      PASS  ir           2 of 2 items passed, 1099 s
                           note: static, with ideal supplies: VDD over its 18 pin shapes on M6; VSS over its 18 pin shapes on M6
   torus_nme_fast: PASS  ir           2 of 2 items passed, 1080 s
                           note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 144 points of power.sources
   SIGNOFF PASS tap_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torus_nme_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's worst pins are now clock tree buffers in the rows
(``clkbuf_leaf_7__03956_`` at x = 58.3, y = 26.7 um on VDD and
``clkbuf_2_1__f__03957_`` at x = 20.1, y = 31.9 um on VSS), no longer the
row ends or the RAMs (``make drop-maps`` on the release build):

.. code-block:: text

   drop_map: VDD worst 2.099 mV 0.300% at (58.320, 26.730) clkbuf_leaf_7__03956_, 17 of 45310 pins (0.04%) above half the limit (1.750 mV)
   drop_map: VSS worst 1.923 mV 0.275% at (20.088, 31.860) clkbuf_2_1__f__03957_, 13 of 45310 pins (0.03%) above half the limit (1.750 mV)
   drop_map: VSS worst 16.694 mV 2.385% at (247.212, 113.103) u_group2, 4 of 118094 pins (0.00%) above half the limit (8.750 mV)

The partition keeps 1.4 mV of its 3.5 mV share at 1.1 GHz and the top
0.8 mV of its 17.5 mV. The top's drop is in the partitions' pins and the
upper grid, which this release did not change, and it grew with the
partitions' current from 0.96% over the whole run. Its margin is thin:
about 5% more current at the top would use it. Both shares are met, so
the split of the 3% stays as the specification gives it. The drop maps of
the release build are ``runs/drop_map_*.png`` (``make drop-maps``).

Hold minima room
----------------

The same build's flat timing check (``make checks``) reports each input
class's earliest arrival with the 5 ps lower minima:

.. code-block:: text

   flat_timing: minima cfg      earliest  +57.5 ps (shift fast, u_group1/cfg_thr_sq[87] from u_axil.thr_sq_q[87]$_SDFFE_PP0P_/QN)  minimum 20 ps  margin 22 ps  room +15.5 ps
   flat_timing: minima map_req  earliest  +53.3 ps (func fast, u_group3/map_req_valid from u_map_bridge.map_req_valid[3]$_SDFF_PP0_/QN)  minimum 15 ps  margin 22 ps  room +16.3 ps
   flat_timing: minima rst_n    earliest  +97.1 ps (func fast, u_group2/rst_n from u_rst_sync.core_stage2_n$_DFF_P_/QN)  minimum 25 ps  margin 22 ps  room +50.1 ps
   flat_timing: minima tap      earliest  +23.7 ps (func fast, u_group0/tap_diff[30] from u_binkey0.tap_diff[30]$_DFF_P_/QN)  minimum -4 ps  margin 22 ps  room +5.7 ps

The pixel inputs arrived 4.1 ps earlier than on the release 1.4 build, so
under the old minimum of 1 ps they would have kept only 0.7 ps of room.

Not checked
-----------

- Dynamic drop and current steps, such as the start of a scan, are not
  checked. ASAP7 states no current-density limits, so electromigration
  was not judged either.
- Every RAM figure rests on the RAMs' stated power and typical-only
  view, so the drop at the RAMs is an estimate.
