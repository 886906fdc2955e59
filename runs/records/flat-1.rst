=================================================
Run flat-1: flat timing of the top with its lanes
=================================================

The routed top (the database of pcr_top-route-1, written at 01:22) was timed
flat with the four routed lanes: the top's and the lane's final netlists were
linked, the top's SPEF was read, and the lane's SPEF was read once at each
instance (``read_spef -path u_laneN``), with the functional constraints and
propagated clocks, at one corner a session (``make flat-timing``).

The results are given in the following table.

======  ============  ===========  ============================================
Corner  Setup WNS     Hold WNS     Worst path
======  ============  ===========  ============================================
slow    +0.221 ns     +0.317 ns    setup inside ``u_lane3``, the 12 by 16
                                   product; hold from ``scan_in[6]`` into
                                   ``u_lane3``
fast    +2.862 ns     +0.105 ns    hold inside the lanes
======  ============  ===========  ============================================

Every instance keeps to the lane's port budget of 8.0 ns, measured from the
mean clock arrival at that instance's own registers. At the slow corner the
inputs use 4.00 to 4.83 ns of the 8.0 ns, and the outputs 1.49 to 1.56 ns of
the 4.0 ns left to them. The worst path into a lane, from the stream's
repeater register to ``u_lane3/in_match``, has 5.22 ns of slack.

The check was run once with the budget cut to 4.5 ns, where it failed on
``u_lane0`` and ``u_lane3`` inputs as expected. The excerpts are in
``runs/reports/flat/``. The SRAMs are timed by their typical view with the
10% derate at both corners, so figures through them are estimates.
