=====================================================
Run clean-1: make signoff from a clean checkout
=====================================================

``make signoff`` was run once in a fresh clone of commit d61d870, outside
the project folder, with an empty home and a new build folder, on 8 layout
threads and 6 sign-off cores. It rebuilt both levels from their RTL
through synthesis, the layout flow and the GDS, ran the sign-off command on
the lane and then the top, and then the project's own checks.

The steps are given in the following table.

==================  ========  ===============================================
Step                Time      Result
==================  ========  ===============================================
signoff-lane        327 s     SIGNOFF PASS pcr_lane, 27 checks passed
signoff-top         2,743 s   SIGNOFF PASS pcr_top, 30 checks passed (the
                              lane's run was repeated first, as a
                              prerequisite, and passed again)
test                35 s      pass: unit benches, top bench at LANE_MULTS 9,
                              5 and 3, latency bench
xprop-netlist       1 s       pass
check-floorplan     2 s       pass, both levels
clock-check-top     6 s       pass, 16 macro and lane clock pins
flat-timing         10 s      pass at ss and ff, lane budgets met
scan-shift          3 s       pass, all 7 chains
==================  ========  ===============================================

The whole run took 52 minutes. The synthesized top netlist, both final
netlists and both final DEF files are byte for byte those of the main build
(layout D' of pcr_top-route-2), and the sign-off figures are the same
(top setup +0.317 ns, hold +0.077 ns, 161.4 mW; lane +0.480 ns and
+0.105 ns).

In the clone the sign-off's ``lock`` check had nothing to compare and gave
N/A, since the clone stands outside the project folder where the locked
limits are kept; in the project's own runs it passes (2 of 2 items). The
flat timing of this commit still had the empty out-of-lane report that
flat-2 found and mended. ``make signoff`` no longer repeats the lane's
sign-off before the top's: the top's levels check reads the lane's report.
