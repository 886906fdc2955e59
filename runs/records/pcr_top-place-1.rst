=========================================
Run pcr_top-place-1: top trial placement
=========================================

The top was synthesized with every unit in place and the lane as a black box
timed by the routed lane's slow view, then floorplanned at the plan's first
sizing (3,085.7 um by 1,928.5 um, 1.6 to 1), with the three match macros in the
west column, the five queue macros in the north row and the four lanes in the
south row. Scan flops were swapped in, and the top's own flops were stitched by
location into chains 0 to 2.

The cell counts are given in the following table.

==============================  =======
Item                            Count
==============================  =======
Cells after synthesis           50,317
Registers                       7,404
Placed cells, taps excluded     66,457
Timing repair buffers/inverters 14,741
Clock gates                     14
Tap cells                       40,821
==============================  =======

The top's own logic is about three times the planned 17,000 cells. The edge
check, with its squarers and area products, the solver and the termination
controller's bound arithmetic make up most of it, and every register with a
load enable is a plain scan flop with a mux, since the enable flops' scan twins
are slow. The synthesized netlist is within the specification's size limit of
1.5 times 34,000 cells, but with little room: 50,317 cells against 51,000.

Results at the slow corner (ss_100C_1v60, 5% OCV, ideal clocks) are given in
the following table.

============  ========  ========  =========  ===================
Stage         WNS (ns)  TNS (ns)  Hold (ns)  Utilization
============  ========  ========  =========  ===================
Placement     +0.552    0         +0.147     53% (macros counted)
============  ========  ========  =========  ===================

The worst paths are listed in the following table.

=========  ==================================================  =================================
Slack, ns  From                                                To
=========  ==================================================  =================================
+0.552     ``u_lane2`` scan output                             ``scan_out[5]``
+0.576     ``u_solver.u_datapath.u_divide.remainder[0]``       ``remainder[32]``
+0.764     ``u_edge_check.u_area_q.operand_a[1]``              ``product[34]``
+0.849     ``u_solver.step[0]``                                ``u_solver.u_datapath.normal_cos[13]``
=========  ==================================================  =================================

No path needed an RTL change. The congestion map (``runs/images/pcr_top_congestion.png``)
shows the logic packed into the band above the lanes, with its hottest spot
asking 115% of the easy capacity at (1490, 607) um beside the lanes' north
pins, and 3% of the die over 100%. The band to the east and the channel beside
the west column stay nearly empty, so the next step spreads the placement
(lower target density) before the top is routed. Clock tree and routing of the
top were not run in this step.
