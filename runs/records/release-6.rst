====================================================
Run release-6: release 1.3 from a clean checkout
====================================================

.. sectnum::

Run
===

``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8 SIGNOFF_JOBS=8`` was
run in a fresh clone of commit 910b4c3 beside the project, with a new build
folder, from 04:09 to 05:09 UTC in one go. The target first checked the
free space (107 GB under the build folder and under the temporary folder,
60 GB needed), then rebuilt the lane, the base top, ECO 1 and ECO 2 from
their sources through synthesis, the layout flows, the ECO stages, the views
and the GDS, and ran the sign-off command with the release bars on the lane,
on the base top and ECO 1 side by side, and on ECO 2 alone, followed by the
project's own checks. The final DEFs of all four layouts are byte-identical
to those of the working tree (lane 7da0c30312c4, base top 44669a8310c5,
ECO 1 8618cd5850a8, ECO 2 1929c010e958). The build folder held 15 GB at the
end.

The steps are given in the following table. A sign-off step's time includes
the builds that it needs.

======================  ========  ==============================================
Step                    Time      Result
======================  ========  ==============================================
signoff-lane            218 s     SIGNOFF PASS pcr_lane, 29 checks passed
signoff-tops            1,583 s   SIGNOFF PASS pcr_top, 31 checks, and
                                  SIGNOFF PASS pcr_top-eco1, 32 checks
signoff-eco2-alone      1,555 s   SIGNOFF PASS pcr_top-eco2, 32 checks
equiv-lane              2 s       pass
equiv-top               12 s      pass
equiv-eco1              13 s      pass
equiv-eco2              24 s      pass, ECO 2's final netlist proved equal to
                                  the twice-patched RTL
equiv-fault-lane        17 s      pass, a lane netlist with one gate changed fails
equiv-eco2-bad          57 s      pass, the netlist with the NAND2's input
                                  miswired fails, 9 bound unit points differ
test                    75 s      pass, 37 targets, both ECO copies' benches and
                                  tests included (stop_drain_cycles 3 on ECO 2,
                                  6 on ECO 1's RTL, which fails as it must)
xprop-netlist(-eco1/2)  1 to 5 s  pass
check-floorplan         1 s       pass
clock-check(-eco1/2)    4 to 6 s  pass
flat-timing(-eco1/2)    5 to 9 s  pass, ECO 2 setup +0.247 ns at ss, hold
                                  +0.088 ns at ff
scan-shift(-eco1/2)     2 to 6 s  pass, 7 chains each
matcher-paths           3 s       pass
eco-reach               7 s       pass
eco2-layers             6 s       pass, 10 nets, mcon to met4 changed
handoff-check           39 s      pass, every view of ECO 2's top and the lane
                                  read back
======================  ========  ==============================================

Results
=======

Every level gives SIGNOFF PASS with the release bars, the lock and the
record compared: ``pcr_lane`` (29 checks), the base ``pcr_top`` (31),
``pcr_top-eco1`` (32) and ``pcr_top-eco2`` (32, the frozen check with no
exception and the ECO's goals included). Every step of ``make signoff``
passes. The main figures are given in the following table
(``runs/reports/*/signoff-release-6.txt``, written by
``scripts/signoff_excerpt.py``).

=============================  ==========  ==========  ============  ============
Figure                         pcr_lane    pcr_top     pcr_top-eco1  pcr_top-eco2
=============================  ==========  ==========  ============  ============
Setup slack, worst corner      +0.538 ns   +0.830 ns   +0.672 ns     +0.672 ns
Hold slack, worst corner       +0.094 ns   +0.095 ns   +0.095 ns     +0.095 ns
Power on the workload          8.24 mW     132.38 mW   132.62 mW     132.62 mW
Clock-pin slew at tt           92.1 ps     117.9 ps    142.2 ps      142.5 ps
Port registers from the mean   0.067 ns    0.372 ns    0.374 ns      0.375 ns
Static IR drop                 0.006%      0.407%      0.408%        0.408%
Placed cells                   9,000       60,826      61,016        61,016
bench_reload_busy_cycles       --          --          3 (goal 7)    3 (goal 7)
bench_stop_drain_cycles        --          --          --            3 (goal 3)
Cells added, removed           --          --          189, 1        0, 0
Cells moved, resized           --          --          0, 0          0, 0
Nets rerouted                  --          --          463           10
=============================  ==========  ==========  ============  ============

The flat timing excerpts of ECO 2 are in ``runs/reports/flat/eco2-*.txt``
(``scripts/flat_excerpt.sh``) and the hand-off read-back in
``runs/reports/handoff/readback-release-6.txt``.

Not run
=======

``make mutant-proofs``, ``make mutant-proofs-eco1`` and the spare-table and
integration-table targets are not steps of ``make signoff`` and were not run
here (runs mutant-proofs-2 and pcr_top-eco2-1). CI of this commit was run
separately on a fresh clone, as the README gives.
