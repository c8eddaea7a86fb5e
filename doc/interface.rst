Torus-NME interface
===================

This note gives everything that is seen at the ports and registers of
``torus_nme`` and of its partition ``tap_group``. It is written so that a
testbench can be built from it alone, together with the arithmetic in the
specification (Torus-NME specification, sections "Number formats" and
"Update and detection").

``TAPS_PER_GROUP`` is 4 unless the specification says otherwise, so
``TAPS`` = 16. Widths below that depend on it are given as expressions.
Tap ``t`` belongs to group ``t / TAPS_PER_GROUP`` and is local tap
``t % TAPS_PER_GROUP`` there.

Top-level ports
---------------

========================= ===== ============ ===========================================
port                      dir   width        clock and timing
========================= ===== ============ ===========================================
``clk``                   in    1            core clock, 1.0 ns or 0.909 ns
``rst_n``                 in    1            asynchronous, active low, ``clk`` domain
``cfg_rst_n``             in    1            asynchronous, active low, ``cfg_clk`` domain
``cfg_phase``             in    1            ``clk``, input 450 ps
``pix_valid``             in    1            ``clk``, input 450 ps
``pix_test``              in    10*TAPS      ``clk``, input 450 ps, tap t at [10t+9:10t]
``pix_ref``               in    10*TAPS      ``clk``, input 450 ps, tap t at [10t+9:10t]
``pix_class``             in    3*TAPS       ``clk``, input 450 ps, tap t at [3t+2:3t]
``cand_valid``            out   1            ``clk``, output 400 ps, from a register
``cand_data``             out   64           ``clk``, output 400 ps, from registers
``cand_ready``            in    1            ``clk``, input 400 ps
``axi_awvalid``           in    1            ``cfg_clk``, input 900 ps
``axi_awready``           out   1            ``cfg_clk``, output 900 ps
``axi_awaddr``            in    16           ``cfg_clk``, input 900 ps
``axi_wvalid``            in    1            ``cfg_clk``, input 900 ps
``axi_wready``            out   1            ``cfg_clk``, output 900 ps
``axi_wdata``             in    32           ``cfg_clk``, input 900 ps
``axi_wstrb``             in    4            ``cfg_clk``, input 900 ps
``axi_bvalid``            out   1            ``cfg_clk``, output 900 ps
``axi_bready``            in    1            ``cfg_clk``, input 900 ps
``axi_bresp``             out   2            ``cfg_clk``, output 900 ps
``axi_arvalid``           in    1            ``cfg_clk``, input 900 ps
``axi_arready``           out   1            ``cfg_clk``, output 900 ps
``axi_araddr``            in    16           ``cfg_clk``, input 900 ps
``axi_rvalid``            out   1            ``cfg_clk``, output 900 ps
``axi_rready``            in    1            ``cfg_clk``, input 900 ps
``axi_rdata``             out   32           ``cfg_clk``, output 900 ps
``axi_rresp``             out   2            ``cfg_clk``, output 900 ps
``test_mode``             in    1            static in each mode
``scan_en``               in    1            static in each mode
``scan_in``               in    20           ``clk`` in shift mode
``scan_out``              out   20           ``clk`` in shift mode
========================= ===== ============ ===========================================

The budgets above are those of the standard grade (1.0 GHz). At the fast
grade each keeps its share of the period: 409 ps for the pixel inputs and
``cfg_phase``, 364 ps for the candidate ports and 818 ps for AXI4-Lite.


In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored. ``scan_out`` carries no functional information. AXI4-Lite
protection signals are not implemented.

Clock phase
-----------

``cfg_clk`` is ``clk`` divided by two inside the block. Its rising edges
are the rising edges of ``clk`` that end a cycle in which the block's phase
register is 1. The AXI master runs on its own 500 MHz clock, derived from
the same source, and supplies ``cfg_phase``: high in each ``clk`` cycle that
ends on a rising edge of the master's clock, low in the others.

The block takes the phase from ``cfg_phase`` only during a chip reset
(``rst_n`` and ``cfg_rst_n`` both asserted, as seen after their
synchronizers). From the third ``clk`` edge of a chip reset on, each rising
edge of ``cfg_clk`` coincides with a rising edge of the master's clock. Outside
a chip reset the divider runs freely and ignores ``cfg_phase``, so a reset
of one domain alone never moves the phase. Every AXI output changes only
on rising edges of ``cfg_clk``.

Pixel ingress
-------------

On each rising edge of ``clk``, when ``pix_valid`` is 1 and the engine is
running, the block accepts one pixel per tap: ``pix_test``, ``pix_ref`` and
``pix_class`` of every tap. There is no ready signal, and the block never
stalls. Pixels sampled while the engine is not running are ignored and
are not counted.

The engine is running when a ``clk``-domain copy of ``CTRL.RUN`` is 1. The
copy is 0 while the ``clk`` domain is in reset. The first edge that can
accept a pixel is the second ``clk`` edge after the ``cfg_clk`` edge that
sets ``RUN``, and the last is the first ``clk`` edge after the ``cfg_clk``
edge that clears it.
A host that starts the pixel stream after the response to the write that
sets ``RUN``, and clears ``RUN`` after its last pixel, gets every pixel
accepted.

Each accepted pixel cycle gets a pixel index. The index counts accepted
pixel cycles from 0, and restarts at 0 when ``RUN`` rises in the ``clk``
domain and after a ``clk`` reset. It is 48 bits wide and wraps.

Candidate output
----------------

A candidate record is produced for every accepted pixel cycle in which at
least one tap flags its pixel. The record is 64 bits:

============== ===============================================================
bits           content
============== ===============================================================
[63:16]        pixel index
[15:0]         tap mask, bit t set when tap t flagged; bits TAPS and above are 0
============== ===============================================================

Records leave in pixel order over a valid/ready handshake. A record is
transferred on a rising edge of ``clk`` on which ``cand_valid`` and
``cand_ready`` are both 1. While ``cand_valid`` is 1 and ``cand_ready`` is 0,
``cand_valid`` and ``cand_data`` do not change. ``cand_valid`` and
``cand_data`` come straight from registers. With ``cand_ready`` held at 1, one
record can leave on every cycle.

Latency. Counting the edge that accepts a pixel cycle as edge 0, its
record is written into the queue on edge 15, so the pixel passes 16
registers from the west port to the queue. If the queue and its output
registers are empty at that time, the record is on ``cand_data`` with
``cand_valid`` = 1 from edge 17 on. In general a record written on edge w
is on ``cand_data`` from edge w + 2 or from the edge on which the record
before it leaves, whichever is later.

Queue capacity and drops. The queue holds 256 records, counting the
records already in its output registers. On the edge on which a record
would be written, it is written if fewer than 256 records are held, or if
a record leaves on that same edge. Otherwise it is dropped and
``DROPS`` counts it. No other record is ever lost.

Configuration interface (AXI4-Lite)
-----------------------------------

All AXI signals are sampled and driven on rising edges of ``cfg_clk``. The
slave serves one transfer at a time.

- Write address and write data are accepted independently.
  ``axi_awready`` is 1 while no write address is held, and ``axi_wready`` is
  1 while no write data is held. Once both are held, the write is executed
  and answered on ``axi_bvalid``, which stays 1 until ``axi_bready``. Only
  then are the next address and data accepted.
- ``axi_arready`` is 1 while no read is held. An accepted read is executed
  and answered on ``axi_rvalid``, which stays 1 until ``axi_rready``.
- When a complete write and a read are both waiting to be executed on the
  same edge, the write goes first. A read issued after the response of a
  write to the same address returns the written value.
- A register write is executed on the first ``cfg_clk`` edge after both
  its address and its data have been accepted, and ``axi_bvalid`` rises on
  that edge. A register read is
  answered on the edge after it is accepted.
- A map read or write that is served is answered on the third ``cfg_clk``
  edge after the edge that executes it. A map access refused in the ``clk``
  domain, and a write of ``CTRL.CLEAR`` that does not set ``RUN`` made
  while ``RUN`` = 0 and ``BUSY`` = 0, are answered on the next ``cfg_clk``
  edge. Any other write of ``CTRL.CLEAR`` is answered like a register
  write. A write with a bad strobe, and an access from 0xC000 up, are
  answered like a register access.
- While a response waits for its ready, no other transfer is executed. A
  transfer that waits behind a response is executed on the ``cfg_clk`` edge
  after the one on which that response is taken.
- ``axi_bresp`` and ``axi_rresp`` are OKAY (0) or SLVERR (2). A read that
  ends with SLVERR returns 0 in ``axi_rdata``. A write that ends with
  SLVERR changes nothing.

Every address is word-aligned. ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``
are ignored. A write with ``axi_wstrb`` other than 4'b1111 ends with SLVERR, whatever
its address.
An address not listed below ends with SLVERR, for reads and writes.

Registers
---------

===================== ======= ====== ========================================================
name                  address access contents
===================== ======= ====== ========================================================
``CTRL``              0x0000  rw     [0] RUN; [1] CLEAR, write 1 to zero every map, reads 0
``STATUS``            0x0004  ro     [0] BUSY; [1] CLEARING; [2] EMPTY, status revision only
``DROPS``             0x0008  ro     [15:0] records dropped since RUN last rose, saturating
``WEIGHT``            0x0010  rw     [2:0] k - 1, so k = 1 to 8
``MIN_COUNT``         0x0014  rw     [11:0] count that a bin must have reached to be judged
``CLASS_EN``          0x0018  rw     [7:0] learn enable per class; [15:8] detect enable
``GRAY_THR0`` to 14   0x0020  rw     [9:0] gray threshold i at 0x0020 + 4i
``CLASS_THR0`` to 7   0x0060  rw     [7:0] class threshold T (4.4); [31:16] T^2 (8.8), read-only
``MAP`` window        0x8000  rw     map words, see below
===================== ======= ====== ========================================================

Unlisted bits read 0 and ignore writes. Read-only fields of writable
registers (``CLASS_THR`` [31:16]) read as defined and ignore writes. Values after a ``cfg_rst_n`` reset
are 0 everywhere, except ``WEIGHT`` (k - 1 = 0) and ``MIN_COUNT`` (0).
``DROPS`` and ``STATUS`` are ``clk``-domain state and are cleared by a
``clk`` reset.

``STATUS.BUSY`` is 1 while any accepted pixel has not yet been written into
the queue, while a map clear is under way, and while the engine is
running. ``BUSY`` rises on the ``clk`` edge after the one on which the
``clk``-domain copy of ``RUN`` rises. It falls within two ``clk`` cycles of
the last pixel's queue write. Exactly, counting the edge that accepts the last pixel as edge 0,
``BUSY`` is 0 from edge 16, whether that pixel forms a record or not, or
from the edge after the ``clk``-domain copy of ``RUN`` falls if that is
later, unless a clear is under way. ``STATUS.CLEARING`` is 1 from the write that sets ``CTRL.CLEAR``
until every map word is zero. The response to that write comes once the
clear has started. A ``clk`` reset during a clear stops it and clears
``CLEARING``, leaving some words unchanged, so software repeats the clear.

``STATUS.EMPTY`` exists in the status revision of the top. It is 1 when
the queue holds no record, in its RAMs or in its output registers, and 0
otherwise. It is taken from the queue's occupancy count without a register
of its own. The count rises by one on each edge that writes a record, falls
by one on each edge on which a record leaves, and holds when both happen
on one edge, whatever the output stage's read-ahead is doing. It falls on the ``clk`` edge that writes a record into an empty
queue (edge 15 of that record's pixel) and rises on the ``clk`` edge on
which the last record held leaves (``cand_valid`` and ``cand_ready`` both
1), with no further delay. In the base and rounding revisions ``STATUS[2]``
reads 0.

A read of ``STATUS`` returns all of its bits from one ``clk`` cycle: the
state after the ``clk`` edge one cycle before the ``cfg_clk`` edge that
raises ``axi_rvalid`` for the read. Because a record is written on or
before the edge on which ``BUSY`` falls, a read that returns ``BUSY`` = 0
also returns ``EMPTY`` = 0 while any record of an accepted pixel is still
held. So one read of ``STATUS`` that returns ``BUSY`` = 0 and
``EMPTY`` = 1, taken after the response to a write of ``CTRL.RUN`` = 0,
means that every record of every accepted pixel has either left on the
candidate port or was dropped and counted in ``DROPS`` (or dropped after
``DROPS`` saturated at 65,535), provided that no ``clk`` reset took effect
in between. A ``clk`` reset empties the queue and
clears ``DROPS`` and leaves no trace that a later read could show. ``EMPTY`` alone
does not say that: between the last record leaving and a later pixel's
record being written it is 1 while ``BUSY`` is 1.

``DROPS`` is cleared on the ``clk`` edge after the one on which the
``clk``-domain copy of ``RUN`` rises. A read of ``DROPS`` samples the count as
a read of ``STATUS`` does.

Configuration writes. A write to ``WEIGHT``, ``MIN_COUNT``, ``CLASS_EN``,
``GRAY_THR*``, ``CLASS_THR*``, or to ``CTRL`` with CLEAR = 1, ends with
SLVERR and changes nothing unless ``RUN`` = 0 and ``BUSY`` = 0. ``BUSY``
here is the value that a read of ``STATUS`` answered on the executing
``cfg_clk`` edge would return. A write of ``CTRL.CLEAR`` that reaches the
``clk`` domain while it is in reset ends with SLVERR and starts no clear.
A write to ``CTRL`` with RUN = 0 and CLEAR = 0 is always accepted, so the
engine can always be stopped. A write to ``CTRL`` with both RUN and CLEAR
set ends with SLVERR. A write that sets ``RUN`` while ``CLEARING`` is 1
(sampled as ``BUSY`` is) ends with SLVERR and changes nothing. No pixel is
therefore accepted during a clear, and a clear always writes one bin of
every map per ``clk`` cycle (128 cycles for the 128 bins).
Writes to read-only registers end with SLVERR.

The configuration that the datapath uses is a copy held in the ``clk``
domain. It is loaded from the registers only while the engine is not
running and no pixel is in flight, so every pixel of a scan is processed
with the configuration in force when the scan started, even across a
``cfg_rst_n`` reset. A configuration write takes effect for pixels
accepted after its response. The copy is also loaded while the ``clk``
domain is in reset, so a configuration written then is used from the
first pixel after the release.

Map window
----------

Each map word (64 bits, format in the specification) is seen as two
32-bit registers:

    address = 0x8000 + group * 0x1000 + local_tap * 0x400 + bin * 8 + half * 4

with ``group`` 0 to 3, ``local_tap`` 0 to ``TAPS_PER_GROUP`` - 1, ``bin`` 0
to 127 and ``half`` 0 for bits [31:0] and 1 for bits [63:32]. A read returns
that half. A write replaces that half and leaves the other half
unchanged. Addresses 0x8000 to 0xBFFF with a local tap of
``TAPS_PER_GROUP`` or above, and everything from 0xC000 up, end with
SLVERR.

A map access is served only while ``RUN`` = 0 and ``BUSY`` = 0, as seen in
the ``clk`` domain when the access reaches it, and ``CTRL.RUN`` = 0 in the
register itself. Otherwise it ends with
SLVERR and changes nothing. Because the pipelines are then idle, a host
access never meets a pixel's read or write-back on the same map word.

Map contents are not changed by any reset. They are undefined after power
up. Software clears them with ``CTRL.CLEAR`` or writes every word before
the first scan.

Resets
------

``rst_n`` resets the ``clk`` domain: the pipelines, the queue, the pixel
index, ``DROPS``, ``STATUS`` and the ``clk`` side of the map bridge.
``cfg_rst_n`` resets the ``cfg_clk`` domain: the AXI slave and every
register in the table above that is not ``clk``-domain state, so it also
clears ``RUN``. Both are asserted asynchronously. Assertion takes effect
within three ``clk`` edges and release within four ``clk`` edges of the
port's change, one edge later when the change meets an edge. The AXI
outputs are forced low at the first ``cfg_clk`` edge after the assertion
has taken effect, so within four ``clk`` cycles, or five in a chip reset
that moves the ``cfg_clk`` phase. The minimum assertion
length of each is 8 ``clk`` cycles (8 ns). A shorter pulse may be ignored
or may reset the domain.

- While the ``clk`` domain is in reset, ``cand_valid`` is 0, no pixel is
  accepted, and every map access ends with SLVERR. Records in the queue are
  lost. ``cand_valid`` is 0 from the second ``clk`` edge after ``rst_n``
  falls, and the queue is cleared on the third, the first edge on which
  the logic sees the reset. From that edge to the release ``STATUS`` reads
  ``BUSY`` = 0 and ``CLEARING`` = 0, and in the status revision
  ``EMPTY`` = 1, which stays 1 after the release until a record is written.
  Before that edge a read may still return the state before the reset. A
  ``clk`` reset does not clear ``CTRL.RUN``: with ``RUN`` = 1 the engine
  accepts pixels again from the second ``clk`` edge after the release, and
  ``BUSY`` is 1 again from that edge. A map access that the maps have not
  answered when the reset takes effect ends with SLVERR. One answered before
  is answered normally. A map write cut off so may or may not have changed
  its word.
  The held configuration and the maps are kept, except that bins updated
  by pixels in flight may or may not hold those updates. Counting the edge
  that accepts a pixel as edge 0, its update is written on edge 11. It is
  kept exactly when that edge is no later than the fourth ``clk`` edge after
  ``rst_n`` falls (one edge later when the fall meets an edge).
- While the ``cfg_clk`` domain is in reset, ``axi_awready``, ``axi_wready``,
  ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are 0, and transfers
  under way are dropped without a response. The engine stops accepting
  pixels, because ``RUN`` is cleared. Pixels already in flight are finished
  with the held configuration and their records stay in the queue.
  ``STATUS.EMPTY`` keeps following the queue, and the first read after the
  reset returns the state of that moment. A map
  access cut off by this reset completes no later access: the next access
  after the reset gets its own response.
- A handshake that completes on the ``cfg_clk`` edge on which the reset
  takes effect is lost. The AXI master must therefore be reset together
  with ``cfg_rst_n``, and start no transfer while it is asserted.
- After either reset, an access in the first ``cfg_clk`` cycle after the
  AXI outputs are released is served normally.
- Both together (a chip reset) reset everything above and set the
  ``cfg_clk`` phase from ``cfg_phase``.

Partition ports (``tap_group``)
-------------------------------

The partition is seen only by the top. Every input is registered at its
boundary, and every output comes from a register. ``TPG`` stands for
``TAPS_PER_GROUP``.

===================== ===== ============ =================================================
port                  dir   width        meaning
===================== ===== ============ =================================================
``clk``               in    1            core clock
``rst_n``             in    1            synchronous reset, active low
``tap_valid``         in    1            pixel cycle valid for every tap of the group
``tap_diff``          in    11*TPG       s = test - ref, local tap l at [11l+10:11l]
``tap_key``           in    7*TPG        {class, level}, local tap l at [7l+6:7l]
``flag_tap``          out   TPG          flag per tap, 7 cycles after the input register
``map_req_valid``     in    1            one-cycle host map request (read or write)
``map_req_write``     in    1            1 for a write
``map_req_tap``       in    2            local tap
``map_req_bin``       in    7            bin
``map_req_half``      in    1            half of the word
``map_req_wdata``     in    32           write data
``map_req_clear``     in    1            one-cycle clear request, with map_req_valid low
``map_rsp_valid``     out   1            one-cycle response to a request
``map_rsp_err``       out   1            request not executed
``map_rsp_rdata``     out   32           read data
``map_busy``          out   1            a request or a clear is under way
``cfg_load``          in    1            load the held configuration on this edge
``cfg_k_minus1``      in    3            k - 1
``cfg_min_count``     in    12           minimum count
``cfg_learn_en``      in    8            learn enable per class
``cfg_detect_en``     in    8            detect enable per class
``cfg_thr_sq``        in    128          T^2 per class, class c at [16c+15:16c]
``test_mode``         in    1            test mode
``scan_en``           in    1            scan shift enable
``scan_in``           in    4            scan chain inputs
``scan_out``          out   4            scan chain outputs
===================== ===== ============ =================================================

The top sends at most one map request to a group at a time and waits for
its response. A request that finds a valid pixel in any of the stages P0
to P9 of any tap of the group is answered with ``map_rsp_err`` = 1 and is
not executed. While ``test_mode`` is 1 the maps are neither read nor
written, so scan shifting leaves their contents alone. A clear
writes zero to every word of every map of the group, one bin per cycle,
and is answered with ``map_rsp_valid`` when it ends.
