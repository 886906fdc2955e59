=====================================================
Run release-1: release bars from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
813b2a0 beside the project, with a new build folder, on 8 layout threads and
8 sign-off cores. It rebuilt both levels from their RTL, ran the sign-off
command with the release bars on the lane and then the top, and then the
project's own checks. Every step passed, in 31 minutes.

=================  ========  ================================================
Step               Time      Result
=================  ========  ================================================
signoff-lane       200 s     SIGNOFF PASS pcr_lane, 29 checks passed
signoff-top        1,586 s   SIGNOFF PASS pcr_top, 31 checks passed
test               21 s      pass
xprop-netlist      1 s       pass
check-floorplan    1 s       pass, both levels
clock-check-top    5 s       pass
flat-timing        6 s       pass at ss and ff, lane budgets met
scan-shift         2 s       pass, all 7 chains
matcher-paths      5 s       pass
handoff-check      39 s      pass, every view read back
=================  ========  ================================================

Both final netlists, both final DEF files and both synthesized netlists are
byte for byte those of the working tree (layout E of pcr_top-route-3), and
the ``record`` check found every figure within 2% of ``runs/signoff.csv``.
The lock check compared the project's copies of the limits and passed.

The testbench gained two frames and the lane an extra sign-off bench after
this run (mutants-2), so the release was signed off again on that commit in
run release-2. This run stands as the first clean pass of the release bars.
