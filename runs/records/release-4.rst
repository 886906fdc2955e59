====================================================
Run release-4: release 1.1 from a clean checkout
====================================================

.. sectnum::

Run
===

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
f22c934 beside the project, with a new build folder, on 8 layout threads
and 8 sign-off cores. It rebuilt both levels from their RTL through
synthesis, the layout flow, the views and the GDS, ran the sign-off command
with the release bars on the lane and then the top, and then the project's
own checks. Every step passed, in 34.3 minutes. Run release-3 had passed
the same steps on commit afeedb7, before the lane's match register joined
its clock gate (pcr_lane-route-4) and the solver's cells got room at
placement (pcr_top-route-5).

The steps are given in the following table.

=================  ========  ================================================
Step               Time      Result
=================  ========  ================================================
signoff-lane       238 s     SIGNOFF PASS pcr_lane, 29 checks passed
signoff-top        1,705 s   SIGNOFF PASS pcr_top, 31 checks passed
equiv-lane         2 s       pass, final lane netlist proved equal to the RTL
equiv-top          12 s      pass, final top netlist proved equal to the RTL
equiv-fault-lane   12 s      pass, a lane netlist with one gate changed fails
test               27 s      pass, every regression target
xprop-netlist      1 s       pass
check-floorplan    1 s       pass, both levels
clock-check-top    5 s       pass
flat-timing        6 s       pass at ss and ff, lane budgets met
scan-shift         2 s       pass, all 7 chains
matcher-paths      5 s       pass
handoff-check      45 s      pass, every view read back
=================  ========  ================================================

The synthesized netlists, both final netlists and both final DEF files are
byte for byte those of the working tree, layout G of pcr_top-route-5 with
the lane of pcr_lane-route-4. The ``lock`` check compared the project's
copies of the limits, the testbench and the frames and passed, and
``record`` found every figure within its tolerance of ``runs/signoff.csv``,
which the working tree's ``make signoff SIGNOFF_FLAGS=--record`` had
written. The verdicts are kept in
``runs/reports/pcr_lane/signoff-release-4.txt`` and
``runs/reports/pcr_top/signoff-release-4.txt``:

.. code-block:: text

   SIGNOFF PASS pcr_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pcr_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures
=======

The main figures of the release against release 1.0 (run release-2) are
given in the following table.

=========================================  ====================  ====================
Figure                                     Release 1.0           Release 1.1
=========================================  ====================  ====================
Power on the workload (mW)                 163.6                 131.0 (goal 145)
Clock power of the top (mW)                12.4                  9.6
Mean clock insertion of the top, ss (ns)   6.44                  5.57
Clock skew of the top, ss (ns)             0.85                  0.74
Setup, top / lane, ss (ns)                 +0.464 / +0.331       +0.727 / +0.870
Hold, top / lane (ns)                      +0.091 / +0.096       +0.103 / +0.089
Flat top with lanes, setup ss / hold ff    +0.132 / +0.071       +0.460 / +0.094
Clock-pin slew at tt (ps)                  128.3                 127.4
Port registers from the mean, ss (ns)      0.449 (limit 0.5)     0.456 (limit 0.5)
IR drop, top VPWR / VGND (%)               0.489 / 0.459         0.406 / 0.403
Mutants, top all / control, own bench      28 of 30, 18 of 20    26 of 30, 18 of 20
Mutants, lane all / control, own bench     30 of 30, 16 of 20    29 of 30, 16 of 20
Coverage of the top, lines / branches (%)  99.2 / 97.7           99.2 / 97.6
Placed cells without taps, top / lane      63,672 / 9,162        61,306 / 8,915
Outline, top / lane (um2)                  5,950,670 / 175,949   5,950,672 / 171,772
=========================================  ====================  ====================

With their extra benches (the lane testbench, the wide SPRT step vectors
and the SRAM port clock checker) the top catches 28 of 30 and 18 of 20, and
the lane 30 of 30 and 18 of 20, in runs of ``signoff run --only
bench,mutants`` without the release bars on the same RTL; a release counts
the top testbench alone. The new survivors are written up in pcr_lane-route-3 and in the
README. At the release the lane's control survivors are 97, 99, 104 and
105 (two lost resets and the result report of ``res_tested`` and
``res_rejected``, which the lane testbench catches), as in release 1.0.

Hand-off read-back
==================

``make handoff-check`` read every gathered view back, for each level, mode
and corner, and both GDS files. The lines are kept in
``runs/reports/handoff/readback-release-4.txt``, for example:

.. code-block:: text

   readback  pcr_top func slow  slack setup 0.460 hold 0.456 ns; ports input_setup 1.203 (working 1.203, +0.000), input_hold 0.457 (working 0.457, -0.001), output_setup 1.389 (working 1.564, -0.175), output_hold 0.826 (working 0.962, -0.136)

No hand-off port slack lies above the working SDC's by more than 0.001 ns.

Not run
=======

CI ran separately on a fresh clone. The hand-off read-back's negative run
(``make handoff-check-bad-sdc``) and ``make bench-kit-sram`` are not steps
of ``make signoff`` and were not run here.
