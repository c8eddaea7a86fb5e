Torus-NME specification
=======================

Torus-NME is the noise-map sensitivity engine of the wafer-inspection image
processor. Every cycle each of its sensor taps delivers an aligned test
pixel, a reference pixel and a care-area class. For every bin of every tap
the engine keeps an exponentially weighted mean and variance of the
test-minus-reference difference, and it flags a pixel whose squared
deviation from the bin mean exceeds the class threshold squared times the
bin variance. Flags become 64-bit candidate records in a 256-record queue
that the defect-merge block drains. The host reads and writes the maps
over AXI4-Lite. The chip carries two engines, one per optical channel.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It has two
levels: the top ``torus_nme`` and one hardened partition ``tap_group``,
placed four times (``u_group0`` to ``u_group3``).

Ports, registers and everything else seen from outside are given in the
Torus-NME interface note. This document gives the arithmetic, the
pipelines and the physical plan.

Sizing
------

``TAPS_PER_GROUP`` is the number of tap pipelines in one ``tap_group``. It
is 4 (16 taps, 16 Gpixel/s) unless the first synthesis shows that 3
brings the design nearer 106,000 cells. ``TAPS`` = 4 * ``TAPS_PER_GROUP``.
Nothing else is scaled to reach a size.

.. list-table::
   :header-rows: 1

   * - level
     - units
     - cells
     - macros
   * - ``tap_group``
     - ``tap_pipe`` per tap, ``group_map_port``, ``group_cfg``
     - 24,000
     - 4 maps
   * - ``torus_nme``
     - ``nme_ingress``, ``nme_spine``, ``nme_binkey`` per group,
       ``nme_collect``, ``nme_cand_queue``, ``nme_axil``,
       ``nme_map_bridge``, ``nme_clkgen``, ``nme_rst_sync``
     - 10,000
     - 2 queue

Cell counts are the plan's estimates. At the first synthesis the
partition had 19,029 cells and the top 10,351 of its own, 86,467 in all
with four taps a group, against 66,463 with three. Four is nearer 106,000,
so ``TAPS_PER_GROUP`` is 4. The run records give the counts at each
stage.

Every RAM is a ``fakeregfile_128x64`` (128 words of 64 bits, one read and
one write port, 8.36 x 33.6 um, pins on its west edge on M4) behind the
wrapper ``nme_ram_128x64``. Clock gates (``nme_icg``), synchronizers
(``nme_sync2``) and the test clock mux (``nme_clkmux``) have wrappers too.
The RAM's Liberty view is typical only, so its timing carries a 10% derate
and every figure that rests on it is an estimate.

Number formats
--------------

============ ======== ========= ============================================
quantity     bits     format    note
============ ======== ========= ============================================
s            11       s11.0     test - ref, -1023 to 1023
mean M       19       s11.8     value M / 256
variance V   33       u22.11    value V / 2048
count C      12       u12       saturates at 4095
d            20       s12.8     s * 256 - M
q            38       u22.16    d * d
dd           33       u22.11    q >> 5, q in variance units
T            8        u4.4      class threshold
T2           16       u8.8      T * T, computed when the register is written
============ ======== ========= ============================================

A map word holds one bin:

======== =============
bits     field
======== =============
[18:0]   mean M
[51:19]  variance V
[63:52]  count C
======== =============

The plan's formats were a mean of s11.5 and a variance of u22.6 with 8
unused bits. At k = 8 these could not learn a quiet bin: an alternating
s = +1, -1 moved the mean by one LSB down and never up, and (d*d - V) >>> 8
stayed below one variance LSB, so every pixel was flagged. The unused bits
now extend the fractions, three for the mean and five for the variance.
With them, the same input gives a mean that alternates between 0 and
-1/256 (between 0 and +1/256 in the rounding revision, for one starting
sign) and a variance that settles at 1809/2048 (0.883) in the base revision
and 1937/2048 (0.946) in the rounding revision. Nothing is flagged with
T = 4 once the variance has built up. A fresh bin with zero variance flags
its first 19 pixels (16 in the rounding revision), so a minimum count of at
least 19 suppresses those too.

Bin key
-------

The bin key is ``{class[2:0], level[3:0]}``, so each tap has 128 bins. The
level is the number of the 15 gray thresholds ``GRAY_THR0`` to
``GRAY_THR14`` that the reference pixel reaches (ref >= threshold). The
thresholds need not be ordered.

Update and detection
--------------------

For a pixel of tap t with key b, let (M, V, C) be the bin's state left by
the previous update of bin b of tap t (see "Forwarding"). Then, in the base
revision (truncation):

- d = s * 256 - M
- M' = M + (d >>> k)
- q = d * d, dd = q >> 5
- V' = V + ((dd - V) >>> k), computed at 34 bits signed
- C' = min(C + 1, 4095)

``>>>`` is an arithmetic shift, which rounds toward minus infinity. M' lies
between M and s * 256, and V' between V and dd, so neither overflows.

The rounding revision replaces the two shifts by rounding to nearest,
with halves rounded up, and changes nothing else:

- M' = M + ((d + 2^(k-1)) >>> k)
- V' = V + ((dd - V + 2^(k-1)) >>> k)

The pixel is flagged when all of these hold:

- detection is enabled for its class (``CLASS_EN[8 + class]``),
- C >= ``MIN_COUNT``,
- q * 8 > T2 * V, compared exactly at 49 bits (both sides in units of
  2^-19).

The update is written back, and only then, when learning is enabled for
the class (``CLASS_EN[class]``). Detection uses the old state (M, V, C) of
the bin, the same state that the update starts from. A detect-only pixel
leaves its bin as it was for the next pixel.

Because the key contains the class, two pixels of one bin always have the
same learn and detect enables.

Tap pipeline
------------

Each ``tap_pipe`` takes one pixel per cycle and never stalls. Stages count
from the partition's input register:

====== =========================================================================
stage  work
====== =========================================================================
P0     input register; the bin key is the map read address
P1     map read at the P0/P1 edge; read data registered at the end of P1
P2     key compares against every update in the forwarding window, registered
       as forward selects; premux of the older forward sources
P3     mean forward mux, d, mean loop (M' back to P3 in one cycle), count
P4     q = d * d
P5     variance forward mux and loop (V' back to P5 in one cycle); T2 * V
       partial products from the forward-mux output, in carry-save form
P6     write-back of M', V', C' at the P6/P7 edge; product summed into the
       detect compare
P7     flag register at the partition's outputs
====== =========================================================================

Read to write-back is P1 to P6, five cycles, within the limit of eight.
Detection uses V exactly as the variance loop sees it, so a pixel that
follows an update of its bin by one cycle is judged against that update's
variance.

Forwarding
~~~~~~~~~~

Let pixel A of a tap enter P0 in cycle a and pixel B of the same tap and
bin enter P0 in cycle b = a + g. A's write-back is committed on the edge
at the end of cycle a + 6. B's read is on the edge at the end of cycle b.
The RAM's result for a read and a write of one address on one edge is
never used. So B must take A's state from the pipeline whenever
a + 6 >= b, that is for every gap g from 1 to 6. From g = 7 on the map
holds A's update when B reads it.

When several updates of the bin lie in the window, the one with the
smallest gap is used, since it already contains the others. Only updates
that are written back are forward sources.

The mean and count are needed at B's P3 (cycle b + 3), where A's M' and C'
have been registered since cycle a + 4. The variance is needed at B's P5
(cycle b + 5), where A's V' has been registered since cycle a + 6. So the
sources are:

===== ========================== ==============================
gap   mean and count at B's P3   variance at B's P5
===== ========================== ==============================
1     A in P4 (the mean loop)    A in P6 (the variance loop)
2     A in P5                    A in P7
3     A in P6                    A in P8
4     A in P7                    A in P9
5     A in P8                    A in P10
6     A in P9                    A in P11
none  map read data              map read data
===== ========================== ==============================

Each pipe therefore keeps its key, write-back flag and state for five
cycles after P6 (P7 to P11). Only the gap-1 source is inside a one-cycle
loop. The older sources are selected one cycle earlier, at P2 for the
mean and at P4 for the variance, and registered.

Pipeline bubbles (``tap_valid`` = 0) move through the stages like pixels,
so gaps are counted in cycles, not in pixels.

Rounding revision
-----------------

The rounding revision changes the two update steps of ``tap_pipe`` and
nothing else: no register, port, stage, forward source or latency. It is
taken as a metal-only ECO on the routed partition, so it must fit in the
base revision's spare cells. The budget is 250 spares per partition, over
its four pipelines, with no cell added or moved.

How the base sums are built
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each loop computes its step as one multi-operand sum, with the shift
moved onto the operands:

- M' = M + (x >>> k) + ~(M >>> k) + c_M, with x = s * 256.
- V' = V + (dd >> k) + ~(V >>> k) + c_V.

The carries make up for the k bits that the shifts drop. ``select`` is the
one-hot k (select[i] = 1 exactly when i = k - 1) and ``mask`` holds the low
k bits, both held in ``group_cfg``. Let r be the low k bits of M, and
L = (dd mod 2^k) + (~V mod 2^k) + 1, at most 2^(k+1) - 1, so k + 1 bits.
In the base revision c_M = 1 when r = 0, and c_V is bits k and k + 1 of L,
chosen by ``select``. Bit k + 1 is never set while the mask matches k, but
the gates compute it for any register value. The low bits of x are zero,
since k is at most 8.

Synthesis shares one adder between the two forward candidates of each
loop. The gap-1 select (``gap1_stage[3]`` for the mean, ``gap1_stage[5]``
for the variance) chooses the operand bits M[7:0] and V[7:0] ahead of the
adder, so each pipeline has one mean carry net and two variance carry nets
(c_V bit 0 and bit 1), and the selected operand bits and the bits L[7:1]
are nets of the base netlist.

The rounding terms
~~~~~~~~~~~~~~~~~~

Rounding adds h = 2^(k-1) before the shift. Both changes stay inside the
carry terms:

- Mean. M' = M + floor((x - M + h) / 2^k) gives c_M = 1 exactly when
  r <= h, that is when bit k-1 of M is clear or every bit below it is
  clear. So half = \|(M[7:0] & select), below = \|(M[6:0] & mask[7:1])
  and c_M = ~(half & below).
- Variance. L + h carries into bit k once more exactly when bit k-1 of L
  is set, so c_V grows by half_V = \|(L[7:0] & select), with
  L[0] = dd[0] ^ V[0]. It is built as {c_V[1] | (c_V[0] & half_V),
  c_V[0] ^ half_V}, which equals c_V + half_V whenever c_V[1] is clear,
  so for every configuration that ``group_cfg`` can hold. The patched RTL
  writes the carry in this same form, so the gates equal it for any
  register value, not only for legal configurations.

The other operands and the adders stay as they are. The results keep
within their formats for the reason given in "Update and detection": a
rounded step of d or dd - V lies between 0 and that difference.

Gate-level patch
~~~~~~~~~~~~~~~~

Per pipeline, against the base routed netlist:

========== ====================================================== =======
term       cells                                                  count
========== ====================================================== =======
half       AO222 x 2, AO22, OR3 over the selected M[7:0]           4
below      AO222 x 2, AO211 over the selected M[6:0]               3
c_M        NAND2, replacing the base carry at the bit-0 adder     1
L[0]       XOR2 of dd[0] and the selected V[0]                    1
half_V     AOI22 x 4 and AND4 over L[7:0] (its complement), INV   6
c_V        XNOR2 for bit 0, AO21 for bit 1, replacing both nets   2
========== ====================================================== =======

That is 17 cells a pipeline and 68 a partition, plus an inverter for each
operand that the base netlist holds only inverted near a pipeline, given
to that pipeline alone (four on the 1.2 base: a mask bit for every
pipeline), so 72 cells. Each
operand is taken from the copy of its net whose nearest cell is closest to
the loop, so a new branch of its wire stays short. Where the base holds a
carry inverted, the carry cell takes the other polarity (AND2 for NAND2,
XOR2 for XNOR2, AOI21 for AO21).

From release 1.2 the patch is a metal-only change on the spare cells of
the base ("Spare cells"). Each cell of the patch takes a spare of its
function, no cell is added, removed, moved or resized, and no threshold
voltage is swapped, since a swap changes the implant layers. The base
carry logic that the patch replaces (36 cells on the 1.2 base) stays
placed, its inputs on their nets and its outputs read by nothing outside
it, so its wires need not change.

The mean's carry path becomes AO222, OR3 and NAND2 from the selected
operand bits, one gate deeper than the base's carry. It enters the bit-0
full adder's carry input. From the slow-corner tables in SLVT the new
carry takes about 86 ps to the adder's carry input, against about 40 to
70 ps for the base's two-level carry, so the mean loop may grow by 15 to
45 ps. The variance carries come later, behind the low sum L, and feed
the variance adder's bit 0 and bit 1 in the same cycle. half_V is a flat
AND-OR in SLVT (AOI22 and AND4), and bit 0 takes the complement directly
through an XNOR2, because a first build of half_V as AO222, OR3 and XOR2
in LVT added about 80 ps to the variance loop in release 1.1. The path
from the low-sum bits to carry bit 1 is about 92 ps in the tables. The
spares of both loops are SLVT for this reason. Both loops must close in
one cycle with the spares alone, at the sign-off's bars: setup and hold
slack of at least 0 in both modes at every corner, and flat hold of at
least 0 across the levels. The run record of the metal-only change gives
the slack of both loops.

The patch is found in the base netlist by function, not by name: the
patch script simulates the netlist from random register values and finds
the nets whose values match the carry, operand and L bits of each
pipeline, so it follows any later change of the base layout. It stops if
a term matches no net, or several nets that are not copies of one
another.

Top pipeline and latency
------------------------

Data flows west to east. Edge 0 is the edge that accepts a pixel cycle.

================================================== ============ ==========
segment                                            edges        registers
================================================== ============ ==========
port register (``nme_ingress``)                    0            1
spine to the group's tap-off (``nme_spine``)       1, 2         2
bin key and difference (``nme_binkey``)            3            1
partition P0 to P7                                 4 to 11      8
flag return to the collector                       12, 13       2
collector register and queue write                 14, 15       2
total, west port to queue                                       16
================================================== ============ ==========

All groups see the same latency, so one pixel index stamps every record.
Rather than delay 48 index bits through 14 registers, the collector keeps
the index counter itself. It is advanced by the pixel valid bit and
cleared by a restart bit (``RUN`` rising, or the end of a ``clk`` reset),
and both bits travel with the pixels from the port register, so the
collector's count equals the one the ingress would have stamped. The spine carries the
registered raw pixels (16 taps of 10 + 10 + 3 bits, plus valid: 369 wires)
along the south strip. Under each group an ``nme_binkey`` forms the keys
and differences of that group's taps and drives its ``tap_`` inputs.

Candidate queue
~~~~~~~~~~~~~~~

The collector forms at most one record per cycle, at a fixed latency. The
records go alternately into the two queue RAMs, so record n is word
(n / 2) mod 128 of RAM n mod 2. The queue head is read ahead into a small
output stage whose first register drives ``cand_valid`` and ``cand_data``.
The occupancy counts every record held, in the RAMs and in the output
stage, and a record is dropped only at an occupancy of 256 with no record
leaving on the same edge. With ``cand_ready`` held high the output stage
delivers one record per cycle.

Map access
----------

Host map accesses pass from ``nme_axil`` (``cfg_clk``) to ``nme_map_bridge``
(``clk``) to the group's ``map_`` port. ``cfg_clk`` is synchronous to ``clk``,
so these are single-cycle paths. The bridge checks, in the ``clk`` domain,
that the engine is stopped and drained and no map clear is under way, and
otherwise answers SLVERR at once. ``nme_axil`` refuses a write that sets
``RUN`` while ``CLEARING`` is 1, because ``group_map_port`` gives a pixel's
write-back the RAM's write port ahead of the clear, which would then pass
that bin without zeroing it. ``group_map_port`` gives the pipelines
both RAM ports whenever a valid pixel is in a stage that uses them, and
answers a request that meets one with an error. The bridge's checks make
that case unreachable in normal use.

Configuration hold
------------------

The configuration registers live in the ``cfg_clk`` domain. The datapath
uses copies held in the ``clk`` domain (the gray thresholds in each
``nme_binkey``, the rest in each ``group_cfg``), loaded on every cycle in
which the engine is not running, no pixel is in flight and no clear is
under way. The load enable is a register in ``nme_map_bridge``, so the load
on an edge is decided on the edge before. It therefore also looks at
``CTRL.RUN``, which the ``clk``-domain copy of ``RUN`` takes on that edge,
so that no load meets the first pixel of a scan. It is 1 while the ``clk``
domain is in reset, so a configuration written then, or the registers
before a ``cfg_rst_n`` reset that acts as the ``clk`` domain leaves its
own, is held before the first pixel after the release. While a scan runs or drains, the copies hold, even through a
``cfg_rst_n`` reset. Configuration writes are also refused with SLVERR
while the engine runs or is busy, so software sees the rule.

Clocks, resets and modes
------------------------

===================== =============================== ======= ==========
clock                 source                          func    shift
===================== =============================== ======= ==========
``clk``               port, southwest corner          1.0 ns  10.0 ns
``cfg_clk``           phase register and clock gate   2.0 ns  ``clk``
                      in ``nme_clkgen``
===================== =============================== ======= ==========

``cfg_clk`` is the output of a clock gate on ``clk`` whose enable is the
phase register, so its rising edges are rising edges of ``clk``, and paths
between the two clocks are ordinary single-cycle paths with no exception.
The phase register toggles every cycle. During a chip reset it loads the
registered ``cfg_phase`` input instead. Because ``cfg_phase`` alternates,
its registered copy equals the port's value one cycle later, so the phase
register then matches ``cfg_phase`` cycle for cycle and the block's
``cfg_clk`` rises with the AXI master's clock. Outside a chip reset
it ignores ``cfg_phase``, and a reset of one domain alone never stops or
moves the other domain's clock.

The plan cleared the divider asynchronously while both resets were low.
Two engines released by one chip reset could then start their dividers one
``clk`` cycle apart, because the release is asynchronous to ``clk``, and the
host's clock cannot rise with both. Taking the phase from the host's own
divider gives every engine the same phase.

Each reset port has its own synchronizer in ``nme_rst_sync``:

1. Two flops with an asynchronous clear from the port and D tied high. Their
   output is asserted at once and released synchronously. It drives only
   the two flops of the next step, and is never used as a reset itself.
2. Two plain flops on ``clk`` after them. Their output is the domain's
   synchronous reset, asserted and released on ``clk`` edges. It drives
   every synchronous reset and every handshake gate.
3. In the ``clk`` domain, the first plain flop's output (``core_early_n``)
   also empties the queue's output stage, one edge ahead of the rest, so
   that ``cand_valid`` is 0 from the second edge after ``rst_n`` falls and
   no record leaves on the edge that clears the queue. It reaches only the
   output stage's three valid bits, which sample it as the second plain
   flop does.

The second step keeps an asynchronous assertion away from the D inputs of
running logic. Without it a ``cfg_rst_n`` edge just before a ``cfg_clk`` edge
could reach ``CTRL.RUN`` inside its setup window, and ``cand_valid`` could
fall inside the defect-merge block's setup window.

The synchronous reset is asserted on the second ``clk`` edge after the
port falls and released on the fourth after it rises. With the minimum
assertion of 8 ``clk`` cycles it lasts at least 8 cycles, which covers
four ``cfg_clk`` edges, so every synchronous reset of the configuration
domain takes effect, and it clears the longest pipeline state that needs a
reset (the valid bits) in one cycle. ``clk`` runs through every reset.

The partition receives the core reset already synchronized, on its
``rst_n`` port, and registers it at its boundary.

The flops with an asynchronous clear are the first two stages of each
reset synchronizer. No ASAP7 scan flop has an asynchronous reset, so they
stay out of the scan chains, and in test mode the synchronizer outputs are
bypassed to the reset ports.

Modes:

============ =========== ========= =======================================
mode         test_mode   scan_en   clocks
============ =========== ========= =======================================
``func``     0           0         ``clk`` 1.0 ns, ``cfg_clk`` 2.0 ns
``shift``    1           1         ``clk`` 10 ns; the test mux clocks the
                                   configuration domain from ``clk``, and
                                   every clock gate is forced on
============ =========== ========= =======================================

Full scan. The partition has 4 chains (``scan_in[3:0]``,
``scan_out[3:0]``). The top has 4 chains of its own and passes the 16
partition chains to its ports (``scan_in[19:0]``, ``scan_out[19:0]``).
Chains are stitched by location after the first global placement, and no
chain ends on a synchronizer's first stage.

Physical plan
-------------

Utilization is one figure at both levels: standard cells, taps and macros
over the core area, with each partition counted as a macro at the top.
Each level's core is sized so that its synthesized netlist starts at its
target, 54% for the partition and 52% for the top. Once a top has been
handed off, its core and pins stay as released when its netlist changes:
both tops keep release 1.7's core (401.652 x 160.920 um and 254.124 x
254.340 um) and every pin of release 1.7, so that a change of the RTL moves
no edge or pin under the chip's floorplan. The top then starts a little
under 52%.

The plan's first estimate, to be replaced by the first synthesis:

- Partition: about 2,700 um2 of cells (3,100 scan flops, 21,000 gates)
  plus 1,124 um2 of RAM, so about 7,100 um2 of core at 54%, about
  76 x 94 um.
- Top: four partitions (28,600 um2), about 1,900 um2 of its own cells and
  560 um2 of queue RAM, so about 59,000 um2 at 52%. The die is about
  384 x 154 um (2.5:1).

Floorplan:

- The four partitions sit in one row along the north side, with channels
  of 10 um between them (at most 12). The top's logic and queue take the
  strip along the south, about 60 um high, which also carries the spine
  and the clock trunk.
- Pixel ingress is on the west edge and candidates leave on the east
  edge. AXI4-Lite is on the south edge near the middle. The clock enters at
  the southwest corner.
- Inside a partition the ports sit on the south edge, facing the spine.
  The four RAMs stand in two stacks flush with the west and east edges,
  the west stack mirrored (MY), so every RAM's pins face the logic between
  them. Each tap pipeline is placed beside its RAM.
- In the top strip: ingress registers at the west, a spine repeater stage
  and an ``nme_binkey`` under each group's pins, the collector and the two
  queue RAMs at the east with pins facing the logic, and ``nme_axil``,
  ``nme_clkgen`` and ``nme_map_bridge`` on the south edge near the middle.

Layers and power:

- Partition signals on M1 to M6, its grid up to M6 with supply pins there.
  Top signals on M1 to M7. M8 and M9 carry only power and reach the
  partitions' M6 straps through M7.
- Static IR drop is shared as 0.5% in the partition and 2.5% at the top,
  with each RAM at 3 mW. The top is fed at modelled bumps on a 50 um
  pitch, each bump as several source points on the M9 straps under its
  pad.

Clock tree:

- From the southwest pin along the strip to its centre, then a balanced
  two-level tree to the four partition clock pins at the middle of each
  south edge. The budgets are 350 ps to a partition pin and 250 ps inside
  the partition. The top's own registers and RAMs are balanced to the same
  total.
- Each partition clock pin is delayed until the partition's registers,
  at their mean latency behind the pin, arrive with the top's own. Flat
  timing then counts the port budgets from the same mean clock arrival as
  the top's constraints.
- A RAM's inputs need 50 ps of hold, so each partition RAM's clock pins
  are aimed 50 ps before the mean arrival of the partition's registers.
  Each RAM has its own clock gate and two buffers, one beside the driver
  of a net of the free-running tree and one beside the RAM after the gate,
  and the net is the one that lands the RAM's pins within 10 ps of that
  aim with at most 60 ps of slew at either buffer, the gate or the RAM, or
  else the one that misses the aim least. Since release 1.4 the gate adds
  about 20 ps to the branch, so even the tree's root lands the map RAMs
  16 to 31 ps after the aim, a lead of 19 to 34 ps, and hold repair covers
  the rest at the RAM inputs. The queue RAMs at the top are aimed at the
  registers' mean, because an earlier queue RAM broke the flat skew
  budget. The aim stays within that budget. With the partition's
  registers about 200 ps behind its pin at the slow corner, the RAM's
  50 ps sit well inside the 100 ps of skew.
- Every sink is within 600 ps (700 ps through the clock gate of
  ``cfg_clk``), and skew is within 100 ps across the levels, measured flat.
- LVT for registers and the clock tree, SLVT only where a path needs it, at
  most 32% of cells.
- Every pin of the clock tree (tree buffers, clock gates, the test clock
  mux, and the clock pins of flops and RAMs) sees a transition of at most
  80 ps, at every corner and in both modes.

The slew limit is derived from the slow-corner tables. The cells are
characterized for input slews from 5 to 320 ps, which is also the
library's limit for data nets, and the RAM's clock pins up to 227 ps.
Within that range a slow clock edge still costs time. A tree buffer
(BUFx12) gains 0.2 to 0.3 ps of delay for each ps of input slew, a flop's
clock-to-output delay about 0.15 ps, and the enable setup of the clock
gates (ICGx8DC) rises from 86 ps at a 40 ps clock edge to 95 ps at 80 ps
and 110 ps at 160 ps. Above 40 ps the flop's minimum pulse width equals
the slew. A path from the clock pin to a flop passes about ten stages of
40 ps, so 40 ps more slew at every stage adds about 80 ps of insertion and
widens the 5% derate window by about 8 ps, against the 600 ps insertion
and 100 ps skew budgets. We therefore hold the clock to a quarter of the
data limit. There a stage's delay is at most about 8 ps above its value at
a 40 ps edge, and the tables are read well inside their range. On these
trees the slow-corner slew is about 1.35 times the typical one, so the
limit also agrees with sign-off's 60 ps on clock pins at the typical
corner. The trees reach 66.3 ps at the slow corner, at the queue RAMs'
clock buffer (run record "Clock slew on the final layouts").

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input is registered at the boundary and every output comes
from a register, so each path between the levels runs from a register at
one level to a register at the other. The partition's constraints count
every port budget from the clock arrival at its reference register, the
one nearest the mean of its registers' early and late arrivals.

For setup the top's side crosses the channel from the spine, so it gets
60% of the period (600 of 1000 ps at the standard grade, 545 of 909 ps at
the fast one, 6,000 of 10,000 ps in shift mode), and the partition keeps
the rest for the wires from its pins to its registers. The share is fixed,
so the partition's constraints do not follow a top layout. Flat timing
shows on every build that the top's side fits it (run record "Speed
grades: closure").

For hold, an input's minimum delay is the earliest time after the
reference's early clock at which the top can change the pin. This is not
0, because the top's launch register is clocked near the same mean arrival
and its clock-to-output delay and wire come on top. We measured the
earliest arrival at every input of the four placements with the flat
timing check, on two builds of both levels, at the fast corner, where the
arrivals are about half of those at the slow corner (run record
"Partition port budgets"). We measured it again on the first build of both
levels at the fast grade (run record "Speed grades: closure") and on the
release 1.3 build (run record "Partition hold minima on the release 1.3
build"). Each class gets its smallest arrival over these builds, in
either mode, less a margin of 22 ps and a further 5 ps of room, rounded
down to a whole picosecond. The flat timing check fails where a class
arrives inside its minimum plus the margin, so the room is what the next
layout can take from the earliest arrival before that check fails:

============ ============================== ============================= ========== ========== ========== ========== ========== ========== =========
class        ports                          launched by                   earliest,  earliest,  earliest,  earliest,  earliest,  earliest,  minimum
                                                                          1.0 GHz    first      release    first      release    first
                                                                          builds     1.1 GHz    1.3        1.4        1.4        1.5
                                                                                     build      build      build      build      build
============ ============================== ============================= ========== ========== ========== ========== ========== ========== =========
pixel        ``tap_valid``, ``tap_diff``,   ``nme_binkey`` under the      23.7 ps    26.8 ps    24.9 ps    28.0 ps    27.8 ps    23.7 ps    -4 ps
             ``tap_key``                    placement
map          ``map_req_*``                  ``nme_map_bridge``            50.0 ps    49.6 ps    53.3 ps    42.4 ps    47.6 ps    53.3 ps    15 ps
config       ``cfg_*``                      ``nme_axil`` on ``cfg_clk``,  53.6 ps    64.1 ps    49.0 ps    47.6 ps    47.4 ps    57.5 ps    20 ps
                                            ``nme_map_bridge``
reset        ``rst_n``                      ``nme_rst_sync``              70.6 ps    81.0 ps    52.2 ps    100.5 ps   88.5 ps    97.1 ps    25 ps
scan         ``scan_in``                    the top's ``scan_in`` ports   7.4 ps     11.0 ps    7.7 ps     6.9 ps                           0
============ ============================== ============================= ========== ========== ========== ========== ========== ========== =========

Up to release 1.4 the minima had no room of their own. On the release
1.4 build the configuration inputs arrived 0.4 ps above minimum plus
margin, and the pixel inputs 4.8 ps, so the next layout change could fail
the flat check without any fault in the design. From release 1.5 every
input class sits 5 ps lower, which the partition's hold repair covers at
its inputs. The release 1.4 column is the minimum plus margin plus the
room that the flat check reported on that build (run record "Release 1.4
sign-off"), and the first 1.5 column is the check's own earliest arrival
on the first build of 1.5 (run record "IR drop at full rate"), where the
pixel inputs keep 5.7 ps of room and the configuration inputs 15.5 ps.

The margin has three parts:

- Derate window, 8.7 ps. The partition's own check sees the reference's
  clock at its early derate and the capturing register's clock at its
  late derate, but not the top's clock path in front of the partition's
  clock pin. In the flat block common-path credit returns the part of that
  path which the launch register shares. The rest, from the branch point
  to the partition pin, spread by at most 8.7 ps between early and late at
  any input.
- Timer difference, 2.3 ps. Sign-off read the hold slack of the top's side
  at the five earliest pins of each class up to 2.3 ps smaller than the
  flow's timer, which the flat check uses. On the last build it read
  3.8 ps, which the other parts covered.
- Layout change, 10.8 ps. The top is placed and routed again whenever the
  partition's views change. Between the two builds the earliest map
  request arrival fell by 10.8 ps, because the top's design-rule repair
  left one buffer off that net.

The pixel inputs are launched through an inverter and a short wire, so
the margin leaves them almost nothing. The scan inputs keep 0, because
they come straight from the top's ``scan_in`` ports, whose own minimum is
0. Shift mode uses the same minima, because the same top registers launch
the inputs. The flat check gives the same earliest arrivals in both modes,
except for a few configuration inputs that came up to 5.9 ps earlier in
shift mode on the second build, and each class's smallest arrival is taken
over both modes. In test mode the top's reset synchronizer is bypassed to
its ``rst_n`` port, which the tester holds still while the chains shift,
so ``rst_n`` keeps its functional minimum there as well.

At the outputs the top needs the data held until 13.2 ps before the
reference's late clock at the latest. The partition's own check with a
minimum of 0 counts the reference's clock without the early-late spread of
the top's clock path to the partition, so for the flags, which reach the
collector's first register over a short wire from the nearest placement,
it was up to 2.6 ps less strict than flat timing. The flags get a minimum
output delay of -16 ps, which is that shortfall with the timer and layout
parts of the margin. The map responses and scan outputs were at least
16.6 ps stricter than flat timing and keep 0. The partition's outputs come
from registers, so none of them needs a hold buffer for this, though the
flow's repair put one on each of two flags in the last build.

The top's own ports keep a minimum delay of 0 from their mean clock
arrival, which stands for the chip around the block. The flat timing
check proves the budgets on every build, since it fails on negative hold
slack anywhere in the flat block, and it reports the earliest arrival of
each class. It also fails when a pixel, map, configuration or reset input
arrives at the fast corner, in either mode, earlier than its minimum plus
the 22 ps margin, because the minimum then no longer follows the rule
above and must be derived again. The flags' minimum rests on the
partition's own check, which the flat sessions do not run, so that check
does not judge it.

Spare cells
-----------

The base revision tapes out first, and the rounding revision follows it
when the customer's algorithm group has decided. Both levels therefore
carry spare cells, so that the rounding change, and a late fix of the
kinds that a block like this takes, costs metal masks only. A spare is an
ordinary library cell whose inputs are tied low through tie cells and
whose output is open. A change connects it with metal alone.

Two kinds are placed:

- Targeted sets, in the partition only. Each update loop of each pipeline
  gets a set beside the cells that the rounding patch joins, with the
  patch's cells for that loop and a margin.
- Generic clusters, at both levels, spread evenly over the standard-cell
  rows, for changes that are not known yet.

Targeted sets
~~~~~~~~~~~~~

The set's mix follows the gate-level patch ("Gate-level patch" above), by
function. A pipeline's mean patch takes four AO222, one AO22, one OR3, one
AO211 and one NAND2 (an AND2 where the base holds the carry inverted). Its
variance patch takes one XOR2, four AOI22, one AND4, one INV, one XNOR2
and one AO21 (an XOR2 and an AOI21 where the base holds a carry
inverted). An inverter is added for each operand that the base holds only
inverted near the loop, and that inverter must sit in the same pipeline,
so each set carries two.

============ ================================================================ =======
set          cells (all SLVT)                                                 count
============ ================================================================ =======
mean         AO222x2 x 5, AO22x1 x 2, OR3x1 x 2, AO211x2 x 2, NAND2x1 x 2,    16
             AND2x2, INVx1 x 2
variance     XOR2x1 x 2, AOI22x1 x 5, AND4x1 x 2, XNOR2x1 x 2, AO21x1 x 2,     16
             AOI21x1, INVx1 x 2
============ ================================================================ =======

The margin is one more cell of every function that the patch uses, the
carry cells of the other polarity, and two inverters a set for operands
that the base holds only inverted near the loop. The variance set's
inverters also carry the patch's own INV, so a pipeline whose variance
carry bit 1 is held inverted uses both. An inverter that the sets do not
hold can be made with metal alone from a set cell whose other inputs stay
tied low (a NAND2 with both inputs on the signal, an XNOR2 with one input
left on its tie net). The mapping script does not make that substitution
itself. It takes the nearest free INV of the level, and stops if none is
within its reach. The cells are
SLVT because a spare can no longer be swapped to a faster threshold once
it is used, and the 1.1 patch closed its loops only after 21 of its cells
were swapped to SLVT. The drives are the patch's own (x1, and x2 for the
AO222 and AO211, the smallest of those functions that the flow allows).

A set stands where the patch joins its loop: at the mean of the adder
cells that take the new carries and the nearest cell of each operand net.
The patch script finds these on the global placement, by the same
simulation that finds the patch on the routed base, so the sets follow
any change of the layout. A set's 16 cells and its tie cells take about
2 um by 1.5 um, five rows, round that point. At the slow corner an x1
gate of the library slows by about 4 ps for each fF, and a wire of M2 to
M4 carries about 0.17 fF a micron, so each micron between the patch and
its loop costs about 0.7 ps. A set within a few microns costs a few
picoseconds, where a generic cluster 15 um away would cost about 10 ps on
each net of the loop.

Generic clusters
~~~~~~~~~~~~~~~~

A cluster covers the late changes that a block like this takes, each
with a few gates:

============================ ========================================
change                       cells in a cluster
============================ ========================================
a gate in a control path     NAND2, NOR2, AND2, OR2, AOI21, OAI21,
                             AOI22, OAI22
an inverted condition        INV x 2, XOR2, XNOR2
a register bit               SDFHx1 (scan flop), AO22 as its select
a hold fix                   BUFx2 x 2
============================ ========================================

That is 16 cells of LVT with their tie cells, about 2.2 um2. The two
buffers give about 24 ps at the fast corner in series (12.9 and 11.1 ps
in the library's tables at light load), which mends one net's hold miss
of that size. A miss across a whole port class needs more than the
clusters beside it hold, and is a case for an all-layer change. Every cell is x1 (x2 for the
AND2, OR2 and BUF, the smallest that the flow allows), so it can drive a
few loads across a cluster's reach.

The core is cut into bins of about the level's pitch: 15 um in the
partition and 20 um at the top. A bin whose rows cover at least 30% of
its area gets one cluster, on the free row point nearest the middle of its
rows. The partition gets a grid of 5 x 6 bins, all with rows, so 30 clusters.
The top gets a grid of 20 x 8 bins and 70 clusters, along the south strip
and in the columns west and east of the partitions. The channels between
the partitions have no rows (10 um less the two halos leaves 5.7 um, under
the 14 um that a row piece needs for its taps), so a change on a channel
net takes a cluster of the strip below it, at most about 20 um away.
Every point of the rows is then within about one pitch, by Manhattan
distance, of a cluster. A gate put into a path adds two new nets, to the
cluster and back, so at 15 um it costs the gate's own delay and about
10 ps on each net: 45 to 50 ps at the slow corner for an x1 gate in LVT,
and about 55 ps at the top's 20 um. A change in a path with less slack
than that is made in the targeted sets or as an all-layer change.

A spare flop serves a register bit with metal alone: its clock pin leaves
the tie net for the nearest leaf net of its clock. It then adds a sink to
a tree that the change holds frozen, so the clock slew, insertion and
skew checks must be run again and the sign-off's frozen clock tree must
list it, and it stays off the scan chains unless a chain is stitched
again in metal. It has a QN output only and no reset, so a bit with a
reset or an enable also takes an INV or NAND2 and the AO22 of its
cluster.

The spares of both levels, on the 1.2 base build:

============ =========== =========== ============ ========== ==========
level        sets        clusters    spare cells  tie cells  area
============ =========== =========== ============ ========== ==========
tap_group    8 x 16      30 x 16     608          214        84.5 um2
torus_nme    none        70 x 16     1,120        350        152.1 um2
============ =========== =========== ============ ========== ==========

Spares and their tie cells are placed cells and count in the block's
size, in a row of their own in the table of placed cells. Their power is
leakage alone, since every input is held low.

Insertion
~~~~~~~~~

The spares are inserted by a stage of their own, after global placement
and ahead of the scan stitch and the clock tree. The cells of a set or
cluster start on its point, and the legalizer spreads them round it,
together with the placed logic. From then on they are fixed, and every
spare and tie net is marked dont_touch, so repair, resizing and the scan
stitch leave them alone. A tie cell holds at most 8 input pins of its
group, so that a change reroutes only a short tie net. The spare flops have their clock,
data, scan input and scan enable tied low, so they are on no chain and on
no clock tree. Spare names start with ``spare_``, followed by the set or
cluster, the function and an index (``spare_mean2_AO222x2_3``,
``spare_c3_1_NAND2x1_0``).

Metal-only rounding change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rounding revision is taken on the routed base partition with the
spares alone. Each cell of the gate-level patch takes the free spare of
its function (a stronger drive may stand in) that is nearest the pins it
joins, working back from the adders' carry inputs. A patch cell given in
SLVT takes an SLVT spare wherever one is within reach, even where an LVT
cluster cell lies nearer. The spare's inputs
leave their tie net for the patch's nets, the carries' loads move to the
spares' outputs, and the base carry logic that the patch replaces stays
placed, with its inputs where they were and its outputs read by nothing
outside it. No cell is added, removed, moved or resized, and no layer
below the first metal changes. Only the nets that gained or lost a pin are
routed, with every other wire held, on M2 to M4. A net that only gained
pins and whose wiring reaches M5 or above keeps that wiring, and each new
pin gets a branch to it. Every other changed net is routed again in full.
M1, M5, M6, V4 and V5 must then be unchanged, so the revision needs new
masks for V1 to V3 and M2 to M4 at most.

The change must close with spares alone, at the base revision's margins.

Status revision
---------------

The status revision of the top adds ``STATUS[2]`` = ``EMPTY``, so that the
host can tell when the last candidate record has left the block before it
stops the engine or resets the ``clk`` domain. It is taken as a metal-only
change of the base top on the top's own generic spares. The base
layers, both partition revisions and the clock tree's cells stay as they
are in the base top. Ports, port timing, throughput and every latency are unchanged. In
the base and rounding revisions ``STATUS[2]`` reads 0.

Function
~~~~~~~~

``EMPTY`` is 1 exactly when the queue's occupancy count is 0. The count
already covers every record held, in the RAMs and in the output stage
(section "Candidate queue"), so no other state is needed. It is decoded
from the count's register without a register of its own, so it changes on
the same ``clk`` edge as the count: it falls on the edge that writes a
record into an empty queue and rises on the edge on which the last record
leaves.

``BUSY`` and ``EMPTY`` are read together. A ``STATUS`` read is registered
on a ``cfg_clk`` edge, which is also a ``clk`` edge, so both bits show the
state left by the ``clk`` edge one cycle earlier. Counting the edge that
accepts a pixel cycle as edge 0, its record is written on edge 15, and the
collector's activity that holds ``BUSY`` ends with that edge, so ``BUSY``
falls on edge 16 at the earliest. The record cannot leave before edge 17.
A read that shows ``BUSY`` = 0 therefore shows ``EMPTY`` = 0 until every
record of the accepted pixels has left, with one edge to spare. A register
after the decode would take that edge: it would still read 1 after edge
15, and only ``BUSY``, falling one edge later, would keep a read from
showing both bits clear. The decode is therefore taken straight from the
count, which also leaves the spare flops unused.

A record that finds the queue full is dropped and counted in ``DROPS``. It
never enters the queue, so ``BUSY`` = 0 and ``EMPTY`` = 1 after ``RUN`` = 0
mean that every record of every accepted pixel has left on the candidate
port or was counted there. Firmware reads ``DROPS`` to tell which.

Resets. A ``clk`` reset clears the count on the third ``clk`` edge after
``rst_n`` falls, the first on which the synchronized reset is seen, and
``cand_valid`` is already held low from the second, so no record leaves
on the clearing edge. ``EMPTY`` reads 1 from then on, through the reset
and after it until the next record is written. The reset does not clear
``CTRL.RUN``, so with ``RUN`` = 1 ``BUSY`` returns on the second edge after
the release while ``EMPTY`` is still 1. The firmware's guarantee is
therefore stated after a write of ``RUN`` = 0 and without a ``clk`` reset
in between: a reset empties the queue and clears ``DROPS`` and leaves no
trace. A ``cfg_rst_n`` reset alone leaves the
queue and its records alone, and ``EMPTY`` keeps following them. The first
``STATUS`` read after either reset returns the state of that moment. A
chip reset behaves as a ``clk`` reset for ``EMPTY``.

Gate-level change
~~~~~~~~~~~~~~~~~

The change is found in the base top's routed netlist by function, not
by name, and mapped onto spares by the patch script of the status
revision. It simulates the netlist from random register states, biased
towards a ``STATUS`` read with an empty queue, and takes:

- the nine occupancy registers by their RTL names from the synthesis
  record. Their outputs are QN, so the zero test is an AND of the nine
  complements.
- the net that carries ``read_word_q`` == ``STATUS``, from the read decode
  (one net carries it on the base top's netlist).
- the join point: of the nets in the fan-in of the ``axi_rdata[2]``
  register whose wiring stays on M2 to M4, the one nearest the register
  for which feeding its loads in that fan-in with ``value | select &
  EMPTY`` gives the patched RTL's next state in every pattern. The join
  net loses loads, so it is routed again in full, and a net with wiring
  on M5 cannot be, since those layers are frozen. On the base top the
  nearest such net, the output of the OR5 that forms bit 2 of the read
  value, has an M5 jog, so the join takes the output of the other AO332
  (``_04233_``), also two levels before the register.

It then simulates the patched netlist again and stops if the register's
next state differs from the patched RTL's in any pattern.

================ ============================================= =======
part             cells                                         count
================ ============================================= =======
zero test        AND2 x 4 on complement pairs, NAND2 x 2,      8
                 NOR2, AND2 with the ninth complement
repeaters        BUFx2, one every 70 um at most                3
join             AO22: select and ``EMPTY``, and the read      1
                 value on both B inputs
================ ============================================= =======

Each cell takes the nearest free spare of its function within 50 um of its
place, which for the zero test is the middle of the pins that it joins,
for the join the read mux cell, and for each repeater an even share of
the way between them. The queue stands at the east end of the strip and
the read mux near its middle, 237 um apart on the base top, so the three
repeaters keep each net within about 70 um. The spares on the base top:

============ ========================== ==================
role         spare                      from its place
============ ========================== ==================
low01        ``spare_c1_18_AND2x2_0``   10.5 um
low23        ``spare_c1_19_AND2x2_0``   7.8 um
high45       ``spare_c2_19_AND2x2_0``   22.1 um
high67       ``spare_c2_18_AND2x2_0``   16.5 um
low_any      ``spare_c1_19_NAND2x1_0``  8.2 um
high_any     ``spare_c2_18_NAND2x1_0``  7.3 um
none07       ``spare_c1_19_NOR2x1_0``   16.2 um
empty        ``spare_c0_19_AND2x2_0``   29.0 um
repeat0      ``spare_c0_16_BUFx2_0``    5.4 um
repeat1      ``spare_c0_13_BUFx2_0``    11.7 um
repeat2      ``spare_c1_10_BUFx2_1``    15.4 um
join         ``spare_c1_8_AO22x1_0``    11.1 um
============ ========================== ==================

No spare flop is used. The clock tree, its sinks and the scan chains are
therefore those of the base top, and the 20 chains, insertion and
skew are measured again only to show that they did not move.

Nets. The nine complement nets and the select gain a pin, the join net
loses the read mux AO332's two inputs to the join's output and gains the
join's inputs, the 12 spares leave their tie nets, and new nets join the
spares: 34 nets in all on the base top. Nets that only gained pins and reach M5 or
above keep their wiring and get a branch to the new pin. Every other
changed net is routed again in full on M2 to M4, with every other wire
held, as the rounding change is routed (section "Metal-only rounding
change"). The masks that may change are V1 to V3 and M2 to M4. M5 to M9
and V4 to V8 are held by the sign-off's frozen table. M1 is not in that
table, because every new pin connection adds a first via whose enclosure
lies on M1, so the project's mask comparison holds it instead: it compares
every layer with the base top of the same partition revision and
fails on any change outside V1 to V3 and M2 to M4. A branch is routed to
a port drawn over the net's own wiring on M2 to M4, so it needs no new V4.

Timing of the new path. The path starts at an occupancy register
(``clk``) and ends at ``axi_rdata[2]`` (``cfg_clk``), a single-cycle path
of 1.0 ns or 0.909 ns between the two clocks. Slack on the base top with
the change, worst path through the zero test's output:

============== ========= ============= ============= ============= =============
grade          stage     func setup    func hold     shift setup   shift hold
                         (slow)        (fast)        (slow)        (fast)
============== ========= ============= ============= ============= =============
standard       placed    +133.5 ps     +273.5 ps     +9118.8 ps    +282.3 ps
standard       final     +320.9 ps     +176.9 ps     +9311.0 ps    +181.7 ps
fast           placed    +42.5 ps      +273.5 ps     +9118.8 ps    +282.3 ps
fast           final     +229.9 ps     +176.9 ps     +9311.0 ps    +181.7 ps
============== ========= ============= ============= ============= =============

"Placed" is the patched database before the changed nets are routed, with
every net's parasitics estimated from the placement, which overstates the
long nets. "Final" is the routed layout with its extraction. The path
leaves the top's worst setup path and hold path where they were.

Configurations
~~~~~~~~~~~~~~

``torus_nme_status`` and ``torus_nme_status_fast`` sign off the status top
with the base partitions, and ``torus_nme_eco_status`` and
``torus_nme_eco_status_fast`` the same layout with the rounding partitions.
They take the top's limits unchanged and add a frozen table against the
base top's final DEF. The equivalence check compares the changed
layout's netlist with the patched RTL's own synthesis. The square
derivative has no status revision.

Speed grades
------------

The same die is sold in two grades, sorted at test: the standard grade at
1.0 GHz and the fast grade at 1.1 GHz. A part is one GDS, so each level
and revision has one layout, and that layout must meet every limit at both
grades. The grade is set by the clock alone. Voltage, temperature, OCV,
uncertainty, corners and every other limit are the same at both.

======================================= ================ ================
quantity                                standard         fast
======================================= ================ ================
``clk`` (SS, 0.63 V, 100 C; hold also   1.000 ns         0.909 ns
at FF)
``cfg_clk``, ``clk`` divided by two     2.000 ns         1.818 ns
scan shift                              10 ns            10 ns
uncertainty, setup and hold             30 ps, 8 ps      30 ps, 8 ps
pixel ingress (``pix_*``,               450 ps           409 ps
``cfg_phase``)
``cand_valid``, ``cand_data``,          400 ps           364 ps
``cand_ready``, each way
AXI4-Lite, of the ``cfg_clk`` period    900 ps           818 ps
partition ports, the top's side         600 ps           545 ps
RAM power at full load, each macro      3.0 mW           3.3 mW
throughput (bench, one pixel per tap    16.0 Gpixel/s    17.6 Gpixel/s
per cycle)
======================================= ================ ================

The boundary budgets keep their share of the period: 45% for pixel
ingress, 40% for the candidate handshake, 45% of the ``cfg_clk`` period
for AXI4-Lite and 60% for the top's side of a path across the
partition's edge. The partition's own port budgets are derived again at
0.909 ns from flat timing, as they were at 1.0 ns (section "Partition port
budgets"). The setup budgets are the fixed share above, and only the
minima are measured again. They are hold figures and do not move with the
period.

Static IR drop stays within 3% per rail, shared as before (0.5% in the
partition, 2.5% at the top), now with the fast grade's current. Release
1.2 read 2.29% at the top at 1.0 GHz, which leaves almost no room for the
10% more current at 1.1 GHz, so the top's grid is redesigned for it.

Unchanged at both grades: the clock insertion delay (600 ps, 700 ps
through the divider) and the skew of 100 ps across the levels, the SLVT
share of at most 32%, the layers, outline, die area, starting
utilization and channels, the latencies (16 cycles from the west port to
the queue, at most 8 from a map read to its write-back), and the bench's
per-cycle comparison. The area budgets of this release are 3,500 um2 in
the partition and 2,800 um2 at the top.

One flow serves both grades. Every layout is built and repaired against
the fast grade's constraints and signed off under both. The constraints of
both grades come from one source, with the period and the budgets as
variables of the grade.

Closure plan at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.2 layouts were timed at 0.909 ns before anything changed
(run record "Speed grades: trial of the 1.2 layouts at 0.909 ns"). The
failing and nearly failing classes, and the fix of each at its cause:

================================ ============ =====================================================
class (1.2 layout at 0.909 ns)   worst        fix
================================ ============ =====================================================
partition P4 square              -1.1 ps      Logic depth (25 stages, 838 ps of cells, LVT full
(``distance_p4`` to                           adders). Synthesis and every repair aim at 0.909 ns,
``square_p5``)                                so the adder tree is mapped for the shorter period.
variance loop (gap-1 select      +4.0 ps      Logic depth (32 stages) and the select flop's load.
into ``variance_stage[6]``)                   As above; repair sizes the select's driver.
mean loop                        +17.5 ps     As above.
partition's other registers,     +37.8 ps,    None. The port budgets keep their 40% share.
ports                            +119.7 ps
top collect (pixel-index         +2.1 ps      Logic depth (27 stages) in the increment. Synthesis
increment)                                    and repair at 0.909 ns.
top candidate queue              +25.1 ps     None. A port path, 364 ps budget.
(``cand_ready``)
top ingress, AXI                 +27.0 ps,    None.
                                 +330.6 ps
top ``min_period`` at the        -1.2 ps      The partition's timing view carries the partition's
partition clock pins                          own worst register path as a minimum period. It
                                              follows the partition: the views are written again
                                              from the partition built at 0.909 ns.
flat, across the levels          -1.2 ps      The partition's classes. The boundary paths have
                                              +134.1 ps and need nothing.
rounding revision, carries       -51.9 ps     Logic depth plus a spare on the variance carry
through spares                                (44 endpoints), and 23 ps of wire on a mask bit.
                                              See below.
hold, every corner               +5.5 ps      None. Hold does not move with the period, and the
                                              flow keeps its 5 ps margin.
================================ ============ =====================================================

The base's fixes come from building every layout at the fast grade. We do
not restructure the RTL, place the loops by hand or add useful skew unless
a class still fails on the layout built at 0.909 ns. Useful skew on
``square_p5`` in particular is barred, because it would take time from the
paths from q into the variance carry, which the rounding revision
lengthens. At the standard grade a register-to-register path has 91 ps
more, but a port path only its share (36 ps on the partition's side of a
boundary path, 55 ps on the top's side, 182 ps on a ``cfg_clk`` path) and
hold nothing, so both grades are signed off on their own.

The rounding revision's carries pass the base's carry logic and then
spares (XNOR2 and AO21 on the variance carry, AO222, OR3 and NAND2 on the
mean carry) into the loops' adders. They cost the variance carry 39 to
56 ps and the mean carry up to 45 ps at 0.909 ns, measured as the base
loop's slack less the revision's on the same database. A base repaired
only to 0 ps leaves the loops no room for that, and once the base is
frozen only metal-only attempts remain. The base therefore keeps a loop
margin of its own, set before it is frozen: setup repair sees 60 ps more
uncertainty at the clock pins of the loop registers (``mean_stage[4]`` and
``variance_stage[6]`` of every pipeline), and the rounding revision is
mapped and timed on every candidate base. Timing reports, views and
sign-off see the constraints alone. The metal-only attempts that remain
after the base is frozen are the spares' own: SLVT spares for SLVT patch
cells wherever one is within reach, an operand taken from an inverter
beside the loop when its true-polarity net runs far from the sets, and the
mapping's reach. The targeted sets hold SLVT cells already, so a stronger
spare would be a base change. After three well-founded attempts that
fail, the rounding revision ships at the standard grade only, and its
fast configurations stay open with their best figure and cause.

The top's grid is rebuilt for the fast grade's current, with its worst
point at most 2.2% at 1.1 GHz, so that about 15% more current than the
workload draws still fits the 2.5% share (run record "Static IR drop at
1.1 GHz"). The partition's port minima are taken again from the flat
check at the fast corner on the layouts built at 0.909 ns, as the smallest
arrival of each class over the measured builds less the 22 ps margin.

The placement stage's repair kept or took back its area recovery between
near-identical 1.2 builds (about 22 um2). Its outcome must follow from the
inputs, so that a rebuild from a clean checkout gives the layout that the
rounding revision is mapped on (run record "Placement repair: outcome from
its inputs").

Power
-----

The sign-off reads power on the learning scan of the bench's ``workload``
run, from the first to the last edge of its full-rate stretch, in which
every tap takes a pixel on every edge (2,499 edges, named by the run's
figures ``power_from_ns`` and ``power_to_ns``). Power is taken at the
typical corner with the final parasitics, and the stated power of every
RAM (3.0 mW at 1.0 GHz, 3.3 mW at 1.1 GHz) is added to it. The top adds
its partition's figure once for each placement. The static IR drop is
computed at that power.

The window is the sustained load. The whole run (28,453 cycles of
startup, map clearing, configuration over AXI4-Lite, a learning scan and a
detection scan) takes a valid pixel in only 14% of its cycles, and since
release 1.4 the block's clocks stop with its load, so its average is
mostly idle power. Releases 1.0 to 1.4 read that average, which on the
release 1.5 layouts is 41% of the full-rate figure in the partition and
47% at the top. The IR-drop target is stated at full
load and the chip's supply is sized from the hand-off, so from release
1.5 the sign-off reads the window, and there is no power goal. The
release 1.5 figures below are the reference for later power work.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The release 1.5 build reads 44.91 / 49.35 mW in the partition and
193.99 / 213.16 mW at the top at 1.0 / 1.1 GHz in the window (run record
"Full-rate power breakdown"). Over the whole run the same layouts read
18.44 / 20.23 mW and 90.64 / 99.45 mW. At 1.0 GHz, with release 1.4's whole-run figure beside it:

========================================= ============ ============ ============ ============
group                                     partition,   partition,   top's own,   top's own,
                                          1.4 whole    1.5 window   1.4 whole    1.5 window
                                          run                       run
========================================= ============ ============ ============ ============
RAMs (clock pins, other pins, stated)     15.25 mW     33.60 mW     6.16 mW      7.05 mW
clock tree, clock gates, register clocks  1.76 mW      6.65 mW      5.42 mW      4.29 mW
registers, other                          0.34 mW      1.63 mW      1.53 mW      0.81 mW
logic of synthesis                        0.35 mW      2.19 mW      1.53 mW      0.72 mW
cells added by the layout                 0.16 mW      0.30 mW      2.26 mW      1.17 mW
leakage                                   0.56 mW      0.56 mW      0.29 mW      0.29 mW
========================================= ============ ============ ============ ============

The RAM's Liberty view charges 1.345 pJ on every edge of each clock pin,
whether the macro reads, writes or does nothing. In the window every RAM
reads and writes on every edge, so its clock gate is always open and each
map RAM draws 5.38 mW from its clock pins alone, 48% of the partition.
The datapath gates of the four pipelines are open on every edge too, and
only the configuration and map-request gates stay shut. The gates
therefore save nothing at full rate. They take the power down only while
the engine waits.

Recovery in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 had power goals on the whole run. Each group below was taken
at its cause where the gain was worth the change. Gains are estimates
from the release 1.3 activity over the whole run and the RAMs'
typical-only view.

=================================== ========================================= ==================== ===========
group                               change                                    expected gain,       taken
                                                                              1.0 / 1.1 GHz
=================================== ========================================= ==================== ===========
RAM clock pins                      one clock gate in front of each RAM,      18.4 / 20.2 mW a     yes
                                    open when it reads or writes              partition, 84 / 93
                                                                              mW at the top
clock tree stage repair             setup repair on failing paths only, as    under 0.1 mW, and    no (tried, the
                                    in the placement stage                    the spread of final  spread grew)
                                                                              setup slack
top hold buffers                    the kit's delay cells in the top's hold   0.46 mW (942 in      no
                                    repair                                    place of 2,110
                                                                              buffers)
ingress and spine while stopped     hold the pixel registers with ``run_q``   at most 3 mW at the  no
                                                                              top
configuration loads                 a load pulse after a register write       0.2 mW a partition,  no
                                                                              0.6 mW at the top
leakage                             threshold-voltage swaps                   under 0.05 mW        no
=================================== ========================================= ==================== ===========

The RAM gate alone brought both levels well inside release 1.4's goals at
both grades, so the smaller changes were left out. The clock tree stage's repair
was to be limited to failing paths only if the final setup at both
grades, the loops' slack with their margin and the spread between
near-identical inputs came out no worse, because its gain in power is
small and its purpose is a result that follows from the inputs. The
setup improved, but the spread grew from 14.4 to 20.1 ps over five inputs
and the SLVT share doubled, so the stage keeps its whole-design repair
(run record "Clock tree stage repair: failing paths only"). The top's hold buffers
sit almost all on the pixel inputs, whose locked minimum of 0 ps they
serve (run record "Hold buffers at the top"). The kit's delay cells would
take 942 cells in place of 2,110 on the release 1.3 route, but they left
hold at 4.8 ps, under the flow's 5 ps margin, and their layout was not
signed off, for 0.46 mW. Each would add risk to a
frozen design for a few percent at most. Holding the pixel registers
while stopped would also need gated branches along the strip's clock
trunk, whose skew the top's budgets depend on.

RAM clock gate
~~~~~~~~~~~~~~

The gate is part of the RAM wrapper ``nme_ram_128x64``: one ICG with
test enable ``scan_en``, whose output drives both clock pins of the macro.
Its enable is the OR of the macro's own read and write enables, as they
reach the macro after the map port's selection, so no edge that reads or
writes is ever held back.

- It is cycle-exact. On an edge with both enables low the macro neither
  reads nor writes, because its read port keeps its output and its write
  port leaves the array, so removing that edge changes no state. No
  register, stage or latency changes.
- Both pins stay on one net. The macro's model returns the old word
  inverted for a read and a write of one word on one edge, and it sees
  the write by looking at ``wclk`` at the rising edge of ``rclk``. With a
  gate for each pin the two edges would be separate events, so the bench
  could miss an ordering fault. The two enables are high together in
  nearly every cycle that either is, because a write-back follows its read
  by six edges in a steady stream, so a second gate would save little.
  Where a class does not learn, writes are fewer than reads, and the
  saving is the write enable's share of idle cycles on one pin.
- In shift mode the test enable holds the gate open, as every other gate.
  The map port keeps the map RAMs' enables low in test mode, so the
  macros change nothing while the chains shift.
- The enable is timed at the gate's clock pin. It comes from registers
  (the pipeline's P0 and P6 valid bits, the map port's request registers,
  the queue's slot and stage registers) through a few gates, and no port
  reaches it in the same cycle.
- The flow hangs the gate with its RAM on the register tree after the
  tree is built: a buffer beside the chosen feed, the gate, and a buffer
  beside the RAM that drives both pins. The gate cannot drive the pins'
  50 fF itself with a clean edge (an ICGx4 gave 121 ps of slew at the
  slow corner). The gate adds about 20 ps to the RAM's branch, so even
  fed from the tree's root the map RAMs' clock pins land 19 to 34 ps
  before the registers' mean arrival, against the aim of 50 ps. Hold
  repair covers the RAM inputs that this shortens.
- Every power figure of the RAMs, before and after, rests on their
  stated power and their typical-only Liberty view, and is an estimate.
  So is every total in which they stand.
- The loop margin of the rounding revision stays as it is, because the
  base is not sized down and the loops do not pass the gate.

On the release 1.4 build the partition read 18.42 / 20.21 mW and the top
90.87 / 99.71 mW at 1.0 / 1.1 GHz (run records "Power recovery" and
"Release 1.4 sign-off").

Worth taking at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~

The window's breakdown points a later power job at these groups, largest
first. None is taken in release 1.5.

- The RAMs' clock pins, 21.5 mW a partition. Nothing can be gated at full
  rate, so only a RAM that charges less per edge helps. The figure comes
  from the view that stands in for the macro, so the real macro's view
  must be read first.
- Register clock pins and the tree, 6.6 mW a partition. The pipelines'
  stage registers that hold configuration or rarely change in the window
  (``thr_sq_p5``, ``product_carry_p6``, the variance history stages) take
  about 0.9 mW behind the pipeline's one datapath gate, and finer gates
  or a shared copy of the threshold would take part of it. A tree with
  fewer levels would take part of the 2.5 mW of its buffers.
- The pipelines' square and variance logic (P4 to P6), 1.7 mW a
  partition, where the operands change on every edge.
- At the top's own 14.3 mW, the clock network (4.3 mW). Of the top's
  3,057 register bits 57% stand outside any gate, and their clock pins
  take 2.4 mW. The setup repair's buffers take 0.7 mW.


Square derivative
-----------------

The same engine is also offered for a slot of about 1:1, where the 2.5:1
row does not fit. The derivative ``torus_nme_2x2`` has the same RTL, the
same synthesized top netlist and the same partition master as release
1.5: the routed ``tap_group`` and its rounding revision, unchanged,
placed four times. Only the top's floorplan, grid, placement, tree and
routing are new. Its configurations are ``torus_nme_2x2`` (1.0 GHz) and
``torus_nme_2x2_fast`` (1.1 GHz), and ``torus_nme_2x2_eco`` and
``torus_nme_2x2_eco_fast`` for the rounding revision, with the base top's
limits and a die aspect (width over height) of 0.9 to 1.1. Clocks, modes,
port names and budgets are the base's. The base outline stays the
released design, and its build must still give release 1.5's final DEFs
at both levels.

Outline
~~~~~~~

The core is sized as the base's, from the first synthesis (1,617.9 um2 of
cells, and 31,625.6 um2 of macros: four partitions of 80.568 x 96.390 um
and two queue RAMs) and the tap cells, at 52%, now with a height over
width of 1.0:

============================= ==================== ====================
figure                        base                 derivative
============================= ==================== ====================
core                          401.652 x 160.920 um 254.124 x 254.340 um
die (1.08 um margin)          403.812 x 163.080 um 256.284 x 256.500 um
die area, at most 66,100 um2  65,853.7 um2         65,736.8 um2
width over height             2.48                 0.999
start utilization             52%                  52%
============================= ==================== ====================

Both cores hold the same area, so the start utilization is the same
figure. A square die has less margin for its area, which keeps the die
within the limit.

Arrangement
~~~~~~~~~~~

Coordinates below are in um from the die's south-west corner.

- The partitions stand in two rows of two, in name order. ``u_group0``
  and ``u_group1`` form the north row, west to east, flush with the core's
  north edge (y = 159.03 to 255.42) and unmirrored (R0), so their ports
  face south. ``u_group2`` and ``u_group3`` form the south row, flush with
  the core's south edge (y = 1.08 to 97.47) and mirrored about the x axis
  (MX), so their ports face north. MX keeps every pin's x, so the pins stay
  on the top's M5 tracks. MY would not, because the partition is 1,678.5
  M5 pitches wide.
- Each row is centred. A partition's x must be a multiple of the M5 pitch
  (0.048 um) for its pins to lie on the top's tracks, so the west pair
  stands at x = 42.576 and the east pair at x = 133.152, with a plain
  channel of 10.008 um between them. The side columns, 41.5 um wide, run
  the full core height.
- The strip between the rows is 61.56 um high (y = 97.47 to 159.03, with
  57.24 um of rows inside the partitions' halos) and spans the core. Every
  partition's ports face it, at x = 14 to 66 um of the partition, which is
  x = 56.6 to 108.9 for the west pair and 147.2 to 199.5 for the east pair.
  The partition clock pins are at x = 82.86 and 173.44.
- The strip is cut into three bands of about 19 um. The north band holds
  the tap-offs of ``u_group0`` and ``u_group1`` (their ``nme_binkey`` and
  the spine's last stage of their slice) under each partition's pins, and
  the south band those of ``u_group2`` and ``u_group3``. The middle band
  carries the spine and holds the host units (``nme_axil``,
  ``nme_clkgen``, ``nme_map_bridge``) between the two columns of
  partition clock pins, from where their configuration and map wires fan
  out to all four partitions. The ingress takes the strip's west end,
  beside the pixel pins. These are placement guides for the units'
  registers only. ``nme_rst_sync`` and the collector's two flag stages
  are not guided, and the placer puts them beside the collector.
- The two queue RAMs stand in one stack flush with the core's east edge
  (x = 246.808), unmirrored so that their pins face west. With its halos
  the stack is about 76 um high, more than the strip, so it reaches into
  the east column, which is free beside the partitions. It starts near the
  strip's centre and moves by whole rows until no M6 supply pair lies
  wholly outside a RAM edge within one halo of it. The RAMs' own grid
  reaches past their edges, and on such a pair it drops a second via array
  that breaks the V6 cut spacing (56 markers on the first route). The
  stack ends 5 rows below the centre, at y = 91.296 and 129.360. The
  collector and the queue take the middle band from the middle of the east
  pair to the RAMs.

Pins
~~~~

============================== ============ ================================ =====================================
ports                          edge         span                             path into the strip
============================== ============ ================================ =====================================
``pix_*``, ``cfg_phase``       west         the strip's height               straight in, to the ingress
``cand_*``                     east         north of the RAM stack, beside   along the stack's north end, to the
                                            ``u_group1``                     queue's output registers
``axi_*``                      south        the west column, x = 5 to 40     up the west column, 97 um
``clk``                        south        the south-west corner, x = 3.16  up the west column, then east
``rst_n``, ``cfg_rst_n``,      south        the channel between the south    up the channel, 97 um
``test_mode``, ``scan_en``,                 partitions
``scan_in*``, ``scan_out*``
============================== ============ ================================ =====================================

Pins are on M5 (south edge) and M4 (west and east edges), two tracks
apart, as in the base. Of the 595 ports, 370 are on the west edge, 66 on
the east and 159 on the south.

Tracks needed against tracks available, counting only the vertical
layers for a vertical path and the horizontal ones for a horizontal
path, before power straps:

=============================== ====== ======================================== ===========
path                            wires  tracks across it                         share used
=============================== ====== ======================================== ===========
AXI4-Lite up the west column    114    41.5 um: M3 1,152, M5 864, M7 648        4%
resets, test and scan (channel) 44     10.0 um: M3 277, M5 208, M7 156          7%
spine along the strip           369    61.56 um: M4 1,282, M6 961               17%
pixel pins on the west edge     370    35.5 um of pins at two M4 tracks         58% of
                                       in the strip's 61.56 um                  the edge
candidate pins on the east edge 66     6.3 um at two M4 tracks                  beside
                                                                                the stack
a partition's port face         329    52 um of pins at M5: 1,090 tracks        30%
=============================== ====== ======================================== ===========

The M5 straps (a pair of 0.12 um every 5.4 um) take about 6% of M5. The
M6 and M7 straps (a pair of 0.544 um every 5.4 um) take about 20% of the
metal and a quarter of the tracks on those layers, so the spine has about
720 M6 tracks and still uses under a fifth of its tracks. The channel
keeps no rows, so its 44 nets cross its 97.5 um without a buffer and the
first cell of each stands at the channel's end. The sign-off's slew and
capacitance checks read them.

The derivative's M6 straps sit half a pitch off the base's. At the base's
offset the pair nearest the north partitions' south edge stood 0.57 um
outside it, where the partitions' own M7 straps drop a second via array
on it (420 V6 cut-spacing markers on the first route). Half a pitch over,
that pair lies inside the north partitions, the next one 2.6 um clear of
them, and the pairs at the south partitions' edge as clear.

Wire lengths
~~~~~~~~~~~~

- The spine runs from the west pins to the tap-offs: to the far end of
  the east pair's pins about 200 um, against about 360 um in the base (the
  base's fourth partition's pins end 360 um from the west edge).
- The flags return from each partition to the collector in two register
  stages beside the collector. The farthest flag pin (``u_group0`` or
  ``u_group2``, x = 56.6) is about 160 um from them, against about 320 um
  in the base.
- The configuration and map wires run from the middle band to every
  partition's pins, at most about 94 um (``map_rsp_rdata`` of
  ``u_group1``), against up to about 245 um in the base. Such a wire takes
  about 70 ps against the top's 545 ps share.
- AXI4-Lite runs at most about 250 um from its pins to the host units,
  about 175 ps against 1,100 ps. ``cand_ready`` runs about 65 um to the
  queue's counters, against 60 um in the base.

Clock tree
~~~~~~~~~~

The clock enters at the south-west corner (3.16, 0), runs up the west
column into the strip and along the strip to its centre, and from there
the tree reaches the four partition clock pins, two on each side of the
strip, at (82.86, 159.03), (173.44, 159.03), (82.86, 97.47) and (173.44,
97.47). By Manhattan distance every partition pin is about 329 um from
the clock pin through the strip's centre, against 400 um for the farthest
in the base. The budgets stay as the base's: 350 ps to a partition pin
and 250 ps inside the partition, every sink within 600 ps (700 ps through
the divider), skew within 100 ps measured flat, and 80 ps of slew at
every pin of the tree at every corner. The partition clock pins are
delayed by buffers as in the base until the partitions' registers arrive
with the top's own, each buffer placed outside its partition on the side
that the ports face. The queue RAMs are aimed at the registers' mean.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the base's (rails on M1 and M2, M5 and M6 pairs at 5.4 um,
M7 at 5.4 um, M8 and M9 at 6.25 um, the partitions reached on their M6
straps through M7, and the queue RAMs' own M5 to M7 straps), with the M6
offset above. The bumps keep the 50 um pitch, centred on the die: five
columns and five rows about x, y = 28 + 50i, VDD and VSS alternating, 13
VDD (the four corners among them) and 12 VSS. The base
has 8 x 3 bumps, 12 of each net.

In release 1.5 the top's worst drop is at the partitions, not at the
queue RAMs: VSS at ``u_group2`` reads 16.69 mV (2.385%) at 1.1 GHz, VDD
at ``u_group1`` 14.75 mV, and the RAMs 6.4 to 7.1 mV. A partition's
current gathers on its centre line. In the derivative each centre line
stands 2.8 to 6.6 um from a bump column (7.7 to 20.4 um in the base), and
every partition centre is 21.4 to 21.8 um from a VSS bump (20.7 to
34.7 um in the base), by the bump positions of both supply files. VDD gains a bump, so its current per bump falls from 25.4 to
23.4 mA at 1.1 GHz, and VSS, the limiting rail, keeps 12 bumps at 25.4 mA
each. We therefore expect the top's drop at or below the base's, within
the top's 2.5% share. The core's corners stand 82 um from the nearest VSS
bump, but only the side columns' few cells lie there. The drop is read by
the sign-off at full rate.

Partition boundary
~~~~~~~~~~~~~~~~~~

The partition's port budgets and hold minima are locked with it (section
"Partition port budgets"): the top's side of a boundary path keeps 60% of
the period (600 / 545 ps), and every input must arrive no earlier than its
class's minimum (pixel -4 ps, map 15 ps, configuration 20 ps, reset
25 ps, scan 0) plus the flat check's 22 ps margin, at both grades and
corners. The top's hold repair works against the partition's timing view,
whose hold arcs read 28 to 40 ps more slack than the flat check leaves
above that sum, so the repair alone does not keep the minima. The base row
kept them by wire length. In the derivative the host units stand nearer
the partitions, and on the first clean build the configuration inputs
arrived 10.1 ps inside their minimum plus margin (shift mode, fast
corner) with 27.8 ps of slack in the view. The derivative's hold repair
therefore sees 40 ps more uncertainty at the partitions' clock pins
(48 ps against the constraints' 8 ps). Sign-off and the flat check see the
constraints alone.

The rounding revision keeps the derivative's top and clock tree frozen,
with the rounding partition in place, so what the base top leaves at the
boundary must also hold for the rounding partition's views. Its merged GDS
is compared with the derivative's outside the partitions, and its masks
with the derivative's base (``make eco-masks`` covers both outlines).

What must be measured
~~~~~~~~~~~~~~~~~~~~~

The arrangement is judged at global placement and global route before
any detailed route: the congestion map, the spine's wire length, the
partition port paths against their budgets, and the layout picture. The
gains above were estimates. Measured on the routed layouts, the spine's
farthest register stands 230 um from the pixel pins against 310 um in the
base, its mean reach is 72 um against 134 um, and the latest clock sink
is reached in 411 ps against 455 ps (run record "Square derivative:
arrangement and closure").
