======================================================
Run rebuild-1.3-1: release 1.3 rebuilt from its commit
======================================================

.. sectnum::

Run
===

``make release-signoff RELEASE_COMMIT=910b4c3 FLOW_THREADS=4 SIGNOFF_JOBS=4``
unpacked commit 910b4c3 by ``git archive`` into ``build/release/910b4c3``
and ran that commit's own ``make signoff`` there with the release bars, from
14:28 to 15:32 UTC (3,821 s) in one go, beside the release 1.5 work. The
commit's make file rebuilt the lane, the base top, ECO 1 and ECO 2 from their
sources with its own testbench, limits and flow, and ran its 27 steps. The
first attempt stopped at the disk check, because the unpacked folder had no
build folder yet and ``df`` read nothing. The release make file now makes
that folder (commit ffd8bfc).

Results
=======

Every step passed, and the final DEFs are byte-identical to those of run
release-6, though that run used 8 threads and this one 4. The verdicts and
figures are set against run release-6 in the following table (setup at
ss_100C_1v60, hold at the worst corner).

==================  ======================================  ======================================
Level               Run release-6                           Run rebuild-1.3-1
==================  ======================================  ======================================
Lane                PASS, 29 checks; +0.538 / +0.094 ns;    PASS, 28 checks and lock not
                    DEF 7da0c30312c4                        applicable; +0.538 / +0.094 ns;
                                                            8.24 mW; DEF 7da0c30312c4
Base top            PASS, 31 checks                         PASS, 30 checks and lock not
                                                            applicable; +0.830 / +0.095 ns;
                                                            132.4 mW; DEF 44669a8310c5
ECO 1               PASS, 32 checks                         PASS, 31 checks and lock not
                                                            applicable; +0.672 / +0.095 ns;
                                                            132.6 mW; DEF 8618cd5850a8
ECO 2 (release)     PASS, 32 checks; +0.672 / +0.095 ns;    PASS, 31 checks and lock not
                    132.6 mW; DEF 1929c010e958              applicable; +0.672 / +0.095 ns;
                                                            132.6 mW, IR 0.408%, clock slew
                                                            142.5 ps; DEF 1929c010e958
==================  ======================================  ======================================

The one difference is the lock check. Sign-off compares a project with the
locked copies beside its root, and the unpacked folder under the build
folder has none, so each level counts one check fewer and gives the lock as
not applicable. The limits that the rebuild read are those of commit
910b4c3, which the locked copies of release 1.5 have since extended by the
capture mode. The lock of release 1.3 itself passed in run release-6.

The project's own steps all passed: the four equivalence proofs and both
fault runs, the regression (64 s), the four-state reset runs, floorplan,
clock, flat-timing, scan-shift, matcher and ECO reach checks of each layout,
and the hand-off read-back. The build folder held 15 GB at the end.

Not checked
===========

The rebuild judges release 1.3 with release 1.3's limits and testbench. It
does not judge the 83.33 MHz point with the three modes of release 1.5's
limits; that is done on release 1.5's layout by ``signoff/pcr_lane.toml``
and ``signoff/pcr_top.toml``.
