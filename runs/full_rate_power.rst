Full-rate power breakdown
=========================

Release 1.5 signs off power in the workload run's full-rate window: the
run's edges 516 to 3,014, in the learning scan, on each of which every
tap takes a pixel (515.5 to 3,013.5 ns at 1.0 GHz, 468.59 to
2,739.27 ns at 1.1 GHz). The window is named by the testbench's figures
``power_from_ns`` and ``power_to_ns`` and read by the sign-off's own
power check. The figures below come from the whole sign-off runs with
``--record`` on the build of commit 3462dda, whose final DEFs equal the
release build's (``make power-breakdown`` on each run folder). Release 1.4's
figures are its release build's over the whole run (run record "Release
1.4 sign-off"). The 1.5 layouts over the whole run come from ``make
power-whole-run``, the sign-off's power check on a copy of each
configuration without the window.

Totals
------

=========================================== ============ ============ ============ ============
figure                                      tap_group    tap_group    torus_nme    torus_nme
                                            1.0 GHz      1.1 GHz      1.0 GHz      1.1 GHz
=========================================== ============ ============ ============ ============
release 1.4 layouts, whole run              18.42 mW     20.21 mW     90.87 mW     99.71 mW
release 1.5 layouts, whole run              18.44 mW     20.23 mW     90.64 mW     99.45 mW
release 1.5 layouts, full-rate window       44.91 mW     49.35 mW     193.99 mW    213.16 mW
rounding revision, full-rate window         44.95 mW     49.39 mW     194.12 mW    213.30 mW
=========================================== ============ ============ ============ ============

The top's totals hold its four partitions at their own runs' power.
The layouts changed little in power between 1.4 and 1.5 (0.02 mW in the
partition over the whole run), so the step from the whole run to the
window is the load: 2.4 times in the partition and 2.1 times at the top.

By group
--------

Partition, in mW at 1.0 / 1.1 GHz:

========================================= ================ ================
group                                     1.4, whole run   1.5, window
========================================= ================ ================
RAMs, Liberty clock pins                  3.24 / 3.56      21.52 / 23.67
RAMs, stated power and other pins         12.01 / 13.21    12.08 / 13.29
clock tree buffers                                         2.50 / 2.75
clock gates                                                0.04 / 0.05
register clock pins                                        4.10 / 4.51
clock network in all                      1.76 / 1.94      6.65 / 7.31
registers, other than the clock pin       0.34 / 0.37      1.63 / 1.79
logic of synthesis                        0.35 / 0.39      2.19 / 2.41
of it: pipeline into P4, P5, P6                            0.46, 0.37, 0.89 (1.0 GHz)
cells added by the layout                 0.16 / 0.18      0.30 / 0.32
leakage                                   0.56             0.56
total                                     18.42 / 20.21    44.91 / 49.35
========================================= ================ ================

The top's own cells, in mW at 1.0 / 1.1 GHz (the partitions add
73.67 / 80.82 mW over release 1.4's whole run and 179.66 / 197.42 mW in
the window):

========================================= ================ ================
group                                     1.4, whole run   1.5, window
========================================= ================ ================
RAMs, Liberty clock pins                  0.16 / 0.18      1.04 / 1.15
RAMs, stated power and other pins         6.00 / 6.60      6.01 / 6.61
clock network in all                      5.42 / 5.97      4.29 / 4.72
registers, other than the clock pin       1.53 / 1.68      0.81 / 0.89
logic of synthesis                        1.53 / 1.69      0.72 / 0.80
cells added by the layout                 2.26 / 2.48      1.17 / 1.29
leakage                                   0.29             0.29
own total                                 17.19 / 18.89    14.33 / 15.74
========================================= ================ ================

The top's own power is lower in the window than over the whole run.
The bin keys' gated registers are shut throughout the window (their gates
are open in 85% of the whole run's cycles), and the AXI and map-bridge
logic, which works through the host's map clearing and read-back, stands
still during the scan.

Clock gates in the window
-------------------------

Every gate's enable duty is the share of the window's edges with the
enable high, from the sign-off's activity:

====================================== ============ ============ ============
clock gate                             registers    duty, 1.4    duty, 1.5
                                                    whole run    window
====================================== ============ ============ ============
partition ``g_tap[*].u_map.u_access``  RAM pins     0.150        1.000
partition ``g_tap[*].u_pipe.u_datapath`` 817        0.142        1.000
partition ``u_cfg.u_load_gate``        171          0.853        0.000
partition ``u_map_port.u_request``     43           0.017        0.000
top ``u_binkey*.u_hold_gate``           150 each     0.853        0.000
top ``u_cand_queue.u_ram_*.u_access``  RAM pins     0.015        0.097
top ``u_cand_queue.u_stage_gate``      192          0.028        0.180
top ``u_clkgen.u_phase_gate``          528          0.500        0.500
====================================== ============ ============ ============

At full rate every RAM reads and writes on every edge and every pipeline
stage holds a pixel, so the gates that release 1.4 added or kept are open
throughout, and only the configuration and map-request gates are shut.
The gates save power only while the engine waits.

Stopped and running
-------------------

The step between a stopped engine and one running at full rate was not
measured. The workload run has no stretch in which the engine is stopped
and the host is quiet, because the host clears and reads the maps and
writes the configuration between scans, and the sign-off reads only the
named window. The whole-run figures above are an average over such host
traffic and the scans, not a stopped engine.

Worth taking later
------------------

The full-rate breakdown points a later power job at these groups, largest
first (the specification's "Power", "Worth taking at full rate"):

- the RAMs' clock pins (21.5 mW a partition), which only a macro that
  charges less per edge would lower, and whose figure rests on the view
  that stands in for the real macro;
- the register clock pins and the tree (6.6 mW a partition), where the
  stage registers that hold configuration or rarely change in the window
  (``thr_sq_p5``, ``product_carry_p6``, the variance history) take about
  0.9 mW behind the pipeline's single gate;
- the pipelines' square and variance logic (1.7 mW a partition);
- at the top, the clock network (4.3 mW), where 57% of the register bits
  stand outside any gate and their clock pins take 2.4 mW, and the setup
  repair's buffers (0.7 mW).

Not checked
-----------

- Glitch power: the activity comes from a run without cell delays.
- Every RAM figure rests on the RAMs' stated power and typical-only view.
- Power at the slow or fast corner: the sign-off reads the typical one.
