Rounding patch script and the hash salt
=======================================

The rounding revision's gate-level patch is found by
``eco/rounding_netlist.py``, which simulates the base partition's netlist
from random register states, and ``eco/spare_map.py`` maps it onto the
base layout's spares. In the release 1.7 run the patch on the routed base
followed Python's hash salt: with salts 0 and 1 it took 81 cells, with 2
and 3 it refused the base (run record "Release 1.7 sign-off")::

    rounding_netlist: FAIL tap 1 mean carry _13047_ also reaches register g_tap[2].u_pipe.mean_stage[4][0] through gates that make it again outside its net, and no set of their pins can take the new carry, so this base cannot take the patch; cells outside the carry logic that read the nets of its last gates: _29277_ (AND3x1_ASAP7_75t_L), rebuffer114 (INVx1_ASAP7_75t_L), ...

The Makefile then fixed the salt for every script of the build. Every run
below reads release 1.7's build (partition final netlist and DEF, global
placement, stitched placement and the synthesis register record), with the
Makefile's commands, libraries, reach of 35 um and budget of 250, in a
folder with the Makefile's paths so that the outputs' first lines match.
No layout was built.

Cause
-----

The random states were drawn by iterating the set of source nets, so the
salted string hash decided which net got which random word. The patch
follows those states at one place: the search for loads that make a carry
a second time. It tries every cell that reads a net up to two cells back
from the carry, and takes a pin whose cell gives the same outputs with the
carry on it and other outputs with the inverse.

On the routed base one of those nets is a buffered configuration net
(``net1203``, inverted by ``rebuffer114`` as ``net114``) that pipeline 2's
mean carry logic also reads, on pin C of the AND5 ``_29276_``. The AND5's
other four inputs are all 1 in only 1 to 7 of the 4,096 states (seeds 1 to
11), so the test above can pass by chance:

- with the states of salts 2 and 3 the AND5 was taken on the carry, and
  the cut check, which cuts only pipeline 1's carry, then broke pipeline
  2's mean register, so the script refused the base,
- with the states of name order and seed 1 it was taken on the
  complement, giving an 82nd cell, an inverter whose only load is a pin of
  ``_29276_``, which the same patch removes as pipeline 2's replaced
  carry logic. The simulation check passed, because the removed cell
  drives nothing, and the spare mapping moved four other cells,
- with the states of salts 0 and 1 it was not taken, which gave release
  1.7's 81 cells.

The placements have no load that makes a carry again, and gave one patch
under every salt.

Fix
---

- The random states are drawn in net name order, so they follow the seed
  and the netlist alone.
- A load that makes the carry again must feed a register that the cut of
  that carry breaks, so the search takes only cells in the fan-in of those
  registers. Pipeline 2's AND5 feeds no register of pipeline 1.
- The operand nets of the anchors are taken in name order. Their
  coordinates are integers, so the sum did not depend on it.
- The Makefile no longer sets ``PYTHONHASHSEED``.

We read the rest of both scripts and of the modules that they import (the
Liberty and netlist readers) for iteration that can reach an output.
Carry nets are sorted by polarity and name, operands by distance and name,
spares by span and name, and cuts, registers and removed cells by name. The
remaining sets serve only for membership or for fixed points (cones and
dead cells), the simulation order is a topological order of the netlist's
instance order, and the netlist reader iterates no set.

Results
-------

Cells added (spares taken) on the routed base, salts 0 to 3, seed 1:

========================================= ========== ========== ========== ==========
scripts                                    salt 0     salt 1     salt 2     salt 3
========================================= ========== ========== ========== ==========
release 1.7 (set order)                    81 (81)    81 (81)    refused    refused
name order alone                           82 (82)    82 (82)    82 (82)    82 (82)
name order and the limited search (now)    81 (81)    81 (81)    81 (81)    81 (81)
========================================= ========== ========== ========== ==========

On the global and the stitched placements every row gave 83 cells (83
spares on the stitched placement) under every salt. With the present
scripts the four salts gave byte-identical outputs on each base: patch,
report and spare patch on the routed base, patch, report and anchors on
the global placement, and patch, report and spare patch on the stitched
placement.

Pattern seeds 1 to 8 under salt 0, routed base:

========================================= ==================================================
scripts                                    result
========================================= ==================================================
name order alone                           82, 81, refused, refused, 81, 81, refused, 81
name order and the limited search (now)    81 for every seed, the same patch
========================================= ==================================================

Against release 1.7's build, the present scripts write the same bytes as
its ``rounding_patch.tcl``, ``rounding_patch.txt``, ``spare_patch.tcl``,
``spare_patch.txt``, ``4_global_place.anchors``, ``4_global_place_patch.tcl``
and ``4_global_place_patch.txt``. The patch, the 81 spares of 608 that it
takes and the anchors are unchanged, so the rounding revision need not be
rebuilt for this change.

Continuous integration
----------------------

``make ci-eco-patch-order`` finds the patch and its spare mapping on the
stitched placement under salts 1 and 2, one after the other, and compares
the outputs. It took 19.4 s. ``make check-eco-patch-order-case`` runs it on
a copy of the script that writes the removed cells in set order, and
failed as it must after 22.5 s::

    > retire_cell {_29277_}
    patch order: FAIL the outputs differ between salts 1 2

``ci-eco-patch``, ``check-eco-patch-case``, ``check-eco-rebuilt-case``,
``ci-spare-map`` and ``check-spare-map-case`` pass with the present
scripts.

Open
----

- Release 1.7's scripts give the same outputs under salts 0 to 3 on the
  stitched placement and on the three edited netlists of the rebuilt-carry
  cases, so this comparison would not have caught the fault. It catches an
  order dependence that changes the stitched placement's patch. The fault
  showed on the routed netlist alone, which the CI does not build.
- The search still decides from random states inside a pipeline. A pin
  that the states sensitize rarely, in a cell that feeds a broken
  register, could still be taken by chance, and the simulation check does
  not see a move onto a cell that the patch removes.
- With the salt free again, every other Python script of the build runs as
  it did before release 1.7's run. They were searched for set iteration
  but not read in full.
- No layout, equivalence or sign-off run was made, since the outputs are
  those of release 1.7.
