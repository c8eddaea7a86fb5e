Power breakdown of release 1.3
==============================

Release 1.4 must bring the sign-off's power on the bench's workload down to
35.5 / 39.0 mW for ``tap_group`` and 169.0 / 186.0 mW for ``torus_nme`` at
1.0 / 1.1 GHz. Release 1.3 signed off at 36.83 / 40.46 mW and 174.96 /
192.22 mW. This record splits those figures into groups that a design
change can act on. Every figure below comes from the sign-off folders of
the release 1.3 build of commit 03594c7, read with
``make power-breakdown POWER_BREAKDOWN_SIGNOFF=<build>/signoff POWER_BREAKDOWN_BUILD=<build>``
for the four base configurations. No layout and no sign-off was run for
it, and the rounding revision was not broken down.

How the sign-off's total is made
--------------------------------

The power check runs the workload (``test=workload``, seed 1) on the final
netlist, annotates every pin's toggle rate and duty, and asks the timer for
each instance's internal, switching and leakage power with the extracted
parasitics, at the typical corner in mode ``func``. Glitches are not
counted. To the sum of its instance table the check adds the
specification's stated power of each RAM (3.0 mW at 1.0 GHz, 3.3 mW at
1.1 GHz), and at the top the partition's own figure once for each of the
four placements. The script rebuilds each total from these parts and stops
unless it equals the recorded ``power_mw`` within 0.001 mW. It did so in
all four configurations.

The RAMs' Liberty power is almost all clock pin. The typical-only view of
``fakeregfile_128x64`` charges 1.345 pJ on every edge of ``rclk`` and of
``wclk`` whatever the enables do, so each RAM draws 2.69 mW a pin at
1.0 GHz from a clock that never stops. Every RAM figure here rests on
that view and on the stated power, and is an estimate.

Method
------

``scripts/power_breakdown.py`` reads the sign-off folder of one
configuration (``report.json``, ``power/instances.tsv``,
``activity/activity.tcl``, ``layout/final.v``), the level's synthesized
netlist and the cell and partition LEFs. It fails on a missing file, an
unparsed line, an instance that the netlist and the power table do not
share (taps, end caps and fill, which the netlist leaves out, aside), a
total that does not match, and groups that do not add up to the table's
total. ``make check-power-breakdown-case`` gives it a power table that
lacks one instance of the netlist and expects::

    power_breakdown: FAIL case: netlist instance _2_ missing from instances.tsv (1 in all)

Each instance goes into exactly one group. Leakage of every cell and RAM
forms one group of its own, and the others hold internal plus switching
power. A cell's switching power is that of the net it drives.

- RAMs: clock-pin power from the Liberty energy of ``rclk`` and ``wclk``
  times their toggle rate, the rest of the RAM's Liberty power, and the
  stated power.
- Clock network: buffers named ``clkbuf_*``, ``clkload*`` and
  ``delaybuf*`` (``clkbuf_ram_*`` included), the ICG cells, and the
  registers' clock pins.
- Register clock pins come from a second power session
  (``scripts/power_clock_pins.tcl``) on the sign-off's own database,
  parasitics and annotation, in which every register pin but ``CLK`` keeps
  its duty and stops toggling. We checked it against the sign-off on the
  registers whose other pins all stand still in the workload (248 in the
  partition, 829 at the top). There the sign-off's internal power is the
  clock pin's alone, and the two agree exactly.
- Combinational cells of synthesis (flat names such as ``_12345_``) are
  attributed to the units whose registers, RAM pins or ports their output
  reaches through combinational logic, split evenly between units where it
  reaches several. Buffers added by the layout are traced through. A
  register's unit comes from its name, and inside a tap pipeline from its
  stage (``*_p4``, ``*_stage[6]``, ``flag`` is P7, stages above 7 are the
  write-back history). Cells that synthesis instantiated by name (test
  clock mux, reset bypass) go to their own unit.
- Cells added by the layout keep the name rules of the cell breakdown
  (``scripts/cell_breakdown.py``, imported). Spare flops count as spares.

The sign-off's own groups come out of the same instances. Its macro group
equals our RAMs with their leakage, stated power and partitions, its clock
group our clock buffers and ICGs, its sequential group our registers, and
its combinational group the rest. They match exactly in the partition. At
the top 0.001 mW moves from the sign-off's clock group to our
combinational group, which is the test clock mux ``u_clkgen.u_test_mux``
(1.4 uW) that the sign-off counts as clock network.

Results
-------

Partition ``tap_group``, one placement (mW and share of the sign-off's
total):

=========================================== ============== ==============
group                                       1.0 GHz        1.1 GHz
=========================================== ============== ==============
RAMs, clock pins (Liberty)                  21.520  58.4%  23.674  58.5%
RAMs, other pins (Liberty)                   0.012   0.0%   0.014   0.0%
RAMs, stated power (4 RAMs)                 12.000  32.6%  13.200  32.6%
clock tree buffers                           0.876   2.4%   0.964   2.4%
clock gates                                  0.022   0.1%   0.024   0.1%
register clock pins                          0.981   2.7%   1.079   2.7%
registers, other internal                    0.247   0.7%   0.272   0.7%
registers, output switching                  0.088   0.2%   0.097   0.2%
combinational, tap pipeline P1 to P8+        0.308   0.8%   0.339   0.8%
combinational, map RAM pins                  0.036   0.1%   0.039   0.1%
combinational, map port and config copy      0.006   0.0%   0.007   0.0%
layout cells (ports, repair, hold)           0.170   0.5%   0.187   0.5%
leakage (RAMs 0.516)                         0.559   1.5%   0.559   1.4%
total                                       36.826         40.455
=========================================== ============== ==============

In the tap pipeline the logic into P6 (0.123 mW) and P4 (0.065 mW) leads.
Spares, ties, scan-enable buffers, taps and fill draw nothing measurable.

Top ``torus_nme`` (the four partitions at their own run's figure):

=========================================== ============== ==============
group                                       1.0 GHz        1.1 GHz
=========================================== ============== ==============
partitions, 4 x ``tap_group``               147.303 84.2%  161.820 84.2%
queue RAMs, clock pins (Liberty)             10.760  6.1%   11.837  6.2%
queue RAMs, other pins (Liberty)              0.001  0.0%    0.001  0.0%
queue RAMs, stated power (2 RAMs)             6.000  3.4%    6.600  3.4%
clock tree buffers                            2.277  1.3%    2.505  1.3%
clock gates                                   0.036  0.0%    0.040  0.0%
register clock pins                           2.986  1.7%    3.285  1.7%
registers, other internal                     0.960  0.5%    1.057  0.5%
registers, output switching                   0.536  0.3%    0.590  0.3%
combinational, bin key                        0.919  0.5%    1.011  0.5%
combinational, spine                          0.316  0.2%    0.348  0.2%
combinational, partition inputs               0.155  0.1%    0.170  0.1%
combinational, other units                    0.030  0.0%    0.034  0.0%
setup repair buffers                          1.511  0.9%    1.662  0.9%
hold buffers                                  0.620  0.4%    0.682  0.4%
port and design-rule buffers                  0.265  0.2%    0.291  0.2%
leakage                                       0.289  0.2%    0.289  0.2%
total                                       174.964        192.221
=========================================== ============== ==============

The full tables, with every unit and tap stage, are in
``build/power_breakdown/NAME.txt``.

Clock gates
-----------

In the partition 3,482 of 3,693 register bits (94%) are behind a gate, at
the top 1,320 of 3,057 (43%). Figures at 1.0 GHz:

====================================== ========= =========== ===================
gate                                   registers enable duty gated registers, mW
====================================== ========= =========== ===================
``g_tap[0..3].u_pipe.u_datapath_gate``  817 each       0.142      0.204 to 0.208
``u_cfg.u_load_gate``                        171       0.853               0.180
``u_map_port.u_request_gate``                 43       0.017               0.001
``u_binkey0..3.u_hold_gate``            150 each       0.853          0.160 each
``u_cand_queue.u_stage_gate``                192       0.028               0.009
``u_clkgen.u_phase_gate``                    528       0.500               0.332
====================================== ========= =========== ===================

The datapath gates follow ``tap_valid`` (duty 0.141). The configuration
copy and the bin keys' threshold registers are loaded in 85% of cycles,
because ``cfg_load`` is high whenever the map bridge sees the engine idle
(``~busy_next``), although their values change only after a register
write.

Registers clocked while their value stands still
------------------------------------------------

Free-running registers whose output toggles in under 2% of cycles, by
register name (taps and groups folded), at 1.0 GHz:

============================================ ==== =========== =====
register group                               bits Q per cycle    mW
============================================ ==== =========== =====
``u_collect.rec_data``                         61      0.0011 0.076
``u_collect.index_q``                          45      0.0008 0.056
``g_tap[*].u_pipe.valid_stage``                40      0.0001 0.048
``u_map_bridge.map_req_wdata``                 32      0.0000 0.040
``u_map_port.map_rsp_rdata``                   32      0.0088 0.039
``g_tap[*].u_pipe.update_stage``               28      0.0002 0.034
``g_tap[*].u_pipe.detect_stage``               20      0.0004 0.024
``u_collect.flag_near_q`` and ``flag_far_q``   32      0.0020 0.040
``u_cand_queue.drops``                         16      0.0000 0.020
============================================ ==== =========== =====

The fifteen largest groups hold 0.16 mW in the partition and 0.31 mW at
the top. The pixel path is the opposite case. The ingress and spine
registers (1,120 bits) are clocked in every cycle and toggle in 46% of
them, while the partitions take a valid pixel in only 14%.

What to recover
---------------

The RAM clocks dominate. The four map RAMs' clock pins are 58% of the
partition, and with the stated power the RAMs make 91%. The map RAMs'
enables are high in about 14.5% of cycles (``ren_in`` 0.145 to 0.146,
``wen_in`` 0.141 to 0.146) and the queue RAMs' in 0.8%. Gating ``rclk`` with ``ren_in`` and
``wclk`` with ``wen_in`` through an ICG each would leave the clock pins
toggling only at the enable's duty. From the Liberty energy and the duties
above, that saves 18.40 mW in each partition at 1.0 GHz (20.25 at 1.1)
and 10.68 mW (11.75) on the two queue RAMs, so about 84.3 mW (92.7) at the
top. The eight new gates cost a few microwatts each, as the existing ones
show. The partition would land near 18.4 / 20.2 mW and the top near
91 / 100 mW, well inside the goals, which gating the RAMs alone reaches.
The model's check of a read and a write of one word on one edge reads
``wclk`` at the rising edge of ``rclk``. With two gated clocks it only
sees the write when both gates switch in the same time step, so that
check must still be seen to fire in simulation after the change.

Smaller gains, each an estimate from this workload:

- Ingress and spine. Their registers (2.48 mW with 1.28 mW of clock pins),
  the spine's and bin keys' logic (1.24 mW) and the partition inputs
  (0.16 mW) work in every cycle, but their pixels reach a partition in 14%
  of them. Holding them while the engine is stopped would save up to about
  3 mW at the top, and some of the 1.5 mW of setup repair buffers that lie
  on these nets. The ingress already drops every pixel while ``run_q`` is
  low (``port_valid`` is ``pix_valid`` and ``run_q``), so enabling its data
  registers with ``run_q`` changes no valid pixel. The bench's per-cycle
  comparison must confirm that.
- Configuration loads. A ``cfg_load`` pulse after a write, in place of a
  level, would close ``u_cfg.u_load_gate`` and the bin keys' hold gates
  almost always, which saves up to 0.18 mW in each partition and 0.64 mW in
  the top's bin keys.
- Quiet registers. Gating the groups above saves at most 0.16 mW in each
  partition and 0.31 mW at the top.
- Leakage is 0.56 mW in the partition, of which the RAMs hold 0.52, and
  0.29 mW at the top. Threshold swaps cannot gain anything that matters.

Not done
--------

- No layout or sign-off run was made, so every gain above is an estimate
  from the release 1.3 activity and the RAMs' typical Liberty view.
- The rounding revision's configurations were not broken down. Its
  recorded sign-off figures differ from the base by at most 0.02 mW.
- Glitch power is not in the sign-off's figure, so it is not here either.
- The ICGs' own cost after gating the RAMs is taken from the existing
  gates, not computed.
