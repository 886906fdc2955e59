=====================================================
Run pcr_top-route-5: the solver's room in the band
=====================================================

.. sectnum::

Run
===

The top was rebuilt (``make gds-top views-top``) on the lane of run
pcr_lane-route-4, whose outline grew by one site. The new placement left
up to 14 gcell edges one track over capacity at the band's density of 0.40,
one at 0.35, and six at 0.40 with 0.10 of met1 in reserve, all in the
solver's region (x about 1,070 to 1,180 um), where the multipliers and their
operand buses are the densest logic of the band:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: ... net:u_solver.u_datapath.normal_axis_late[29] net:u_solver.u_datapath.quaternion[67]
       comment: capacity:19 usage:19 congestion:1
       bbox = (1069.5000, 1021.2000) - (1076.4000, 1028.1000) on Layer -

Every cell of ``u_solver.u_datapath`` now gets a site of room on each side
before the first global placement (``::padded_instances`` in
``flow/pcr_top/setup.tcl``), and the band stays at 0.40. The global route is
clean from its first pass. The result is layout G.

The stage results are given in the following table, from the flow's own
timing; TNS is 0 at every stage and corner.

=======  ==========  ==========  =========  =========  ========  =======
Stage    Setup slow  Setup fast  Hold slow  Hold fast  Overflow  Cells
=======  ==========  ==========  =========  =========  ========  =======
place    +0.993      +0.307      --         --         --        98,288
cts      +0.905      +3.032      +0.361     +0.100     --        100,148
grt      +0.517      +2.926      +0.466     +0.119     0         101,960
route    +0.471      +2.977      +0.481     +0.108     --        102,045
final    +0.460      +2.982      +0.467     +0.112     --        102,079
=======  ==========  ==========  =========  =========  ========  =======

Results
=======

Sign-off figures of layouts F and G (``make signoff --record`` of the
working tree for G) are given in the following table.

=====================================  ========  ========
Figure                                 Layout F  Layout G
=====================================  ========  ========
Power on the workload (mW)             131.9     131.0
Clock power of the top (mW)            10.8      9.6
Clock buffers built (clk)              1,551     1,523
Mean clock insertion, ss (ns)          5.76      5.57
Clock skew, ss (ns)                    0.66      0.74
Port registers from the mean, ss (ns)  0.442     0.456
Clock-pin slew at tt (ps)              119.6     127.4
Setup slack (ns)                       +0.721    +0.727
Hold slack (ns)                        +0.063    +0.103
IR drop, top, worst rail (%)           0.401     0.406
=====================================  ========  ========

The working tree's run also found the project's latency testbench failing:
it measured every lane's match register whenever a match was broadcast,
and an idle lane's register now holds. It measures a lane only after a
cycle in which the lane's gate is open, and gives 4 and 3 cycles again,
failing as before with limits of 3 and 2.

Not checked
===========

The padding was judged at global route only, on one placement; no other
instance set was tried.
