==========================================
Run pcr_lane-place-1: lane trial placement
==========================================

The lane (LANE_MULTS 9, 7,898 cells after synthesis) was floorplanned at 50%
starting utilization, which gives a die of 368.0 um by 478.7 um, then scan
flops were swapped in, placed with timing, stitched by location into one
chain and legalized. The clock tree followed in the same run
(pcr_lane-cts-1).

Results at the slow corner are given in the following table.

==============  ========  ========  ===================  =============
Stage           WNS (ns)  TNS (ns)  Hold WNS (ns)        Utilization
==============  ========  ========  ===================  =============
Placement       +0.629    0         -0.257 (ideal clock) 53%
Clock tree      +0.490    0         +0.086               54%
==============  ========  ========  ===================  =============

The worst setup path runs from the rotation register (``rotation[85]``) through
one 12 by 16 multiplier into the product register, 32 cells deep. This is the
stage the lane was pipelined around, and it meets with about 0.5 ns to spare,
so no RTL change followed. The hold miss at placement comes from inputs with a
zero minimum delay under an ideal clock and is gone once the tree is built.

The lane's port budget of 8.0 ns input and output delay against the mean clock
arrival was checked after the tree. The input pin to flop path used 0.51 ns
plus 0.43 ns of setup (2.5 ns of slack), the flop to output pin path 1.17 ns
(2.3 ns of slack), and the recovery of ``rst_n`` had 1.7 ns of slack.

The placed netlist, with scan held off, was proved equal to the RTL by the
equivalence checker. The floorplan check passed 3,325 items (layers, pin
sides, utilization, chain continuity). Routing was not run in this step.
