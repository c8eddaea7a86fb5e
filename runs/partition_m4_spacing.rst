M4 spacing at the mirrored RAMs' pins
=====================================

The derivative's sign-off DRC (``torus_nme_2x2`` at 1.0 GHz, run with
``--only drc,lvs,antenna,structure,equiv,crossings,size`` on the build of
34812f7) failed one rule that stock blocks do not break:

::

    FAIL  drc          3 of 4 items passed, 1569 s
          fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (51.96, 207.56) in torus_nme, (51.99, 207.56) in torus_nme, (51.96, 209.87) in torus_nme and 19 more; stock blocks have none
          note: the deck ran on 136 of the die's 676 windows; --seed draws others

Every listed marker lies at x = 51.958 to 51.992 um and y = 183.8 to
226.4 um, inside ``u_group0``: in the partition's own coordinates at x =
9.382 to 9.416 um, the pin edge of the west RAM stack, over both RAMs of
that stack. The markers are in release 1.5's partition GDS, which this
release places unchanged in both outlines.

What is there
-------------

Read from the partition's GDS with KLayout's Python module, at one of
the markers (partition coordinates):

- the M4 enclosure of a grid via (``VIA_VIA45_1_2_58_58``) on a RAM's VDD
  pin, x = 9.278 to 9.382 um, y = 48.516 to 48.540 um, and
- the access wire of the RAM pin ``wmask_in`` (net ``net375``), x = 9.416
  to 9.96 um, y = 48.528 to 48.552 um.

The two overlap by 12 nm in y and stand 34 nm apart in x, under the kit's
40 nm. The RAM grid's M5 straps are laid from each RAM's west edge at the
same offset. The west stack's RAMs are mirrored (MY), with their pins on
the east edge, so there the last strap is centred at x = 9.424 um, on the
pin edge at 9.44 um (the partition's DEF), and its via onto every supply
pin stands 58 nm from the pins. The
final stage narrowed that via's M4 enclosure to the height of its cuts in
release 1.5 (run record "IR drop at full rate"), which leaves it facing
the signal pin's access wire. The east stack is unmirrored, and its first
strap starts 0.24 um inside the pins. The router keeps only the LEF's
spacing, so it does not see the deck's 40 nm.

Reading every M4 shape of a grid via against the other M4 shapes within
0.3 um of each RAM's pin edge finds 24 such places in each partition, all
in the west stack, in the base and in the rounding partition alike. Both
outlines therefore carry 96 of them in their four partitions. The real
RAM's VDD pin ends 24 nm from the same wires (the RAM's abstract), so the
fault stands on silicon as well.

Why no earlier sign-off saw it
------------------------------

The deck checks a sample of 10 um windows: 36 in the partition and 140 in
the base top, drawn by the sign-off's seed. The partition's and the base
top's runs of release 1.5 passed, so their samples did not take these
places, and two more draws of the partition's DRC on the same GDS
(``--seed 2`` and ``--seed 3``) passed as well. The derivative's draw
took four windows on ``u_group0``'s west pin column.

Status
------

The fix belongs to the partition: the RAM grid's straps must keep off the
pin column of a mirrored RAM, for example by laying them from the pin
edge. That changes the partition's GDS and views and so both outlines,
while this release keeps release 1.5's partition and base layouts
unchanged. The derivative's four configurations list the rule in
``signoff/pending``, and the base outline's sign-off still passes only
because its sample misses the places. Both are open items of release 1.6.

Release 1.7
-----------

Release 1.7 lays the RAM grid from each RAM's pin edge and clears every
place (run record "RAM grid from the pin edge"). Reading release 1.6's
partition run again corrects one point above: its sample did take a
window over a west pin column, and the deck's marker file lists M4.S.2
there, while the run's ``violations.txt`` has none. At the partition the
sign-off takes the RAM as its LEF pins, and the RAM's VDD pin shape covers
the narrowed enclosure.
