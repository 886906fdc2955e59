=====================================================================
Run clean-checkout-1: make signoff from a clean checkout of main
=====================================================================

.. sectnum::

Run
===

``make signoff`` with no flags (``FLOW_THREADS`` 8 and ``SIGNOFF_JOBS`` 8 by
default) from a clean clone of commit 9761680, with no build folder: the
free-space check made ``build`` as a plain folder inside the clone. The run
went from 06:01 to 07:36 UTC on 2026-12-26 (5,699 s) in one go, from
synthesis of both levels to the hand-off read-back, and exited with 2
because one of its 23 steps failed. The build folder held 11 GB at the end.

The free-space check printed::

    disk-space: 118 GB free under <clone>/build, 60 GB needed
    disk-space: 118 GB free under /tmp, 60 GB needed

Sign-off
========

The four configurations that ``runs/signoff.csv`` records are the four that
the run signs off. Excerpts: ``runs/reports/pcr_lane/signoff-clean-checkout-1-*.txt``
and ``runs/reports/pcr_top/signoff-clean-checkout-1-*.txt``.

===============================  ===============  ==========  ===============  ==========
Figure                           pcr_lane_100mhz  pcr_lane    pcr_top_100mhz   pcr_top
===============================  ===============  ==========  ===============  ==========
Verdict                          SIGNOFF PASS     SIGNOFF     SIGNOFF OPEN     SIGNOFF
                                                  PASS                         OPEN
Checks passed                    28               28          29               29
Setup slack, ss                  +0.224 ns        +1.498 ns   +0.284 ns        +1.130 ns
Hold slack, ff                   +0.097 ns        +0.097 ns   +0.106 ns        +0.106 ns
Power on the workload, tt        11.36 mW         9.51 mW     185.29 mW (174)  154.97 mW (145)
Clock power, tt                  2.68 mW          2.24 mW     29.13 mW         24.40 mW
Clock-pin slew, tt               147.3 ps         147.3 ps    131.5 ps         131.5 ps
Static IR drop, worst rail       0.007%           0.006%      0.575%           0.481%
Record against runs/signoff.csv  17 of 17         17 of 17    20 of 20         20 of 20
===============================  ===============  ==========  ===============  ==========

The tops are open on one item each, the power goal, which
``signoff/pending`` lists with its figure (design review J22); every other
check of the tops passes. The figures equal those of run signoff-trees-1 to
the digits that ``runs/signoff.csv`` holds, so the layout built from the
committed files in one go matches the one built stage by stage there.

The lock check was not applicable in the clone, which has no locked copy
beside it to compare; ``signoff lock`` in the project's own checkout passes
(72 locked files, none missing or changed). No run used ``--release``; with
the pending rows standing it could not pass.

Project checks
==============

The steps and their times, as ``scripts/run_steps.sh`` printed them::

    pass  signoff-lanes  (399 s)
    pass  signoff-tops  (4674 s)
    pass  equiv-lane  (5 s)
    pass  equiv-top  (26 s)
    pass  equiv-fault-lane  (20 s)
    FAIL  equiv-fault-top  (88 s)
    pass  equiv-fold  (21 s)
    pass  test  (70 s)
    pass  xprop-netlist  (2 s)
    pass  check-floorplan  (2 s)
    pass  clock-check-top  (7 s)
    pass  flat-timing  (12 s)
    pass  scan-shift  (5 s)
    pass  scan-capture  (111 s)
    pass  scan-capture-bad  (111 s)
    pass  matcher-paths  (8 s)
    pass  pin-check  (26 s)
    pass  pin-check-bad  (5 s)
    pass  macro-check  (1 s)
    pass  macro-check-bad  (2 s)
    pass  spare-reach  (13 s)
    pass  spare-reach-bad  (3 s)
    pass  handoff-check  (88 s)
    failed steps: equiv-fault-top
    22 passed, 1 failed

``signoff-lanes`` includes the lane's layout from synthesis to views and
``signoff-tops`` the top's, each ahead of its sign-off runs. Figures of the
passing steps: both final netlists proved equal to the RTL with 0 points
unproven (1,629 gate copies of 49 gates merged at the top, 151 of 3 in the
lane); flat timing passes in all 12 runs with every lane budget met (83.33
MHz capture at ss +0.741 ns); 39 test targets; floorplan 36,242 checks at
the top, 0 failed; spare reach worst 130.2 um against 150 um; scan capture 0
mismatches; matcher inputs setup +0.375 ns at ss and hold +0.176 ns at ff;
every hand-off view read back.

Misses
======

* ``equiv-fault-top``: the equivalence check on the top's final netlist
  with one gate changed gave no answer (exit 2) in 88 s, where the check
  needs a decided difference (exit 1). The changed gate is drawn as before;
  the miss is unchanged from run signoff-trees-1.
* The top's power goal at both operating points, listed in
  ``signoff/pending``: 185.29 mW against 174 mW at 100 MHz and 154.97 mW
  against 145 mW at 83.33 MHz.
