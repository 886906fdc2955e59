====================================================
Run pcr_lane-route-3: gated hypothesis registers
====================================================

.. sectnum::

Run
===

The lane ``pcr_lane`` was rebuilt from synthesis to GDS and views
(``make gds-lane views-lane``, ``FLOW_THREADS=4``) on the RTL of release 1.1,
in which two register banks of the lane run on clocks of their own. Run
power-1 found the hypothesis input registers ``in_hyp`` and ``in_llr_*``
(204 bits) clocked in every cycle but loaded in 0.15% of them, which cost
5.5 mW over the four lanes. They now load through a ``pcr_clock_gate``
enabled by the ``hyp_load`` port, and the hypothesis registers (``rotation``,
``translation`` and the steps, 204 bits) through a gate enabled by
``in_load`` in place of an enable in front of their inputs. The lane's own
testbench, the top testbench at all three lane widths and the latency
testbench pass unchanged.

The floorplan is sized from the synthesized netlist, which lost 329 cells
with the enable multiplexers, so the outline fell to 362.48 um by 473.28 um
(171,555 um2 against the goal of 176,000 um2).

Results
=======

Sign-off of the lane (``make signoff`` of the working tree, which ran the
lane with ``--record``) gives SIGNOFF PASS with 28 checks. Its figures
against release 1.0 (run release-2) are given in the following table.

==========================  ===============  ===============
Figure                      release-2        pcr_lane-route-3
==========================  ===============  ===============
Power on the workload       10.22 mW         8.33 mW
Registers                   4.32 mW          2.99 mW
Clock tree                  1.85 mW          1.25 mW
Combinational               4.04 mW          4.09 mW
Setup slack at ss           +0.331 ns        +0.481 ns
Hold slack at ff            +0.096 ns        +0.088 ns
Cells after synthesis       7,898            7,569
Placed cells, no taps       9,162            8,772
Mean clock insertion, ss    2.388 ns         2.290 ns
Clock-pin slew at tt        121.3 ps         99.7 ps
Wire length                 337,473 um       317,772 um
==========================  ===============  ===============

The tree has 217 buffers, 181 of them leaves, against 178 and 154 before,
because three gates now share the lane's registers. Leaves of 32 sinks and
16x buffers were tried on the same placement and left the insertion at
2.16 to 2.26 ns, since the depth is set by the gate ahead of the pipeline
registers, so the lane's tree settings were kept.

Mutants
=======

The change of the RTL moved sign-off's mutant draw. One new mutant,
``in_llr_outlier[12]`` stuck at 0, survives both the top testbench and the
lane testbench, because every SPRT step of their vectors lies below 4,096:

.. code-block:: text

   survivor 5 (all): rtl/pcr_lane.v:77: in_llr_outlier[12] stuck at 0

The lane vector generator now also writes a set whose mixed hypotheses take
steps that set the high bits of every 16-bit field (``tests/cases/lane_wide``,
``tests/unit/pcr_lane_wide_tb.sv``, ``make lane-wide``), and that bench is a
second extra sign-off bench of the lane. A copy of the RTL with bit 12 of
``in_llr_outlier`` cleared passes the lane testbench and fails the new one.
The release bars count the design's own bench alone, by which the lane's
draw is 29 of 30 (96.7%) and its control draw 16 of 20, against 30 of 30
and 16 of 20 in release 1.0.

Not checked
===========

The lane's power figure rests on the workload of the top testbench, in
which each lane is busy in 72% to 78% of cycles (run power-1); a lane that
is idle longer saves more.
