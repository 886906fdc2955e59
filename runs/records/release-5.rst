====================================================
Run release-5: release 1.2 from a clean checkout
====================================================

.. sectnum::

Run
===

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
0212c4d beside the project, with a new build folder, on 8 layout threads.
It rebuilt the lane, the base top and ECO 1 from their sources through
synthesis, the layout flows, the ECO stage, the views and the GDS, and ran
the sign-off command with the release bars on the lane, which passed.

The disk of the machine filled while the base top and ECO 1 were being
signed off side by side. Their LVS checks could not write the extracted
layout (``errno=28``) or read it whole, and ECO 1's mutant check failed on
the same error, so that step did not count. The run was stopped, older
build folders of the project were deleted, and the two sign-off runs and
every later step of ``make signoff`` were run again in the same clean
checkout and build folder by their make targets (``make signoff-tops
SIGNOFF_FLAGS=--release``, then ``scripts/run_steps.sh`` with the remaining
steps of the ``signoff`` target, side by side). The layouts were not
rebuilt: their DEFs are byte-identical to those of the working tree, and the
GDS files were written before the disk filled, with the sizes of the
working tree's.

The steps are given in the following table.

======================  ========  ==============================================
Step                    Time      Result
======================  ========  ==============================================
signoff-lane            254 s     SIGNOFF PASS pcr_lane, 29 checks passed
signoff-tops            2,071 s   SIGNOFF PASS pcr_top, 31 checks, and
                                  SIGNOFF PASS pcr_top-eco1, 32 checks
equiv-lane              8 s       pass, final lane netlist proved equal to the RTL
equiv-top               25 s      pass, base top's final netlist proved
equiv-eco1              41 s      pass, ECO 1's final netlist proved equal to
                                  the patched RTL
equiv-fault-lane        41 s      pass, a lane netlist with one gate changed fails
test                    133 s     pass, every regression target, the ECO's
                                  twelve bench runs and tests included
xprop-netlist           2 s       pass, placed base netlist
xprop-netlist-eco1      7 s       pass, ECO 1's final netlist
check-floorplan         2 s       pass, floorplan, spare and scan targets
clock-check-top         9 s       pass, base top
clock-check-eco1        13 s      pass, ECO 1's top
flat-timing             11 s      pass, base top with lanes
flat-timing-eco1        29 s      pass, ECO 1's top with lanes, setup +0.247 ns
                                  at ss, hold +0.088 ns at ff
scan-shift              8 s       pass, 7 chains of the base
scan-shift-eco1         10 s      pass, 7 chains of ECO 1 (3,835 in chain 0)
matcher-paths           18 s      pass
eco-reach               13 s      pass, 190 ECO cells, 163 spares within 150 um,
                                  478 nets rewired on li1 to met4
handoff-check           128 s     pass, every hand-off view read back
======================  ========  ==============================================

Results
=======

Every level gives SIGNOFF PASS with the release bars, the lock and the
record compared: ``pcr_lane`` (29 checks), the base ``pcr_top`` (31) and
``pcr_top-eco1`` (32, the frozen check and the ECO's goals included). Every
step of ``make signoff`` passes. The main figures are given in the following
table (``runs/reports/*/signoff-release-5.txt``).

=============================  ===========  ===========  ============
Figure                         pcr_lane     pcr_top      pcr_top-eco1
=============================  ===========  ===========  ============
Setup slack, worst corner      +0.538 ns    +0.830 ns    +0.672 ns
Hold slack, worst corner       +0.094 ns    +0.095 ns    +0.095 ns
Power on the workload          8.24 mW      132.38 mW    132.62 mW
Clock-pin slew at tt           92.1 ps      117.9 ps     142.2 ps
Port registers from the mean   0.067 ns     0.372 ns     0.374 ns
Static IR drop                 0.006%       0.407%       0.408%
Placed cells                   9,000        60,826       61,016
bench_reload_busy_cycles       --           --           3 (goal 7)
Cells added, moved, rerouted   --           --           189, 0, 463
=============================  ===========  ===========  ============

Not run or not counted
======================

The first sign-off of the two tops in this run does not count, for the
reason above. ``make mutant-proofs`` is not a step of ``make signoff`` and
was not run here (run mutant-proofs-1).
