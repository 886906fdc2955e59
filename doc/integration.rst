==================================
Atemoya-PCR Integration Notes
==================================

.. sectnum::

Block
=====

``pcr_top`` is a hard block for the camera processor's registration path. It
takes matched point pairs from the feature matcher on its west edge and sends
the registered pose to the pose-fusion block from its east edge. The control
processor reaches its registers over a request/acknowledge port on the
camera's 50 MHz control clock. Ports, registers and data formats are given in
the Atemoya-PCR Interface Description, and behaviour in the Atemoya-PCR
Specification.

Views
=====

The hand-off views are built by ``make handoff`` from a clean checkout into
``build/handoff`` and are given in the following table. None of them is
committed. The timing views are written one corner to a session, from the
constraints without their driving cells, so that each corner's view carries
its own delays. The SDC files take the port delays from the mean clock
arrival at the block's registers through the sign-off command's SDC helper
(``sdc.tcl``), which they source from its installed place; before the clock
tree is built the helper gives plain ``-clock`` delays.

===========================  ============================================================
View                         Use
===========================  ============================================================
GDS                          Merged layout of the top with the four lane instances
LEF                          Abstract for placement and routing in the parent
Liberty, slow/typical/fast   Timing views of the top, one per corner
Verilog netlist              Routed netlists of the top and of the lane, for gate-level
                             simulation and equivalence
SPEF, per corner             Extracted parasitics of the routed top and of the lane
SDC, per mode                Constraints of the block, func and shift
===========================  ============================================================

Clocks and resets
=================

``clk`` (83.33 MHz) and ``reg_clk`` (50 MHz) are asynchronous and enter on
the south edge. In scan shift both run at 25 MHz. The port budgets of the
block count from the mean clock arrival at the block's port registers, so the
parent must deliver ``clk`` at the block's clock pin with the insertion delay
that its own tree assumes for the matcher and pose-fusion registers.

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
synchronously inside the block. Their minimum low times are 4 cycles of their
own clock.

Power
=====

The block has one supply pair, VPWR and VGND at 1.8 V, on met5 straps that
reach the die boundary at both ends. The parent feeds each strap from its ring
at both ends. The static IR-drop limit of 3% per rail is shared as 2% for the
top level and 1% for each lane, with 6 mW assumed for each SRAM macro.
