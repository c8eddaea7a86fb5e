Make signoff
============

``make signoff`` removed both levels' build folders, rebuilt the partition
and the top from synthesis to GDS, ran a whole sign-off of each level and
then the project's own checks (``make checks``). It was run from the
working tree with 8 threads and took 37 minutes: under 3 minutes for the
two flows, 11 for the partition's sign-off, 22 for the top's and 2 for the
project's checks.

Verdicts
--------

::

    SIGNOFF FAIL tap_group (not signed off): 26 passed; failed: gatesim; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL torus_nme (not signed off): 23 passed; failed: design, gatesim, levels, record;
    open: mutants, crossings, ir; not applicable: frozen, antenna, rebuilt, faults

The layouts themselves passed every layout and timing check at both
levels: placement, grid, routing, DRC, LVS, parasitics, slack in both
modes at all three corners, clocks, electrical and the constraint checks.
What failed:

- ``tap_group`` ``gatesim``: from random starts (seeds 1 and 2) the
  testbench's reset check reads the AXI handshake outputs as 11100 at
  edge 8 while the ``cfg_clk`` domain is in reset. In this run only the
  partition is a netlist, and those outputs come from the top's RTL. The
  testbench was being changed while these runs went on (its file changed
  during this one), so the cause is not settled. The same runs passed in
  the second ``make signoff`` below.
- ``torus_nme`` ``design`` and ``gatesim``: pending rows under which
  nothing failed any more (the design file now lists the partition among
  its macros, and the top's gate-level runs passed). Both rows are
  removed.
- ``torus_nme`` ``levels``: the partition's run said FAIL.
- ``torus_nme`` ``record``: setup slack 88.7 ps against 42.2 ps recorded
  by the first whole run. The difference follows the kept port buffers,
  which the first run lacked. The figures were then recorded again with
  ``--only size,placement,routing,slack,power,bench --record`` on the
  same layout. That run counted 28.3 mW of power, the top's own without
  the partitions, so the power row keeps the 175.3 mW of the first whole
  run, which agrees with this run's 175.5 mW.
- Open as listed: ``mutants`` at both levels, the reset crossing and the
  IR drop at the top (see "Top from placement to GDS").

Figures
-------

==================== ============ ============
figure               tap_group    torus_nme
==================== ============ ============
setup slack          +52.5 ps     +88.7 ps
hold slack           +7.6 ps      +8.8 ps
clock latency        155 ps       400 ps
clock skew           18.1 ps      16.3 ps
port register skew   10.6 ps      7.7 ps
IR drop              0.44%        8.42%
power                36.8 mW      175.5 mW
utilization          62.3%        53.9%
placed cells         22,710       24,416
router markers       0            0
DRC markers          0            0
==================== ============ ============

The top's clock figures count its own registers only, and its slack
leaves out the paths inside the partitions.

Project checks
--------------

========================= =========================================================
check                     result
========================= =========================================================
scan, ``tap_group``       pass, 4 chains of 921 to 924 flops, shifted at 100 MHz
scan, ``torus_nme``       pass, 20 chains of 761 to 924 flops
reset X                   pass, 6 runs
flat timing               pass, setup +35.9 ps, hold +7.6 ps
utilization               pass, 62.3% and 53.9% now
SLVT share                pass, 5.4% at most
channels                  pass, 10.03 um widest
clock tree                pass, insertion 444.2 ps at most, skew 67.1 ps at most
clock slew                not applicable, no clock slew limit is set
========================= =========================================================

Nothing in this run is signed off.

Second run
----------

After the stale rows were removed and the top's figures recorded again,
``make signoff`` ran once more (39 minutes). Both layouts came out with the
same cell counts and the same sign-off figures as above. Between the two runs
the testbench was changed again, and its gate-level runs and mutants now
gave other results::

    SIGNOFF FAIL tap_group (not signed off): 26 passed; failed: gatesim; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL torus_nme (not signed off): 26 passed; failed: mutants, levels;
    open: crossings, ir; not applicable: frozen, antenna, rebuilt, faults

- ``tap_group`` ``gatesim`` failed only on its pending row, under which
  nothing failed this time. The row is removed.
- ``torus_nme`` ``mutants`` failed only on its pending row: the testbench
  now catches 96.7% of the drawn mutants at the top. The row is removed.
- ``torus_nme`` ``levels`` follows from the partition's FAIL, and
  ``record`` passed.
- The project's checks passed as before (8 passed, 1 not applicable).

The partition's sign-off was then run once more on its own::

    SIGNOFF FAIL tap_group (not signed off): 27 passed; failed: mutants; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults

Every check passed except on the partition's ``mutants`` row, under which
nothing failed any more, and that row is removed too. No run has yet been
made with the pending list as it now stands. What stays open is the
reset crossing at the top and the top's IR drop.
