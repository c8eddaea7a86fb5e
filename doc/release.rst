Release 1.0
===========

Release 1.0 of Torus-NME is the design as signed off at commit ed16dc8,
with the release bars applied to that build, and again by ``make signoff``
at commit 33fa1f8. The commits between change only documents, run records
and the log folder of ``make signoff``. The
repository holds one design in two revisions, both built by ``make``:

- the base revision, which truncates in the mean and variance updates, and
- the rounding revision, which rounds to nearest with halves up, taken as
  a gate-level ECO on the base revision's routed partition.

A chip build takes the base revision unless it asks for the other (see
"Revisions" in the integration notes), because the rounding revision moves
detection thresholds that installed tools have already qualified. Both
ship.

What is signed off
------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
ed16dc8 with an empty build folder, and ``signoff run --release`` then ran
on each configuration of that build (run record "Release sign-off"). The
target rebuilt every level of both revisions from RTL to GDS, ran the
sign-off command on each configuration, the partition before its top, and
then the project's own checks on both revisions.

================= ===================== ============== ==============================
configuration     level                 recorded run   release bars
================= ===================== ============== ==============================
``tap_group``     partition, base       SIGNOFF PASS   SIGNOFF PASS, 29 passed
``torus_nme``     top, base             SIGNOFF PASS   SIGNOFF PASS, 30 passed
``tap_group_eco`` partition, rounding   SIGNOFF PASS   SIGNOFF PASS, 30 passed
``torus_nme_eco`` top, rounding         SIGNOFF PASS   SIGNOFF PASS, 31 passed
================= ===================== ============== ==============================

The main figures, slow-corner setup and fast-corner hold slack: +54.2 and
+7.9 ps (base partition), +60.0 and +8.7 ps (base top), +35.2 and +7.8 ps
(rounding partition), +60.0 and +8.7 ps (rounding top). The rounding ECO
added 70 cells to the partition and moved none (36 removed, 21 swapped to
SLVT), against a budget of 250.

The project's own checks: 9 passed, 0 failed on the base revision and
9 passed, 0 failed, with the rounding top's GDS equal to the base's outside the partition on the rounding revision.

What is open
------------

- Figures that rest on the RAM's typical-only view are estimates.
- The block has about 113,400 placed cells against the plan's 106,000,
  mostly design-rule and hold buffers at the top.
- Hold slack is the thinnest margin: +7.8 ps in the partition and +8.1 ps
  flat.
- The sign-off's frozen check of the rounding top reads its netlist only.
  The project's comparison of the merged GDS against the base's stands in
  for the top's layout.
- In the recorded run, ``make signoff`` itself ended with an error, because
  a clean clone had no build folder for its log when the first level
  started. Every run in it passed. Commit 45476cc makes the folder first,
  and a second clean run at commit 33fa1f8 ended with exit 0 and the same
  figures.

signoff/pending is empty.

What the hand-off contains
--------------------------

``make handoff`` builds the views of both levels and both revisions from
their final databases, into ``build/handoff/base`` and
``build/handoff/eco``, and points ``build/handoff/chip`` at the revision
that ``REVISION`` names (``base`` by default). For each level it writes the
GDS, the LEF abstract, Liberty at the SS, TT and FF corners, the netlist,
the SPEF and the SDC of the functional and scan shift modes. The
integration notes list how each view is made and which figures are
estimates, because the RAM has a typical view only. No view is kept in the
repository. The RTL, the testbench, the constraints, the flow and the ECO
script that build them are.
