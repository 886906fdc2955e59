=========================================================
Run release-7: release 1.4, the 100 MHz grade, signed off
=========================================================

.. sectnum::

Run
===

``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8 SIGNOFF_JOBS=12`` from a
clean clone of commit effb096, with ``build`` a link to an empty folder,
ran 21 steps in one go in 36 minutes (136 CPU minutes), from synthesis of
both levels to the hand-off read-back. Every step passed. The final DEFs are
byte for byte those of the working tree that made runs grade-timing-1 and
spares-2 (lane 6cff6ad12c2b, top ae05b70b1939, first digits of sha256).

Sign-off
========

Both levels give SIGNOFF PASS with the release bars. The key figures are
given in the following table; the excerpts are
``runs/reports/pcr_lane/signoff-release-7.txt`` and
``runs/reports/pcr_top/signoff-release-7.txt``.

===============================  =================  =================
Figure                           pcr_lane_100mhz    pcr_top_100mhz
===============================  =================  =================
Checks passed                    28                 31
Setup slack, ss_100C_1v60        +0.281 ns          +0.444 ns
Hold slack, worst corner         +0.098 ns          +0.080 ns
Power on the workload, tt        10.02 mW           164.4 mW (goal 174)
Static IR drop, worst rail       0.007%             0.502%
Clock-pin slew, tt               94.9 ps            129.1 ps
Port registers from the mean     0.042 ns           0.324 ns
Cells after synthesis            8,121              46,572
===============================  =================  =================

The top's worst setup paths at 10 ns run from the solver's step register to
its normal-axis registers and from the sampler's LFSR to the draw index
(``runs/reports/pcr_top/worst-paths-release-7.txt``); the lane's from its
products to the row sums and squares
(``runs/reports/pcr_lane/worst-paths-release-7.txt``). Those excerpts were
cut from sign-off's ``timing/func/ss_100C_1v60/setup.rpt`` of each level
with two awk commands: one printing the slack, group, start and end of each
reported path, sorted, and one printing the first path of group ``clk`` in
full.

Project checks
==============

The project's own checks of the same run are given in the following table.

===================================  =================================================
Step                                 Result
===================================  =================================================
equiv-lane, equiv-top                both final netlists proved equal to the RTL
equiv-fault-lane, equiv-fault-top    a changed gate found in each (checker exit 1)
equiv-fold                           top netlist equal to release 1.3's RTL, 2,180 of
                                     2,180 points
test                                 36 test targets
xprop-netlist                        pass on the placed netlist
check-floorplan                      lane 5,085 checks, top 36,494 checks, 0 failed
clock-check-top                      no macro or lane clock pin over 0.5 ns from the mean
flat-timing                          setup +0.166 ns at ss, hold +0.092 ns at ff, lane
                                     inputs 3.75 to 4.38 ns of 6.5, outputs 1.73 to 1.85
                                     ns of 3.5 (``runs/reports/flat``)
scan-shift                           7 chains: 3,831, 3,832, 83 and 4 x 1,087 flops
matcher-paths                        setup +0.629 to +0.696 ns at ss, hold +0.149 to
                                     +0.163 ns at ff
pin-check, pin-check-bad             outline and 320 top and 375 lane pins equal to
                                     release 1.3's; fails on one moved pin
macro-check, macro-check-bad         12 macros in release 1.3's places; fails on one
                                     moved lane
spare-reach, spare-reach-bad         top 134.3 um, lane 131.9 um within 150; fails with
                                     one island removed
handoff-check                        every view read back
                                     (``runs/reports/handoff/readback-release-7.txt``)
===================================  =================================================

Not run
=======

Release 1.3's rebuild from its commit (``make release-signoff``) and the
hand-off read-back on a damaged SDC (``make handoff-check-bad-sdc``) are not
steps of this run.
