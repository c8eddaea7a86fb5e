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

Release 1.3 changes no RTL. The fast grade closes by building every
layout at 0.909 ns, with a loop margin in the partition's setup repair.
Two restructurings of ``tap_pipe`` for the rounding revision's carries were
built and dropped: the two forward candidates' low sums built apart (the
die grew past its goal) and a copy of the gap-1 register for the low sum
(synthesis built the low sum as ripple adders, and the patch's loads cost
up to about 100 ps). Run record "Rounding revision at 1.1 GHz".

RTL freeze
----------

The RTL is frozen at commit 8bf24f6. A later change to rtl/ needs a reason
from a sign-off report, a review finding or a failing test, written in its
commit message and in the table above. The rounding revision is not an
RTL change of the base design: it is a patch applied to a copy, so
``make`` still rebuilds the base database from rtl/ as frozen.
