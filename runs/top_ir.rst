Static IR drop at the top
=========================

The first whole sign-off of ``torus_nme`` read 58.9 mV (8.4%) of drop on
VDD and 52.8 mV (7.5%) on VSS, against the top's share of 2.5% (17.5 mV at
0.7 V). The bump model stayed as it was: a chessboard of VDD and VSS bumps
on a 50 um pitch, each a 16 um pad with four points along every M9 strap
of its net under it. The grid above M6 was redesigned.

Where the drop was
------------------

From the sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``:

- the four partitions at 41 to 49 mV on VDD and 46 to 53 mV on VSS,
- the south-east queue RAM at 58.9 mV on VDD, 13 um east of the last bump
  column,
- the cells in the middle of the south strip at 6 to 18 mV.

The cells near a bump were already 4 to 8 mV down, so the drop was spread
over the whole path from the bumps to the partitions' M6 pins, not in one
via stack.

Resistance budget
-----------------

Each net carries about 251 mA (175.5 mW at 0.7 V), which the 12 bumps of
that net share at about 21 mA each. Each partition draws 52.6 mA through
its 18 M6 pins of each net.

M9 reads about 0.4 ohm a square at sign-off, and M5 to M8 are close to
that. With one
1.6 um strap of each net every 25 um on M8 and on M9, each layer gave a
net 0.4 x 25 / 1.6 = 6.25 ohm a square. A point source of 21 mA spreading
into such a sheet, from the 3 um radius of its four points out to the
40 um that each bump serves, loses about I x Rs / 2 pi x ln(40 / 3), or
54 mV, which matches the partitions.
The drop scales with the sheet resistance, so the upper grid had to be
about five times denser to fit 17.5 mV with room for the M7 and M6 steps
below it.

- M8 and M9 get straps of 2.0 um (the kit's widest) at a pitch of 6.25 um
  for each pair, which gives 0.4 x 6.25 / 2.0 = 1.25 ohm a square. The pitch
  divides the bump pitch, so every pad covers three M9 straps of its net
  (12 source points instead of 4), at the same place in every column.
- M7 over the partitions has its 0.544 um straps at 5.4 um instead of
  10.8 um, which doubles the M6 to M7 via arrays to 270 for each
  partition and net. The first strap stands 2.0 um inside the partition,
  past the ends of its pins at 1.08 um. At 1.0 um it overlapped them and
  gave a via array 0.192 um wide.
- Over the queue RAMs, M5 runs at 1.08 um instead of 2.16 um across the
  RAM's M4 pins, and M7 straps of their own at 2.7 um join the M6 straps
  to M8. The old M8 and M9 straps stopped short of the RAM column at the east
  edge, so the RAMs were fed through M6 and M7 from the west.
- M7 in the south strip stays at 10.8 um, which keeps its tracks for the
  top's own signals.

Results
-------

The steps were judged with ``--only power,ir`` on the last routed layout
with the grid's special nets replaced by those of the new power grid
stage, and the final grid again on the rebuilt layout.

========================= =========== =========== =========== ===========
grid                      VDD mV      VDD %       VSS mV      VSS %
========================= =========== =========== =========== ===========
before                    58.9        8.42        52.8        7.54
M8 and M9 1.8 um at 6.25  18.7        2.67        14.3        2.04
M8 and M9 2.0 um, RAM M5  15.6        2.23        11.7        1.67
rebuilt, top's own power  15.0        2.15        8.6         1.22
========================= =========== =========== =========== ===========

The second row also has the denser M7 over the partitions and the RAMs'
own M7. The last row is the rebuilt layout, but with the partitions counted at
their Liberty power only (28.2 mW in all). A partition counts with the
power of its own sign-off run only while that run is on the same GDS, and
the rebuild merged the partition's GDS again, so its last run no longer
applies. The figures with all 175.5 mW are therefore those of the third
row, on the previous placement and routing with the new grid. The drop at
the even queue RAM is mostly local and changed little (15.6 and 15.0 mV).

The worst point is still the even queue RAM on VDD, and ``u_group1`` on
VSS:

========================= =========== =========== =========== ===========
instance                  before VDD  after VDD   before VSS  after VSS
========================= =========== =========== =========== ===========
u_group0                  47.9        10.7        50.6        10.3
u_group1                  49.4        11.5        52.8        11.7
u_group2                  46.2        10.6        50.9        11.6
u_group3                  41.1        8.4         45.9        10.3
queue RAM, even           58.9        15.6        37.5        8.8
queue RAM, odd            48.3        11.1        41.4        9.3
========================= =========== =========== =========== ===========

Drops are in mV, from the third row's run.

Layout after the change
-----------------------

The top was rebuilt from synthesis to GDS with ``make gds-torus_nme`` on
the new grid (the top's RTL had also changed, so synthesis ran again). The
partition was not rebuilt, only its GDS merged again.

- Detailed routing ended with ``Number of violations = 0``. Global routing
  reported 111 gcell edges over the adjusted capacity, all with free
  tracks and all just below the partitions' south edges (18 in the run of
  "Top from placement to GDS"). The grid below M8 in the south strip is
  unchanged, so this is more likely the new netlist than the grid.
- ``signoff run signoff/torus_nme.toml -j 8 --only routing,drc,lvs,grid,ir``
  passed grid (7 of 7), LVS (7 of 7) and routing (6 of 6). Its ir items
  passed, and failed only on the two pending rows, under which nothing fails
  any more. Like ``--only power,ir`` on the same layout, it counted the
  partitions at their Liberty power only (see the table above).
- The final report of the flow reads a setup slack of -8.3 ps at the slow
  corner, from ``cand_ready`` through the adder of ``u_cand_queue`` into
  ``held_q[8]`` near the RAMs, with two hold buffers (61 ps) on the path and
  a capture clock 51 ps earlier than the port's. Hold is +16.4 ps. The cells
  of that path and their wires are not under the new straps, and the same
  run also had new RTL, so the cause is not settled.

Not checked
-----------

- DRC was stopped after 36 of its 140 windows (about 25 minutes), to leave
  time for the drop run. The finished windows show only rule classes that
  the last passing run also had (``V7.M8.AUX.2`` is the largest, from the
  M7 to M8 via arrays). No M8, M9 or V8 rule fired there, but the other 104
  windows were not read, so DRC at the top is not checked for this grid.
- The denser grid has about 500,000 V8 cuts on each net instead of 22,000,
  and DRC runs several times longer. Fewer rows and columns in the M8 to M9
  arrays would shorten it, at a small cost in drop, and were not tried.
- The drop with the partitions' full power was not measured on the rebuilt
  layout. That needs the partition's sign-off run again on its newly merged
  GDS, and then ``--only power,ir`` at the top.
- Timing was not run through sign-off, only read from the flow's report.
