Rounding patch on near-identical bases
======================================

The rounding revision is mapped onto the spares of whatever base the flow
builds, so the patch script (``eco/rounding_netlist.py``) must find a
correct patch on every base. On two of the five near-identical bases of
the run record "Rounding revision at 1.1 GHz" (section "Held route on
changing bases"), the partition's spares stage with the generic clusters'
grid one site west and two sites east, it stopped before any routing::

    rounding_netlist: FAIL the patched netlist is wrong: register g_tap[1].u_pipe.variance_stage[6][0] differs from the rounding revision; register g_tap[1].u_pipe.variance_stage[6][10] differs ...

We rebuilt those bases and found the cause in the base netlist, which the
script did not allow for. Every base below is the partition's flow of
commit e671a47, built with ``make THREADS=4 final-tap_group`` in a scratch
copy whose spares stage moves the grid's bins, as in the run record
"Placement repair: outcome from its inputs". The copies are not part of
the project. Each base ended with the setup and hold figures that the
earlier record gives for it, so we take them for the same bases.

Cause
-----

The carry of pipeline 1's variance loop (bit 0) is made by an OR3
(``_07423_`` from ``_07391_``, ``_07422_`` and ``_07414_``). On the
release base a NAND2 (``_25540_``) reads it together with the low bit of
the sum, and its output feeds the adder's bit 1. On both failing bases the
setup repair of the clock tree stage had rebuilt that NAND2 together with
the OR3 as an OR2 of ``_07391_`` and ``_07422_`` and an OAI21 that takes
the OR2's output and ``_07414_`` on A1 and A2. The carry is therefore made
twice: on its net, for the OA21 of bit 0, and again inside the OAI21, with
no net of its own. The repair rebuilt 45 to 109 cones in that stage on
each of the six bases, and only these two took in the carry's last gate.
The tool's log lines are in ``tools/logs/carry_rebuilt.log``.

The script finds each carry as the one net whose simulated values are the
carry's, and moves that net's loads to the new carry. The OAI21 is no load
of the carry net, so it kept adding the truncating carry into bit 1 and
upward, and the simulation check of the patched netlist failed at
``variance_stage[6][0]`` and the bits above it. The check did its work,
but it named a mismatch rather than the cause. The script's seeds 2 and 3
failed alike on the second base.

Fix
---

- After the carries' loads are found, the script cuts every carry at the
  pins that move to the new carry and drives them from random values. The
  loop registers must then take the RTL's sums at those carry values, and
  every other register its base value. This is one more simulation, and
  on a base where it passes the patch is the same as before.
- Where a carry fails that check, the script searches the loads of the
  nets up to two cells back from the carry (and of logic made from those
  nets alone) for a cell that gives the same outputs with all of those
  pins on the carry, or on its complement, and other outputs with them on
  the inverse. Those pins move to the new carry together, through an
  inverter of the patch for the complement. On the failing bases that is
  the OAI21's A1 and A2. The OR2 then drives nothing and is left placed
  with the replaced logic.
- If the check still fails, the script stops and names the carry, the
  first register that it reaches, and the gates outside the carry logic
  that read its last nets. For example, with the NAND2 spread over three
  AND2 gates and a NOR3::

      rounding_netlist: FAIL tap 1 variance carry bit 0 _07423_ also reaches register g_tap[1].u_pipe.variance_stage[6][0] through gates that make it again outside its net, and no set of their pins can take the new carry, so this base cannot take the patch; cells outside the carry logic that read the nets of its last gates: case_and0 (AND2x2_ASAP7_75t_L), case_and1 (AND2x2_ASAP7_75t_L), case_and2 (AND2x2_ASAP7_75t_L), _25534_ (AO222x2_ASAP7_75t_L)

- Where a carry is made on a second net (a cloned gate, or the complement
  built apart), the script takes the first net in true polarity and lets
  the cut find the other, where it used to stop with "expected one net
  that makes the carry".

The simulation check of the patched netlist is unchanged and still runs
last. ``make check-eco-patch-case`` still shows it failing on a wrong
cell.

Results
-------

Patch is the script's report on the base's final netlist, with the
script of e671a47 (before) and of this change (after). Route is ``make
gds-eco-tap_group``: nets routed in full and branched, released held
nets, router markers outside one branch net after the last route, and
markers in the spliced layout. Timing is at 0.909 ns: the base's
``13_final.log``, and the rounding partition's sign-off ``timing`` group
(``signoff run signoff/tap_group_eco_fast.toml --only timing``, SIGNOFF
PARTIAL with 8 checks passed).

.. list-table::
   :header-rows: 1

   * - base
     - base setup / hold
     - patch before
     - patch after
     - route
     - rounding setup / hold
   * - grid as built (release base)
     - +27.3 / +5.1 ps
     - 82 cells, 19 loads moved
     - the same edits
     - not run (221 and 64 to route)
     -
   * - grid one site west
     - +32.9 / +5.2 ps
     - stops: ``variance_stage[6][0]`` of pipeline 1 differs
     - 82 cells, 20 loads moved (OAI21 A1, A2)
     - 227 (0), 58; 1 route, 0 markers
     - +9.7 / +5.2 ps (sign-off)
   * - grid two sites east
     - +31.6 / +5.1 ps
     - stops, the same register
     - 82 cells, 20 loads moved (OAI21 A1, A2)
     - 225 (0), 64; 1 route, 0 markers
     - +13.5 / +5.1 ps (sign-off)
   * - grid one site east
     - +31.1 / +5.6 ps
     - 81 cells
     - the same edits
     - not run
     -
   * - grid three sites east
     - +34.1 / +5.6 ps
     - 82 cells
     - the same edits
     - not run
     -
   * - grid one row south
     - +29.4 / +5.4 ps
     - 81 cells
     - the same edits
     - not run
     -

"The same edits" means that the patch files are equal line for line.
The patch of the stitched placement that CI builds (``make
ci-eco-patch``, 80 cells) is also unchanged. On the release base ``make
eco-tap_group`` rebuilt the base from its anchors and ran the ECO stage.
The base's final DEF and the stage's ``1_eco.def`` are equal byte for
byte to those of the release 1.3 build, and so are the spare patch's
edits (82 spares, 37 replaced cells left in place, 19 loads moved), so
its route was not run again.

On both failing bases every route ended with no marker in the spliced
layout, and ``make eco-equivalence`` proved the rounding partition's
netlist equal to the patched RTL.

The rebuilt load costs time. On these bases the repair had taken the
carry's OR3 off the path to bit 1, since the late ``_07414_`` went straight
to the OAI21. The new carry is made from the OR3's output, so pipeline 1's
worst path now runs through the OR3 (48 ps), the spare XNOR2 (31 ps) and
the OAI21 (30 ps), from ``gap1_stage[5]`` to the top bits of
``variance_stage[6]``. Worst setup at 0.909 ns, from the sign-off's
``timing/func/SS/sta.tsv`` of each base (``tap_group_fast.toml --only
timing``) and of its rounding partition:

=============================== ================ ================ ================ ================
endpoints                       west, base       west, rounding   east, base       east, rounding
=============================== ================ ================ ================ ================
all                             +33.0 ps         +9.7 ps          +31.7 ps         +13.5 ps
pipeline 1 variance loop        +97.4 ps         +9.7 ps          +91.8 ps         +13.5 ps
other variance loops            +86.0 to +94.2   +47.8 to +52.3   +90.7 to +103.5  +44.8 to +58.0
mean loops                      +94.8 to +105.3  +92.9 to +106.3  +90.3 to +103.8  +87.4 to +99.2
=============================== ================ ================ ================ ================

West is the grid one site west and east the grid two sites east. The
change costs pipeline 1's variance loop 87.7 and 78.3 ps, against 38 to
46 ps in the other pipelines.

Regression cases
----------------

``make check-eco-rebuilt-case`` edits the stitched netlist that CI builds
with the three ``sed`` scripts in ``tests/cases/eco_patch`` and runs the
script on each copy. Each edit replaces the NAND2 after pipeline 1's
variance carry bit 0 (``_25540_`` on the release 1.3 build), and a
simulation of 4096 random states gave the same register inputs and
outputs as the unedited netlist for all three.

============================ ======================================= =====================================
case                         before                                  after
============================ ======================================= =====================================
OR2 and OAI21, as on the     stops: the patched netlist is wrong     OAI21 A1 and A2 move to the new carry
failing bases
complement in an AND3 of     stops: expected one net that makes      AND3 A, B and C move to an inverter
three inverters              the carry, found two                    of the new carry
spread over three AND2 and   stops: the patched netlist is wrong     stops and names ``case_and0``
a NOR3
============================ ======================================= =====================================

The target fails with the script of e671a47 at its first case. It checks
the moved pins in each patch and the message of the third case.

Cases by role
~~~~~~~~~~~~~

The RAM clock gate of release 1.4 changed the synthesis names, and the
first edit no longer found ``_25540_``. The edits now name roles, not
cells: ``scripts/eco_rebuilt_case.py`` reads pipeline 1's variance carry
bit 0 from the patch report on the unedited netlist (the ``ci-eco-patch``
run), takes its last gate's three OR terms and its one NAND2 load, and
writes the edits and the expected lines from the templates in
``tests/cases/eco_patch``. It stops when the carry is made inverted, when
its last gate is no OR or AND-OR gate of three terms, or when the carry
has no single NAND2 load. Each edit must still remove that NAND2.

On the release 1.4 build (``make THREADS=4 build/tap_group/6_scan_stitch.odb``
on this branch) the carry is ``_07488_``, made by an AO221 (``_25643_``)
whose three terms are ``_07485_``, the product of ``_05171_`` and
``_07469_``, and ``_07487_``. Its NAND2 load is ``_25656_``. The product
term has no net of its own, so each edit makes it with an AND2
(``case_product_and1``)::

    tap 1 variance carry bit 0: carry=_07488_ nand=_25656_ sum=_07501_ out=_07502_ term0=_07485_ term1=case_product1 term2=_07487_
    tap 1 variance carry bit 0 _07488_ is made again in case_carry_oai (OAI21x1_ASAP7_75t_L): pins A1 A2 move to rounding_tap1_variance_carry0
    tap 1 variance carry bit 0 _07488_ is made again in case_and (AND3x1_ASAP7_75t_L): pins A B C move to rounding_tap1_variance_carry0_complement

The target passes with the current script. In a scratch copy with the
script and ``eco/logic.py`` of 5ec8907's parent it fails at its first
case, as before::

    rounding_netlist: FAIL the patched netlist is wrong: register g_tap[1].u_pipe.variance_stage[6][0] differs from the rounding revision; ...

``make ci-eco-patch`` and ``make check-eco-patch-case`` pass on the same
build. The role step was seen to fail on the first case's netlist (no
NAND2 load left) and on a report without the tap's line. The message of
the third case lists at most four cells, and on this build it names
``case_and0``, ``case_product_and1`` and two repair buffers of the base,
not ``case_and1`` and ``case_and2``. The target checks ``case_and0`` only.
We did not repeat the random simulation of the edited netlists against
the unedited one on this build.

Open and unchecked
------------------

- The search looks two cells back from each carry. A repair that rebuilt
  the carry from deeper logic would stop the script with the plain message
  above, not with a patch. No base showed one.
- Where the repair has rebuilt a carry's load, the change costs that loop
  about 40 ps more than elsewhere, and the rounding partition closes with
  less margin (+9.7 ps on the west base). The base's loop margin allows
  for the 39 to 56 ps that the change took from the variance carries so
  far (run record "Rounding revision at 1.1 GHz"), not for the OR3 that it
  puts back on the path here.
- Not run: the whole sign-off of any of these bases or their rounding
  partitions, the standard grade, the tops, the mask comparison, and the
  held route on the three bases whose patch did not change.
