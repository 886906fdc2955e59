====================================================
Run release-2: release 1.0 from a clean checkout
====================================================

.. sectnum::

Run
===

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
fa56766 beside the project, with a new build folder, on 8 layout threads
and 8 sign-off cores. It rebuilt both levels from their RTL through
synthesis, the layout flow, the views and the GDS, ran the sign-off command
with the release bars on the lane and then the top, and then the project's
own checks, the hand-off views among them. Every step passed, in 30.5
minutes. Run release-1 had passed the same steps on commit 813b2a0, before
the testbench gained the frames of run mutants-2.

The steps are given in the following table.

=================  ========  ================================================
Step               Time      Result
=================  ========  ================================================
signoff-lane       206 s     SIGNOFF PASS pcr_lane, 29 checks passed
signoff-top        1,551 s   SIGNOFF PASS pcr_top, 31 checks passed
test               19 s      pass, 26 targets
xprop-netlist      1 s       pass
check-floorplan    1 s       pass, both levels
clock-check-top    4 s       pass, 16 macro and lane clock pins
flat-timing        6 s       pass at ss and ff, lane budgets met
scan-shift         2 s       pass, all 7 chains
matcher-paths      4 s       pass
handoff-check      37 s      pass, 46 files gathered and every view read back
=================  ========  ================================================

The synthesized netlists, both final netlists and both final DEF files are
byte for byte those of the working tree, layout E of pcr_top-route-3 with
the lane of pcr_lane-route-2. The ``lock`` check compared the project's
copies of the limits and passed, and ``record`` found every figure within
2% of ``runs/signoff.csv``. The verdicts are kept in
``runs/reports/pcr_lane/signoff-release.txt`` and
``runs/reports/pcr_top/signoff-release.txt``:

.. code-block:: text

   SIGNOFF PASS pcr_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS pcr_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures
=======

The main figures of the release are given in the following table.

=========================================  ==========================
Figure                                     Release 1.0
=========================================  ==========================
Setup, top / lane, ss (ns)                 +0.464 / +0.331
Hold, top / lane (ns)                      +0.091 / +0.096
Flat top with lanes, setup ss / hold ff    +0.132 / +0.071
Clock-pin slew at tt (ps)                  128.3
Port registers from the mean, ss (ns)      0.449 (limit 0.5)
IR drop, top VPWR / VGND (%)               0.489 / 0.459 (limit 2)
IR drop, lane VPWR / VGND (%)              0.007 / 0.005 (limit 1)
Power on the workload (mW)                 163.6
Mutants caught, top all / control          28 of 30, 18 of 20
Mutants caught, lane all / control         30 of 30, 16 of 20
Coverage of the top, lines / branches (%)  99.2 / 97.7
Outline, top / lane (um2)                  5,950,670 / 175,949
=========================================  ==========================

Hand-off read-back
==================

``make handoff-check`` read every gathered view back in sessions of their
own: for each level, mode and corner the LEF and Liberty of the lane and
the SRAMs with the routed netlist, its SPEF and the stand-alone SDC, and
both GDS files in KLayout. The lines are kept in
``runs/reports/handoff/readback-release-2.txt``, for example:

.. code-block:: text

   readback  pcr_top func slow  slack setup 0.132 hold 0.288 ns; ports input_setup 1.333 (working 1.014), ...
   readback  pcr_top gds  top cell pcr_top, 556 cells, bbox (0.00, 0.00) to (3085.68, 1928.48) um, 58 layers: ...
   handoff-check: every view read back

The GDS files were read for their top cell, outline and layers only. No
other timing tool read the hand-off SDC.

Not checked
===========

* The lane's own testbench runs as an extra bench of the lane's sign-off,
  which a release does not count, so the lane's control draw counts 16 of
  20 there (18 of 20 with it).
* Metal density against the kit's tiled minimum is not part of sign-off
  and is below it (integration notes, section 7).
