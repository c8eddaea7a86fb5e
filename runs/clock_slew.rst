Clock slew on the final layouts
===============================

We measured the slew on the clock trees of both levels and set a
clock-path transition limit of 80 ps in the constraints of both levels and
modes (the specification derives it). Both levels were built from
synthesis to GDS three times with 4 threads: as they stood, with the
limit, and with the limit and the tree's former aim. After each build we
ran the flat timing sessions and the clock-slew check on the final
databases (``make CHECK_STAGE=final check-flat-timing check-clock-slew``).

What the check read
-------------------

The flat timing sessions picked the pins for the slew file by the Liberty
clock attribute. That gave 17,896 pins a run, all of them flop, clock gate
and RAM clock pins. The inputs and outputs of the 1,064 tree buffers, the
clock gates' outputs and the test clock mux were missing, and the worst pin
of the tree (a RAM clock buffer's output) was among them. The sessions now
take every leaf pin that a clock reaches, and still every Liberty clock
pin. On the same layouts that is 20,056 pins a run::

    kind               pins    slow      typical   fast
    tree buffers       2,128   66.8 ps   52.0 ps   46.7 ps
    clock gates           60   60.6 ps   46.4 ps   39.9 ps
    RAM clock pins        36   53.4 ps   39.4 ps   32.3 ps
    test clock mux         3   35.6 ps   24.8 ps   19.1 ps
    flop clock pins   17,829   27.9 ps   21.4 ps   18.5 ps

The counts are over the flat block, with each partition pin counted in all
four placements. Shift mode gives the same figures to 0.5 ps. Only the
test mux's output depends on the mode, through the input that it selects.

The check now also fails when one constraint file of either level or mode
lacks the limit, when a pin has no measured slew, and when the slew file
holds fewer pins than its session counted. Its result gives the worst slew
and the pin count of every mode and corner.

Effect of the limit on the flow
-------------------------------

The first rebuild with the limit in the constraints met it, but moved the
trees. The tree builder took the limit as its aim at the register pins
and aimed the leaves of both levels at 61.6 ps. Without the limit it had
aimed the partition's leaves at 32.6 ps, from the libraries. The largest
slew at a register after the partition's tree rose from 25.7 to 50.9 ps,
the flop clock pins reached 50.6 ps at the slow corner, and flat hold at
the fast corner failed::

    flat_timing: func fast           281.6        0.0       -2.3       -6.7
    flat_timing: shift fast         3681.1        0.0       -2.5       -7.6

The tree build now keeps the former aim of 32.6 ps, given as an option in
the tool layer, whose notes say why. With it the partition's tree is
built as before from the same placement, with the same latency (208.9 to
216.8 ps), skew (7.8 ps) and wire (5,364 um).

The limit also reaches the timing-driven global placement, whose design
repair reads it. The partition's global placement differs from the one
without the line (3.8 um2 against 2.8 um2 removed by that repair), while
the same inputs place exactly alike twice. The final layouts therefore
differ from the earlier ones from global placement on.

Before and after
----------------

================================ ============== ============== ==============
figure                           no limit       limit, leaves  limit, former
                                                aimed at it    aim
================================ ============== ============== ==============
clock-tree pins a run            20,056         20,280         20,362
worst slew, slow                 66.8 ps        66.4 ps        66.3 ps
worst slew, typical              52.0 ps        51.3 ps        45.9 ps
worst slew, fast                 46.7 ps        47.5 ps        41.7 ps
flop clock pins, slow            27.9 ps        50.6 ps        26.5 ps
flat setup WNS                   +12.4 ps       +5.8 ps        +31.4 ps
flat hold WNS                    +3.4 ps        -2.5 ps        +0.5 ps
clock insertion, flat            459.8 ps       486.3 ps       485.4 ps
clock skew, flat                 69.9 ps        61.0 ps        68.2 ps
================================ ============== ============== ==============

The worst pin in the last column is the output of the top's clock buffer
for the odd queue RAM (``clkbuf_ram_1/Y``), 13.7 ps under the limit. The
clock gates reach 45.1 ps and the RAM clock pins 52.4 ps. The
tree was not changed to reach the limit, because it was met with that
margin.

Result of the check on the final layouts::

    clock_slew: PASS func slow 66.3 ps (20362 pins), func typical 45.9 ps (20362 pins),
    func fast 41.7 ps (20362 pins), shift slow 66.3 ps (20362 pins), shift typical
    45.9 ps (20362 pins), shift fast 41.7 ps (20362 pins); limit partition 80 ps, top 80 ps

``make check-targets-case`` passed. Its new case (``clock_slew_run``, with
the project's constraints) gave::

    clock_slew: FAIL func slow: 1 clock pins over the slew limit, the worst
    u_group1/clkbuf_ram_0/A at 80.4 ps (limit 80)

Sign-off
--------

The sign-off command read the new constraints at both levels, with the
items ``sdc``, ``constrained``, ``exceptions``, ``slack``, ``clocks`` and
``electrical`` only, each level in its own output folder. Every item passed:

================ ============ ============
figure           tap_group    torus_nme
================ ============ ============
setup slack      +39.5 ps     +39.0 ps
hold slack       +6.9 ps      +12.6 ps
clock-pin slew   18.9 ps      18.6 ps
(typical)
================ ============ ============

The synthesis and layout logs of both levels show no constraint that
matched nothing (``check_log.py``, 11 logs a level).

What was not run
----------------

- No whole sign-off run and no ``make signoff``. The other items of the
  sign-off, the other project checks and the function checks were not run
  on these layouts.
- Flat hold is +0.5 ps at the fast corner, less than the +3.4 ps before.
  It passes, but it is the thinnest margin of these layouts.
- The sign-off's electrical check read a data slew of 313.3 ps at
  ``hold1361/Y`` in the partition at the slow corner, against the
  library's 320 ps. That net is not on the clock path.
