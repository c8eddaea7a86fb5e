Partition from placement to GDS
===============================

``tap_group`` was taken from its placed layout (``6_place``, +59.3 ps at
the slow corner on ideal clocks) through the clock tree, global and
detailed routing, fill and the GDS merge, and then through a whole
sign-off run. Each stage of the partition takes seconds on 8 threads.
Detailed routing took 4 to 5 s, and the whole flow from synthesis to GDS
about 25 s. The sign-off run took 9 minutes and 4 GB.

RAM clock pins on a leaf
------------------------

The RAMs' clock pins were taken off the clock net before the tree and hung
on the nearest leaf of the register tree afterwards. The first tree
clocked the east RAMs 150 ps after the flops around them, because one
leaf then drove four RAM clock pins (25 fF each) over 53 um of wire::

    Clock clk
     325.80 source latency g_tap[3].u_map.u_macro/rclk ^
    -150.22 target latency g_tap[3].u_pipe.map_word_p2[1]$_DFF_P_/CLK ^

The RAM inputs then missed hold by up to 135 ps at the fast corner, and
hold repair stopped at its limit of 4,167 buffers. We now give each RAM a
buffer of its own beside its clock pins, fed from the net that feeds the
nearest register leaf, so the RAM is clocked with the flops around it.
The same repair then needed 2,433 buffers, most of them for the 50 ps of
hold that the RAM's view asks at its data pins.

Clock pin and port buffers
--------------------------

Detailed routing left two markers, both on the clock net at the clock
pin (``Outside Die`` on M3 and ``RightWayOnGridOnly`` on M5). The
floorplan places that pin at a point, off the M5 tracks and half below
the die. The clock tree stage now places it again at the same point with
``-force_to_die_boundary``, which puts it on a track inside the die. The
half of the pin below the die had also reached the abstract's
obstructions, which hurt the top (see "Top from placement to GDS").

The first sign-off run failed ``electrical``::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: cfg_load,
    map_req_clear, map_req_valid, scan_out[0], scan_out[1] and 2 more

The clock tree stage now buffers every port before the tree is built.

Figures
-------

Setup at the slow corner and hold at the fast corner, from one session
with both corners loaded. The final stage is on extracted parasitics. The
first route had the RAMs on a shared leaf and the clock pin off its track.

================ ========== =========== ========== ========== =========== ========== ============
stage            first WNS  first hold  first      final WNS  final hold  final      final
                 ps         ps          markers    ps         ps          markers    utilization
================ ========== =========== ========== ========== =========== ========== ============
clock tree       +3.6       +0.7        .          +18.6      +6.2        .          62.1%
global route     +12.2      +9.3        .          +24.1      +8.7        .          62.4%
detailed route   .          .           2          .          .           0          .
final            .          .           .          +34.6      +8.5        0          62.3%
================ ========== =========== ========== ========== =========== ========== ============

The final tree has 208 buffers and 4 RAM buffers, an insertion of 163 to
182 ps at the slow corner (the budget inside the partition is 250 ps) and
18 ps of skew. Port buffering added 326 buffers, and hold repair 2,359
after the tree and 321 after global routing. Global routing had no
overflow.

Sign-off
--------

The whole run on the final layout (9 minutes, 4 GB, ``--record``) gave::

    OPEN  mutants      1 of 2 items passed, 511 s
    SIGNOFF OPEN tap_group (not signed off): 26 passed; open: mutants; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults, record

================================ ============
figure                           sign-off
================================ ============
setup slack                      +45.8 ps
hold slack                       +8.3 ps
clock latency (mean)             154 ps
clock skew                       18.0 ps
port register skew               11.2 ps
clock slew at registers          20.6 ps
static IR drop                   0.44%
power                            36.8 mW
utilization                      62.3%
placed cells                     22,756
router markers                   0
================================ ============

The IR drop is within the partition's share of 0.5%, and DRC and LVS
passed. The first whole run, before the port buffers, failed
``electrical`` as above. It was stopped before its end, because the
layout under it had been rebuilt, so its later checks count for nothing.
The second run failed only ``mutants`` and ``record`` (no row in
``runs/signoff.csv`` yet).

The one miss is ``mutants``: the testbench caught 25 of 30 drawn
mutants, where 26 are needed. It stands in ``signoff/pending`` until the
testbench covers the survivors.

.. image:: final_tap_group.png
