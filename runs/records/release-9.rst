==================================================================
Run release-9: release 1.5, both operating points, signed off
==================================================================

.. sectnum::

Run
===

``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8`` from a clean clone
of commit ca008b0, beside the project, with ``build`` a link to an empty
folder, ran 23 steps in one go from 17:32 to 18:14 UTC (2,525 s), from
synthesis of both levels to the hand-off read-back. Every step passed. The
final DEFs are byte-identical to those of the working tree (lane
a28ba36c08c6, top 28faa15f3fca, first digits of sha256). The build folder
held 9.5 GB at the end. It follows run release-8, which failed the spare
reach on one repair buffer; the routed ECO stage now adds an island there.

Sign-off
========

All four configurations give SIGNOFF PASS with the release bars. The key
figures are given in the following table; the excerpts are
``runs/reports/pcr_lane/signoff-release-9*.txt`` and
``runs/reports/pcr_top/signoff-release-9*.txt``, and the worst paths of
every mode ``runs/reports/*/worst-paths-release-9*.txt``.

===============================  ===============  ==========  ===============  ==========
Figure                           pcr_lane_100mhz  pcr_lane    pcr_top_100mhz   pcr_top
===============================  ===============  ==========  ===============  ==========
Checks passed                    29               29          31               31
Setup slack, ss, func/capture    +0.400 ns        +1.171 ns   +0.297 ns        +1.329 ns
Setup slack, ss, shift           +16.484 ns       +16.484 ns  +16.833 ns       +16.833 ns
Hold slack, ff, every mode       +0.078 ns        +0.078 ns   +0.097 ns        +0.097 ns
Power on the workload, tt        10.01 mW         8.38 mW     167.0 mW (174)   139.7 mW (145)
Static IR drop, worst rail       0.007%           0.006%      0.507%           0.425%
Clock-pin slew, tt               103.1 ps         103.1 ps    108.3 ps         108.3 ps
Port registers from the mean     0.059 ns         0.059 ns    0.316 ns         0.316 ns
Cells after synthesis            8,123            8,123       46,740           46,740
===============================  ===============  ==========  ===============  ==========

The top's worst setup path in func and capture runs from the edge check's
area operand to its product register, and in shift from the queue SRAM to
its head register. Its worst hold paths, in every mode, run from the scan
inputs of chains 5 and 6 into lanes 2 and 3.

Project checks
==============

The project's own checks of the same run are given in the following table.

===================================  =================================================
Step                                 Result
===================================  =================================================
equiv-lane, equiv-top                both final netlists proved equal to the RTL
equiv-fault-lane, equiv-fault-top    a changed gate found in each
equiv-fold                           top netlist equal to release 1.3's RTL, 2,180 of
                                     2,180 points, 157 outputs, 1,858 macro pins
test                                 36 test targets
check-floorplan                      lane 5,085 checks, top 36,092 checks, 0 failed
flat-timing                          12 runs pass: setup +0.099 ns (func, capture) and
                                     +16.800 ns (shift) at 100 MHz, +1.292 ns at
                                     83.33 MHz, hold +0.084 ns at ff; lane budgets
                                     pass (``runs/reports/flat/release-9-*.txt``)
scan-shift                           7 chains: 3,831, 3,832, 83 and 4 x 1,087 flops
scan-capture                         64 patterns on each level, 0 mismatches
                                     (``runs/reports/scan-capture-release-9.txt``)
scan-capture-bad                     fails as it must on exchanged chain entries and a
                                     tied data input at each level
matcher-paths                        setup +0.59 to +0.70 ns at ss in func and capture,
                                     hold +0.14 ns and more at ff
pin-check, macro-check and -bad      outline, pins and 12 macros equal to release 1.3's;
                                     each fails on one moved pin or lane
spare-reach, spare-reach-bad         top 140.6 um with 171 islands, lane 130.1 um,
                                     within 150; fails with one island removed
handoff-check                        every view of both operating points read back
                                     (``runs/reports/handoff/readback-release-9.txt``)
===================================  =================================================

Not run
=======

The hand-off read-back on a damaged SDC (``make handoff-check-bad-sdc``),
the mutants outside sign-off's draw and release 1.3's rebuild (run
rebuild-1.3-1, earlier the same day) are not steps of this run. CI
(``.ci/run``) of commit ca008b0 passed on a fresh clone with an empty HOME
in 701 s.
