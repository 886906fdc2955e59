=================================================
Run flat-1: flat timing of the top with its lanes
=================================================

The routed top (layout C of pcr_top-route-1, on the RTL of the last sampler
and edge check change) was timed
flat with the four routed lanes: the top's and the lane's final netlists were
linked, the top's SPEF was read, and the lane's SPEF was read once at each
instance (``read_spef -path u_laneN``), with the functional constraints and
propagated clocks, at one corner a session (``make flat-timing``).

The results are given in the following table.

======  ============  ===========  ============================================
Corner  Setup WNS     Hold WNS     Worst path
======  ============  ===========  ============================================
slow    +0.221 ns     +0.398 ns    setup inside a lane, the 12 by 16
                                   product
fast    +2.754 ns     +0.091 ns    hold inside the top
======  ============  ===========  ============================================

Every instance keeps to the lane's port budget of 8.0 ns, measured from the
mean clock arrival at that instance's own registers. At the slow corner the
inputs use 3.96 to 5.06 ns of the 8.0 ns, and the outputs 1.51 to 1.54 ns of
the 4.0 ns left to them. The first layout (A) gave 0.221 ns and 0.317 ns at
the slow corner, and 2.862 ns and 0.105 ns at the fast one.

The check was run once with the budget cut to 4.5 ns, where it failed on
``u_lane0`` and ``u_lane3`` inputs as expected. The excerpts are in
``runs/reports/flat/``. The SRAMs are timed by their typical view with the
10% derate at both corners, so figures through them are estimates.
