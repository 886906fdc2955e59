==========================================
Run pcr_lane-route-1: lane routed to GDS
==========================================

.. sectnum::

Run
===

The scoring partition ``pcr_lane`` was taken from its synthesized netlist
(LANE_MULTS = 9) through floorplan, placement, clock tree, timing repair at
the slow (ss_100C_1v60) and fast (ff_n40C_1v95) corners, global route,
antenna repair, detailed route, filler cells and metal fill, and the final
database. The GDS was streamed with the kit's cell layouts, and the abstract
and the three Liberty views were written, one corner a session. The run
reached GDS and views (``make final-lane gds-lane views-lane``), and the
routed layout is shown in ``runs/images/pcr_lane_route.png``.

The stage results of the final flow are given in the following table. Slack
is in ns, from the flow's own timing (placement estimates up to ``cts``, global
routes at ``grt``, extraction with the kit's max and min rules after that).
Hold includes the 0.05 ns uncertainty.

=======  ==========  ==========  =========  ==========  =========  ========  ===  ======  ============
Stage    Setup slow  Setup fast  Hold slow  Hold fast   TNS        Overflow  DRC  Cells   Utilization
=======  ==========  ==========  =========  ==========  =========  ========  ===  ======  ============
place    0.462       --          --         --          0          --        --   10,365  53%
cts      0.490       2.764       0.387      0.112       0          --        --   10,898  55%
grt      0.315       2.458       0.352      0.100       0          0         --   10,940  56%
route    0.220       2.537       0.351      0.094       0          --        0    11,078  56%
final    0.221       2.537       0.359      0.095       0          --        0    11,078  56%
=======  ==========  ==========  =========  ==========  =========  ========  ===  ======  ============

Cell counts leave out the 13,674 filler cells and include 2,175 taps and 167
antenna diodes. The die is 367.54 um by 478.72 um (175,949 um2), with
90,245 um2 of cells in a core of 166,785 um2. The routed wire is 322,261 um
with 72,379 vias, and no net breaks an antenna rule.

Sign-off
========

The whole sign-off (``signoff run signoff/pcr_lane.toml -j 8 --out
build/signoff/pcr_lane-full``) ended in SIGNOFF FAIL. Layout, timing and
decks were then rerun with ``--only logic,layout,decks,timing`` after each
fix. The items of each run are given in the following table.

==================  =================================  ==============  ==============
Check               First whole run                    pcr_lane-fix1   pcr_lane-fix2
==================  =================================  ==============  ==============
electrical          port_buffers: 23 outputs bare      pass            pass
drc                 pass                               npc.2: 1        pass
slack (worst)       setup 0.631, hold 0.095            setup 1.091     setup 0.480,
                                                                       hold 0.105
routing, antenna    pass                               pass            pass
lvs                 pass                               pass            pass
structure           unread_input: test_mode            same            same
crossings           reset/rst_n: no synchronizer       same            same
power, ir           no bench (solver RTL missing)      same            bench build:
                                                                       SRAM model
function group      no bench (solver RTL missing)      not run         not run
record              runs/signoff.csv has no row        not run         not run
==================  =================================  ==============  ==============

The last run gives setup slack of 0.480 ns (ss), 2.008 ns (tt) and
2.529 ns (ff), and hold slack of 0.376, 0.173 and 0.105 ns, in both modes.
Clock latency is 2.35 ns at ss, skew 0.117 ns, port skew 0.066 ns against
0.3 ns, and clock slew 108.7 ps against 150 ps. A few lines of each report
are kept in ``runs/reports/pcr_lane``.

Decisions
=========

Global route over capacity
--------------------------

With a placement target density of 0.60 and the tile adjustments of 0.60,
0.45, 0.20 and 0.15 on met1 to met4, the first global route left 305 tracks
over capacity on 288 gcell edges, and 81 edges after repair. The congestion
map showed the cells packed to 60% over the north and centre of the core,
with the south-west and south-east corners empty, and horizontal overflow
spread over the multiplier area. The placer was told the same adjustments,
and routability-driven placement was tried, with no gain. The fix was a
uniform target density, which spreads the 53% of cells over the whole core.

The uniform placement ended within a few edges of capacity, so small changes
(the output buffers, the padding below) flipped the result, and detailed
routing refused to start on one such run with 4 edges over. The lane has no
met5, so met1 and met3 carry every horizontal wire. Three placement seeds
were routed with each set of adjustments, and the edges over capacity at the
end of the stage are given in the following table.

===========================  =========================  ======  ======  ======
Adjustments met1 to met4     Global route weights       Seed 1  Seed 2  Seed 3
===========================  =========================  ======  ======  ======
0.60, 0.45, 0.15, 0.15       none                       4       10      4
0.55, 0.45, 0.15, 0.15       none                       0       5       1
0.50, 0.40, 0.15, 0.15       none                       0       2       0
0.45, 0.35, 0.10, 0.10       none                       0       0       0
0.45, 0.35, 0.10, 0.10       timing                     0       0       0
===========================  =========================  ======  ======  ======

The lane takes 0.45, 0.35, 0.10 and 0.10, the closing notes' set for a flat
block. Its first route without timing weights was clean in all three seeds,
while the timing-weighted first route left one edge in one seed, so the
weights are off. Setup slack at global route stayed between 0.31 and 0.64 ns
over the seeds. Detailed routing starts only on a route with no edge over
capacity and setup slack of at least -0.10 ns at both corners; both entry
checks were seen to stop the stage (4 edges over, and a bound raised to
1.0 ns in a scratch copy).

Output buffers
--------------

The first sign-off failed ``electrical:port_buffers``, because each ``res_*``
output was driven by a register whose Q also feeds the lane's own logic. Every
output now gets a buffer after scan stitching (24 ``buf_1``), and the check
passed. A repair can then leave a cell driving ``scan_out``, whose pin the
equivalence script does not remove, so ``make equiv-lane`` cuts that pin
loose in a copy of the netlist before the check.

Spacing of npc
--------------

With the buffers in, DRC found one npc.2 marker at (72.30, 101.76), between an
``o21ai_1`` and an ``and2_0`` that abut. Every pair of kit cells was then
abutted in both orientations and checked for npc spacing. All 174 failing
pairs hold ``and2_0`` or ``conb_1``, so both get one free site on either side
in every legalisation, the router's antenna cells included. The next run had
no DRC marker.

Open items
==========

The following items failed or went unchecked, and none of them is in the
layout flow.

* The bench first lacked the solver RTL, and then failed to build because
  the lane's configuration has no ``[[macro]]`` model for the SRAMs that the
  top bench instantiates. Bench, coverage, mutants, gatesim, power and ir
  have therefore not run, and the static IR drop against the lane's 1% is
  unknown.
* ``structure:unread_input`` reports ``test_mode``, which the lane RTL takes
  and does not read. It needs an ``[[allow]]`` entry with a reason, or a use
  in the RTL.
* ``crossings:reset/rst_n`` expects a reset synchronizer inside the lane,
  while the lane's reset comes from the top's synchronizer. The lane's
  design file or crossing entry must say that ``rst_n`` is synchronous to
  ``clk``.
* ``record`` needs a row for the lane in ``runs/signoff.csv``.
* Metal density was not checked (``[decks] density`` is off), and the top
  has not been rebuilt on these views.
* The flow's own extracted setup slack (0.221 ns at ss) reads 0.26 ns under
  sign-off's (0.480 ns), and its fast hold (0.095 ns) 10 ps under.
