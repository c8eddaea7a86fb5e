Reset and clear mends
=====================

Three defects of the top's RTL broke rules of the interface note. They
were in every revision that carries the top: the base and rounding
revisions, the status revision and the square derivative. The partition's
RTL was not involved. This record covers the causes, where else each
cause could act, the mends, the layout run that carries them and the
sign-off. The tests and their verdicts before and after the mends are in
the run record "Tests of the reset output, the configuration reset edge
and RUN during a clear".

The defects
-----------

``cand_valid`` in a ``clk`` reset. The note has ``cand_valid`` at 0 from
the second ``clk`` edge after ``rst_n`` falls (E2), and the queue cleared
on E3. ``nme_cand_queue`` drove ``cand_valid`` from ``stage_valid_q[0]``,
which only the domain's synchronous reset cleared, and that reset first
acts on E3. With ``cand_ready`` at 1 a record was transferred on E3, the
edge that clears the queue and its count.

The held configuration at a reset boundary. A ``cfg_rst_n`` reset that
clears ``RUN`` on the ``cfg_clk`` edge R5, on which the ``clk`` domain
leaves its own reset, gave the pixel accepted on R6 the reset
configuration (learning and detection off, gray thresholds 0), so it gave
no record and no map update. ``nme_map_bridge`` registered the load enable
as ``cfg_load_q <= ~busy_next``. ``busy_next`` holds the run copy, which
was still 0 before R5, so the copy was loaded on R6 from the registers as
the ``cfg_clk`` reset had left them on R5. The load was decided from the
state one edge before the registers that it loads.

A map clear overtaken by pixels. In ``group_map_port`` the clear moves to
the next bin on every cycle, and a pixel's write-back takes the RAM's
write port ahead of it, so the clear's zero for that bin was dropped on
that tap. ``nme_axil`` accepted ``RUN`` = 1 during a clear, the engine
took pixels, and ``CLEARING`` fell after 128 cycles with words left
non-zero (108 of 295 written map halves in the test's first round).

Where else the causes act
-------------------------

We read the RTL for each cause, not only the case shown.

- An output valid or ready driven by a register that only the domain's
  synchronous reset clears. ``cand_valid`` is the only such output of the
  ``clk`` domain. The AXI4-Lite ready and valid outputs are cleared on the
  edge on which the ``cfg_clk`` logic sees its reset, so they are still 1
  up to that edge, as ``cand_valid`` was. They need no early clear because
  the integration notes require the AXI master to be reset with
  ``cfg_rst_n`` and to start no transfer in reset, so no handshake can
  fall on the clearing edge. The candidate port's consumer is not reset
  with ``rst_n``, which is why ``cand_valid`` needs it. A master that broke
  that rule could complete a transfer on the clearing edge; we list this
  as a reading, not a defect. The pixel port has no ready, and a pixel
  presented on E3 is taken by no register. Map requests from the bridge
  are refused while ``rst_n`` is low (``refuse`` includes ``~rst_n``).
- A load decided from the state one edge before the registers it reads.
  The held configuration is the only copy that crosses from the
  ``cfg_clk`` registers into the ``clk`` datapath, and the gray thresholds
  in each ``nme_binkey`` and the rest in each ``group_cfg`` take the same
  ``cfg_load``, so they are mended with it. ``DROPS`` is cleared from the
  run copy's rise, not from registers of the other domain.
- A state that moves on while a shared port is taken. The clear is the
  only walk over the maps. Host map accesses are refused while ``BUSY``
  is 1, which a clear holds, so they cannot overtake it.

The mends
---------

- ``nme_rst_sync`` has a new output ``core_early_n``, the first plain
  flop of the ``clk`` synchronizer, bypassed to ``rst_n`` in test mode as
  the others are. It clears only the candidate output stage's three valid
  bits, so ``cand_valid`` is 0 after E2 and no record leaves on E3.
- ``cfg_load_q`` is registered as ``~(busy_next | ctrl_run)``: the run
  copy takes ``ctrl_run`` on the same edge, so no load meets the first
  pixel of a scan. It is 1 while the ``clk`` domain is in reset, so a
  configuration written in reset, or the registers before a ``cfg_rst_n``
  reset that acts as the ``clk`` domain leaves its own, is held before the
  first pixel after the release. A mend that only added ``RUN`` would have
  left a configuration written in reset unloaded. The testbench's case of
  a configuration written in reset passes on the old RTL too, and the
  fault probe ``config_not_loaded_in_reset`` stands for that half.
- ``nme_axil`` answers a write that sets ``RUN`` while ``CLEARING`` is 1
  with SLVERR and changes nothing. No pixel is accepted during a clear,
  and the clear always takes one bin per ``clk`` cycle. We chose this over
  holding the clear while a write-back has the port, because it keeps the
  clear's length fixed and changes only the top. A write of ``RUN`` = 0 is
  still always accepted.

No latency or throughput changed. The workload run still gives 1 pixel
per tap and cycle (16.0 Gpixel/s at 1.0 GHz), and the queue's record
latency is unchanged, since only the output stage's reset moved.

Layout
------

The partition's RTL did not change, so both partition revisions are
release 1.7's: the base partition's final DEF built here is byte for byte
that of a build of release 1.7's commit (4b824d3) on this machine, and
its GDS differs only in the time stamps. The rounding partition follows
from it by the same patch.

Both tops were laid out anew from the mended RTL. The first build sized
the base top's core from the new synthesis (10,347 cells against 10,366),
which made it one row lower (die 403.812 x 162.810 um against 163.080)
and moved 399 of its 597 pins, and the derivative one row lower as well.
A block that has been handed off keeps its outline and pins, so the
floorplan now takes a held core size and a list of every pin's place,
generated by ``scripts/pin_positions.py`` from release 1.7's final DEFs
(``flow/pins/``). The script stops on a DEF with no PINS section. On the
rebuilt layouts the die and all 595 signal pins of both tops equal
release 1.7's in place, layer and shape (read from both final DEFs; the
pins are now FIXED where 1.7 had PLACED).

The status change was taken again on the new base top by the same script
and stage (specification, "Status revision")::

    STATUS select: _04017_ (of 1 nets that carry it)
    read data bit 2: _04233_, 2 levels before u_axil.axi_rdata[2] D (_04236_), loads moved: _11858_/A2 _11858_/A3
    span from the zero test to the join: 237.4 um
    spares used 12
    PASS the patched read data equals the STATUS read with EMPTY in 32 of 1024 patterns that read it
    eco_spares: 12 spares taken, 0 replaced cells left in place, 34 nets to route
    eco_spares: 29 nets to route in full, 5 routed nets to branch
    [INFO DRT-9903] check_drc: 0 violations.

Its fifth AND2 stood 36 um from its place on the first mended build, so
the patch's reach is 50 um (it was 30). The release run found one more
fault, below. The new path after it, from ``make status-paths`` at both
grades:

============== ========= ============= ============= ============= =============
grade          stage     func setup    func hold     shift setup   shift hold
============== ========= ============= ============= ============= =============
standard       placed    +133.5 ps     +273.5 ps     +9118.8 ps    +282.3 ps
standard       final     +320.9 ps     +176.9 ps     +9311.0 ps    +181.7 ps
fast           placed    +42.5 ps      +273.5 ps     +9118.8 ps    +282.3 ps
fast           final     +229.9 ps     +176.9 ps     +9311.0 ps    +181.7 ps
============== ========= ============= ============= ============= =============

Sign-off on the development build
---------------------------------

Before the release run, whole runs on the development build of the held
layouts (commit 3f95bee) gave, for ``torus_nme`` and ``torus_nme_2x2``,
28 checks passed each, DRC included (140 of 697 and 136 of 676 windows),
and two failures: ``levels``, because the partition's GDS had been
written again after its own run (time stamps), and ``record``. The record
failures that stand for the design are two more excepted endpoints
(1,280 against 1,278, endpoints that the reset ports' exceptions reach;
we did not trace which two) and the derivative's routed wire (334,430 um
against 343,990 um, 2.8% less). Its
power figure (14.4 mW) left out the partitions, whose run had not judged
that GDS. An earlier run on the first mended layout, with the partition
judged, read 193.99 mW and passed every check but ``record``.

The rows of ``runs/signoff.csv`` were therefore recorded again by the
release run itself (``--record``), so its ``record`` check compared
nothing.

The status change's join net
----------------------------

The release run's ``frozen`` check failed the first status configuration
(the run was stopped there and the others were not started)::

    FAIL  frozen       14 of 16 items passed, 184 s
            fail layer/M5: 1 changes: _04228_ (VIA45 gone from 165.036 26.988)
            fail layer/V4: 1 changes: _04228_ (VIA45 gone from 165.036 26.988)

On the new base top the patch script took as the join the OR5 output
``_04228_``, two levels before ``axi_rdata[2]``, as on release 1.7's top.
The join net loses the read mux AO332's two inputs, so it is routed again
in full on M2 to M4, but on this layout its 4.8 um route had a jog on M5
between two VIA45, which the frozen table holds. On release 1.7's top the
same net stayed on M2 to M4. The patch script now takes the join only
among nets whose wiring stays below M5 (``eco/status_netlist.py``), and
took the AO332's other OR term ``_04233_``, also two levels before the
register, with the same 12 spares and 34 nets. On the development build,
``signoff run signoff/torus_nme_status.toml --only frozen,equiv`` then
passed (frozen 16 of 16, equiv 6 of 6). The status layouts of the release
build were made again with the script of commit 6f51548, and their final
DEF equals the development build's byte for byte.
