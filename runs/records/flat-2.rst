=====================================================
Run flat-2: flat timing and clocks of layout D'
=====================================================

The signed-off top (layout D' of pcr_top-route-2) was timed flat with the
four routed lanes as in flat-1: both final netlists linked, the top's SPEF
read, and the lane's SPEF read once at each instance, with the functional
constraints and propagated clocks, one corner a session
(``make flat-timing``). The clock report was run on the final database
(``make clock-check-top``).

Flat timing
===========

The results are given in the following table.

======  ============  ===========  ============================================
Corner  Setup WNS     Hold WNS     Worst path
======  ============  ===========  ============================================
slow    +0.221 ns     +0.398 ns    setup inside a lane, the 12 by 16 product;
                                   hold from the edge check to the solver
fast    +2.680 ns     +0.078 ns    hold from reg_wdata[15] into the bridge
======  ============  ===========  ============================================

Every instance keeps to the lane's port budget of 8.0 ns, measured from the
mean clock arrival at that instance's own registers. At the slow corner the
inputs use 4.02 to 4.93 ns of the 8.0 ns, and the outputs 1.45 to 1.59 ns of
the 4.0 ns left to them. The worst paths across a lane boundary at ss are
+4.93 ns into a lane and +3.83 ns out of one (from ``u_lane0/res_valid``
into the termination controller). The excerpts are in
``runs/reports/flat/``, written by ``scripts/flat_excerpt.sh``.

The report of paths out of a lane had selected nothing in flat-1: it named
the lanes' output pins with ``-from``, which takes no pin inside the
hierarchy, and the check passed with the report empty. It now goes
``-through`` those pins, and the check fails when any of its three boundary
reports holds no path. With the old selection put back it failed at the fast
corner (``reports without a path: setup_out_of_lanes``).

The SRAMs are timed by their typical view with the 10% derate at both
corners, so figures through them are estimates.

Clock arrivals
==============

The arrivals relative to the mean register arrival are given in the
following table. A lane's figure adds the insertion delay of its view at a
sharp edge (1.845 ns slow, 0.659 ns fast).

===========================================  ===============  ===============
Sinks                                        Slow             Fast
===========================================  ===============  ===============
Mean register arrival                        7.431 ns         2.592 ns
Top registers, spread                        -0.266 / +0.324  -0.088 / +0.085
SRAM clock pins                              -0.205 / +0.226  -0.061 / +0.050
Lane clock pins with insertion               -0.455 / -0.126  -0.127 / -0.021
Port registers, farthest                     -0.195           -0.061
===========================================  ===============  ===============

All 16 macro and lane clock pins are within the 0.5 ns that the check
allows; lane 1 comes closest, at -0.455 ns at ss. The lanes' own budget
holds at that offset (flat timing above).
