Integration notes
=================

These notes are for the chip team that places the two Torus-NME engines
between the alignment block, the defect-merge block and the host. The
ports and their behaviour are in the Torus-NME interface note. What
follows is what the chip around the block must provide.

Clocks
------

- ``clk`` enters at the southwest corner of the block, beside the chip
  PLL. Every sink in the block is reached within 600 ps of the pin (700 ps
  through the clock gate of ``cfg_clk``), so the neighbours balance their
  trees to that insertion.
- The AXI master runs on its own 500 MHz clock from the same source, and
  drives ``cfg_phase`` high in each ``clk`` cycle that ends on a rising edge
  of that clock. Both engines take their ``cfg_clk`` phase from it during a
  chip reset, so one master clock serves both.
- ``cfg_phase`` must alternate during every chip reset. If it stops, the
  configuration clock of an engine in chip reset stops too, or runs at the
  ``clk`` rate, and its configuration domain does not reset.
- The AXI ports are timed against ``cfg_clk`` with 900 ps of the 2 ns cycle
  on each side. The master's clock must rise on the ``clk`` edges that end
  a ``cfg_phase`` cycle.

Resets
------

- ``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, each at
  least 8 ``clk`` cycles long, with ``clk`` running. Both must be asserted
  together at power up (a chip reset), since that is when the phase is
  set.
- The AXI master must be reset with ``cfg_rst_n`` and start no transfer
  while it is asserted, because a handshake on the edge on which the reset
  takes effect is lost.
- A reset of either domain alone leaves the other running, and leaves the
  phase as it was.

Port timing
-----------

============================= ===================================
ports                         budget outside the block
============================= ===================================
``pix_*``, ``cfg_phase``      input 450 ps after ``clk``
``cand_valid``, ``cand_data`` output 400 ps before ``clk``
``cand_ready``                input 400 ps after ``clk``
``axi_*``                     900 ps each way against ``cfg_clk``
============================= ===================================

Budgets count from the mean clock arrival at the block's port registers.
Every input is driven by the equivalent of a BUFx4 cell and every output
loaded with 5 fF in the block's constraints.

Software
--------

- The maps are not initialized by any reset. Clear them with
  ``CTRL.CLEAR``, or write every word, before the first scan.
- Configure while the engine is stopped and drained (``STATUS.BUSY`` = 0).
  A configuration or map access at any other time ends with SLVERR.
- Start the pixel stream after the response to the write that sets
  ``CTRL.RUN``, and clear ``RUN`` after the last pixel.

Power and layers
----------------

The block uses M1 to M7 for signals. M8 and M9 carry its power grid, which
the chip's bumps feed on a 50 um pitch. Its static drop share is 2.5% at
the top level and 0.5% inside each partition.
