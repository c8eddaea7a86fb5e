Review of the square derivative's plan
======================================

Before any layout run of the derivative, its physical plan (the
specification's section "Square derivative" at 725bc80) went to a
reviewer who had no part in it, with the requirements and the plan. The
reviewer read release 1.5's build (the partition's abstract and timing
views, the top's final DEF, its sign-off IR and timing reports and the
flat timing logs), ran only the bump rule of ``flow/bumps.py`` on drawn
M9 straps, and made no layout or sign-off run.

The review reported five faults, three questions and nine cases that
held. Each is a row of the design review ("Square derivative"), with the
change and what covers it. The plan was corrected at 34812f7.

===== ======== ============================================================ ===========================================
#     severity finding                                                      outcome
===== ======== ============================================================ ===========================================
S-F1  high     the top's hold repair works against the partition's view     shown by the first clean build: cfg inputs
               and leaves 28 to 40 ps unguarded below the flat check's      10.1 ps inside minimum plus margin; fixed by
               minimum plus margin                                          a hold repair margin at the partition pins
S-F2  medium   drop expectation rested on the queue RAMs; release 1.5's     restated; sign-off reads 1.54 / 1.69% on the
               worst drop is at the partitions (VSS, u_group2)              derivative (run record "Square derivative")
S-F3  low      M6 and M7 strap shares about 20%, not 6% and 10%             corrected
S-F4  low      partition x must be a multiple of 0.048 um                   placed at 42.576 and 133.152, channel
                                                                            10.008 um
S-F5  low      counts (44 channel wires, 329 pins, 76 um stack, 94 um       corrected
               wires)
S-Q1  medium   the channel has no rows for 97.5 um                          stated; sign-off electrical reads its nets
S-Q2  low      rst_sync and the first flag stage not placed by the plan     stated (unguided, beside the collector)
S-Q3  low      frozen top of the rounding revision                          stated; GDS and mask checks named
===== ======== ============================================================ ===========================================

Two faults that the review did not find showed up in the first routes and
are in the run record "Square derivative: arrangement and closure" (the
second via arrays at the north partitions' edge and at the RAM edges).
