RTL restructuring
=================

The first RTL that passed the whole testbench is the first freeze: commit
e8e5412, the partition's RTL on top of the top level's (8bf4a7a). Every
change to the RTL after it is listed here against that freeze, with the
evidence that it is cycle-exact and that no latency grew.

The mean and variance loops were designed for speed before the freeze
(both forward candidates computed and selected at the end, the shift
select decoded once in ``group_cfg``, each loop summed as one
multi-operand addition), so placed timing at the slow corner was within
the plan's 5% of the period from the first placement (+59 ps in the
partition, +128 ps at the top). No timing restructuring has been needed
since.

Changes after the first freeze
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - commit
     - change
     - evidence
   * - 8bf24f6
     - The reset synchronizers' test bypass is built from fixed cells
       (``nme_testmux``), because synthesis had merged it into a gate that
       the raw ``rst_n`` also fed in functional mode, which the sign-off's
       crossing check reported.
     - Not a timing change. The functional path is unchanged with
       ``test_mode`` at 0. The twelve bench runs pass unchanged
       (``make bench``), and no latency moved.
   * - 64dcfa8
     - Rounding revision, as ``eco/rounding.patch`` on a copy of the
       sources: in ``tap_pipe`` the mean step's carry becomes
       ``~(half & below)`` and the variance step's carry gains the half
       term. Reason: the functional ECO of the requirements, round to
       nearest in place of truncation. No register, port or stage changes.
     - The bench runs pass on the patched copy (``make eco-bench``). The
       patched partition's netlist is proved equal to the patched RTL
       (``make eco-equivalence``, exit 0). Latencies are those of the base
       revision, since the patch only changes carry terms inside P3 and P5.
   * - ffd0a58
     - The RAM wrapper ``nme_ram_128x64`` gates both clock pins of its
       macro with one ICG, open when the macro reads or writes
       (``rd_en | wr_en`` as they reach the macro), forced open by the test
       enable, which the partition and the queue connect to ``scan_en``.
       Reason: the power breakdown of release 1.3 put 21.5 of the
       partition's 36.8 mW in the RAMs' clock pins, charged on every edge
       while the engine takes a pixel in 14% of the workload's cycles
       (run record "Power breakdown of release 1.3").
     - Cycle-exact: on an edge with both enables low the macro neither
       reads nor writes, and its read port keeps its output, so removing
       the edge changes no state. No register, stage or latency changes.
       The wrapper's test drives every combination of the enables through
       the gate and fails on the ungated wrapper (``make check-ram-gate``
       and ``make check-ram-gate-case``). The locked bench passes
       unchanged on the RTL and on both netlists, the netlist is proved
       equal to the RTL, and the scan and crossing checks pass as before
       (sign-off ``bench``, ``gatesim``, ``rtl``, ``equiv``,
       ``structure``, ``crossings``; run record "Power recovery").

Release 1.3 changes no RTL. The fast grade closes by building every
layout at 0.909 ns, with a loop margin in the partition's setup repair.
Two restructurings of ``tap_pipe`` for the rounding revision's carries were
built and dropped: the two forward candidates' low sums built apart (the
die grew past its goal) and a copy of the gap-1 register for the low sum
(synthesis built the low sum as ripple adders, and the patch's loads cost
up to about 100 ps). Run record "Rounding revision at 1.1 GHz".

Release 1.4 changes the RAM wrapper for power (the row of ffd0a58 above),
and ``tap_group`` and ``nme_cand_queue`` connect its new test enable to
``scan_en``. Every other RTL file is as frozen.

RTL freeze
----------

The RTL is frozen at commit 8bf24f6. A later change to rtl/ needs a reason
from a sign-off report, a review finding or a failing test, written in its
commit message and in the table above. The rounding revision is not an
RTL change of the base design: it is a patch applied to a copy, so
``make`` still rebuilds the base database from rtl/ as frozen.
