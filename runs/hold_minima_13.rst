Partition hold minima on the release 1.3 build
==============================================

The partition's minimum input delays follow one rule (specification,
"Partition port budgets"): each class gets its smallest earliest arrival
at the fast corner, over the measured builds and both modes, less 22 ps,
rounded down. On the release 1.3 build the top was laid out again with its
new grid and placement, and the configuration and reset inputs arrived
inside that margin. Flat timing still passed at those pins, so no path
missed, but the minima no longer followed the rule.

We read the arrivals from the flat timing sessions that the release
sign-off's project checks left with the build (``CHECK_STAGE=final``,
fast grade, ``checks/timing/fast/final``). The standard grade's sessions
give the same arrivals, since hold does not move with the period.

============ ============ ============ ========== ========== ========== ==========
class        func fast    shift fast   minimum    room       minimum    room
                                       before     before     after      after
============ ============ ============ ========== ========== ========== ==========
tap          +24.9 ps     +24.9 ps     1 ps       +1.9 ps    1 ps       +1.9 ps
map_req      +53.3 ps     +53.3 ps     27 ps      +4.3 ps    27 ps      +4.3 ps
cfg          +51.7 ps     +49.0 ps     31 ps      -4.0 ps    27 ps      +0.0 ps
rst_n        +52.2 ps     untimed      48 ps      -17.8 ps   30 ps      +0.2 ps
============ ============ ============ ========== ========== ========== ==========

Room is the earliest arrival less the minimum and the 22 ps margin. The
closure record's table of the release build ("Speed grades: closure")
lists the functional arrivals only, so it gives 1.3 ps inside the margin
for the configuration inputs. Their earliest arrival is in shift mode,
``u_group1/cfg_thr_sq[48]`` from ``u_axil.thr_sq_q[48]``, 2.7 ps before
the functional ``cfg_load``, which puts them 4.0 ps inside. In shift mode
``rst_n`` is untimed, as on every build before.

Fix
---

By the rule the configuration minimum is 49.0 - 22 = 27 ps and the reset
minimum 52.2 - 22 = 30.2 ps, rounded down to 30 ps. The pixel and map
minima stay, because their smallest arrivals (23.7 and 49.6 ps) are on
earlier builds. The margin now stands beside the minima in the
constraints as ``partition_hold_margin``.

Lower minima make the partition's own hold check stricter at those
inputs. We timed the release 1.3 partition layout against the new
constraints with ``signoff run signoff/tap_group_fast.toml --only
slack,sdc`` and the same for ``signoff/tap_group.toml``, each with its own
``--out`` folder and the release build's final files:

============================================ ============ ============
figure, fast corner, both modes              1.3 release  new minima
============================================ ============ ============
worst hold slack, paths from ``cfg_*``       +18.5 ps     +14.5 ps
hold slack ``rst_n`` into ``rst_n_q``        +34.9 ps     +16.9 ps
partition hold WNS                           +5.1 ps      +5.1 ps
============================================ ============ ============

The "1.3 release" column comes from the release sign-off's own timing
reports of ``tap_group_fast``. Both configurations passed ``slack`` (36
items) and ``sdc`` (20 items, the port budgets of both modes among them),
with the partition's worst hold path elsewhere and unchanged::

    PASS  slack        36 of 36 items passed, 116 s
    PASS  sdc          20 of 20 items passed, 354 s
    figures: period_ns=0.909 setup_slack_ns=0.027337 hold_slack_ns=0.005126

    PASS  slack        36 of 36 items passed, 137 s
    PASS  sdc          20 of 20 items passed, 393 s
    figures: period_ns=1 setup_slack_ns=0.11834 hold_slack_ns=0.005126

The check
---------

The flat timing check now holds each input class to the rule. It reads
the minima and the margin from the constraints, and fails where a class's
earliest arrival at the fast corner, in either mode, lies below their sum.
We ran ``flat_timing.py`` on the release build's sessions, read in place,
once with a copy of the release 1.3 constraints to which only the margin
line was added, and once with the new constraints. With the old minima it
fails on exactly the two classes above::

    flat_timing: minima cfg      earliest  +49.0 ps (shift fast, u_group1/cfg_thr_sq[48] from u_axil.thr_sq_q[48]$_SDFFE_PP0P_/QN)  minimum 31 ps  margin 22 ps  room -4.0 ps
    flat_timing: minima rst_n    earliest  +52.2 ps (func fast, u_group1/rst_n from u_rst_sync.core_stage2_n$_DFF_P_/QN)  minimum 48 ps  margin 22 ps  room -17.8 ps
    flat_timing: FAIL hold minima: cfg earliest +49.0 ps (shift fast, u_group1/cfg_thr_sq[48] from u_axil.thr_sq_q[48]$_SDFFE_PP0P_/QN) lies 4.0 ps inside minimum 31 ps plus margin 22 ps
    flat_timing: FAIL hold minima: rst_n earliest +52.2 ps (func fast, u_group1/rst_n from u_rst_sync.core_stage2_n$_DFF_P_/QN) lies 17.8 ps inside minimum 48 ps plus margin 22 ps

With the new minima it passes, with the room of the table above. The
rounding revision's sessions of the same release build give arrivals
0.5 ps later in every class (configuration +49.5 ps, reset +52.7 ps): they
fail the same way with the old minima and pass with the new ones, with
+0.5 and +0.7 ps of room. The standard grade's sessions of both revisions
give the same lines as the fast grade's.

The make rule was run too, as ``make check-flat-timing CHECK_STAGE=final
GRADE=fast`` and ``GRADE=standard``, with ``CHECK_BUILD`` at a folder of
links to the release build's final netlists and parasitics. Its six
sessions a grade took about 35 s, wrote port tables equal to the release
build's, and passed. With ``GRADE_SOURCE`` at the copy of the old
constraints it failed with the two lines above.

=========================== ================== ==================
sessions of the release     old minima         new minima
1.3 build
=========================== ================== ==================
base, fast grade            FAIL cfg, rst_n    PASS
base, standard grade        FAIL cfg, rst_n    PASS
rounding, fast grade        FAIL cfg, rst_n    PASS
rounding, standard grade    FAIL cfg, rst_n    PASS
=========================== ================== ==================

Not checked
-----------

- No layout was built with the new minima. The next build's hold repair
  sees them, and the partition may take a few more hold buffers behind
  its configuration and reset inputs.
- The flags' minimum output delay of -16 ps is not judged by the check.
  Its rule compares the partition's own hold check with flat timing, and
  the flat sessions do not run the partition's own check.
- The pixel and map requests keep only 1.9 and 4.3 ps of room on this
  build, so a top layout that moves their launch paths a little earlier
  fails the check until their minima are derived again.
- The top's sign-off was not run again. The partition's minima are not
  read by the top's constraints.
