=======================
Atemoya-PCR Run Table
=======================

Each run of the implementation flow that decided something is listed in the
following table, with its record under records/. Slacks are in ns at the slow
corner (ss_100C_1v60) with 5% OCV and the specification's uncertainty, hold at
the stage's own corner, and area is the standard-cell area with utilization of
the core. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - size-1
     - lane
     - synthesis at LANE_MULTS 9, 5, 3
     - --
     - --
     - --
     - --
     - --
     - 76,349 at 9
     - records/size-1.rst
   * - pcr_lane-place-1
     - lane
     - detailed placement
     - +0.629
     - 0
     - -0.257 (ideal clock)
     - 0 (estimate)
     - --
     - 87,575, 53%
     - records/pcr_lane-place-1.rst
   * - pcr_lane-cts-1
     - lane
     - clock tree
     - +0.490
     - 0
     - +0.086
     - --
     - --
     - 90,462, 54%
     - records/pcr_lane-place-1.rst
   * - pcr_lane-route-1
     - lane
     - final database, GDS, views
     - +0.221 (sign-off +0.480)
     - 0
     - +0.095 (ff)
     - 0
     - 0
     - 11,078 cells, 56%
     - records/pcr_lane-route-1.rst
   * - pcr_top-place-1
     - top
     - detailed placement
     - +0.552
     - 0
     - +0.147 (ideal clock)
     - 0 (estimate, 115% peak)
     - --
     - 66,457 cells, 53% with macros
     - records/pcr_top-place-1.rst
   * - pcr_top-route-1
     - top
     - final database, GDS, sign-off
     - +0.432 (sign-off +0.447)
     - 0
     - +0.091 (ff), sign-off +0.059
     - 0
     - 0
     - 102,476 cells, 54% with macros
     - records/pcr_top-route-1.rst
   * - pcr_top-route-2 (D)
     - top
     - south rows, ECO, final database, GDS, sign-off
     - +0.225 (sign-off +0.317)
     - 0
     - +0.078 (ff), sign-off +0.099
     - 0
     - 0
     - 105,610 cells, 54% with macros
     - records/pcr_top-route-2.rst
   * - pcr_top-route-2 (D')
     - top
     - clock leaves in the ECO, GDS, sign-off
     - +0.225 (sign-off +0.317)
     - 0
     - +0.078 (ff), sign-off +0.099
     - 0
     - 0
     - 105,611 cells, 54% with macros
     - records/pcr_top-route-2.rst
   * - flat-1
     - top with lanes
     - flat timing, both corners
     - +0.221
     - 0
     - +0.091 (ff)
     - --
     - --
     - --
     - records/flat-1.rst
   * - checks-1
     - top with lanes
     - scan shift, four-state reset
     - --
     - --
     - --
     - --
     - --
     - --
     - records/checks-1.rst
   * - flat-2
     - top with lanes
     - flat timing and clock arrivals, layout D'
     - +0.221
     - 0
     - +0.078 (ff)
     - --
     - --
     - --
     - records/flat-2.rst
   * - checks-2
     - top with lanes
     - scan shift, four-state reset, floorplan, layout D'
     - --
     - --
     - --
     - --
     - --
     - --
     - records/checks-2.rst
   * - clean-1
     - both levels
     - make signoff from a clean checkout, sign-off and own checks
     - +0.317 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - same layout as pcr_top-route-2 (D')
     - records/clean-1.rst
   * - mutants-1
     - top
     - RTL mutants, five attempts
     - --
     - --
     - --
     - --
     - --
     - 28 of 30, 18 of 20 caught
     - records/mutants-1.rst
   * - handoff-1
     - both levels
     - hand-off views, read-back, metal density, layout D'
     - +0.221 (flat)
     - 0
     - +0.078 (flat, ff)
     - --
     - --
     - density below the kit's minimum in every window
     - records/handoff-1.rst
   * - sram-model-1
     - top
     - testbench on the PDK's SRAM models, quiet models matched to them
     - --
     - --
     - --
     - --
     - --
     - --
     - records/sram-model-1.rst
   * - mutants-2
     - both levels
     - RTL mutants of the release draw, new frames and the lane's own testbench
     - --
     - --
     - --
     - --
     - --
     - top 28 of 30, 18 of 20; lane 30 of 30, 18 of 20 (16 at a release)
     - records/mutants-2.rst
   * - pcr_lane-route-2
     - lane
     - GDS and views, pin-side buffers
     - +0.245 (flow), +0.331 (sign-off)
     - 0
     - +0.096
     - 0
     - 0
     - 95,515 (57%)
     - records/pcr_lane-route-2.rst
   * - pcr_top-route-3
     - top
     - GDS, layout E, matcher clock advance, OpenROAD antenna check
     - +0.132 (flow), +0.464 (sign-off)
     - 0
     - +0.071 (flow), +0.091 (sign-off)
     - 0
     - 0
     - 3,152,986 (53%)
     - records/pcr_top-route-3.rst
   * - release-1
     - both levels
     - make signoff with the release bars from a clean checkout
     - +0.464 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0
     - same layouts as pcr_lane-route-2 and pcr_top-route-3 (E)
     - records/release-1.rst
   * - release-2
     - both levels
     - release 1.0: make signoff with the release bars from a clean checkout
     - +0.464 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0
     - same layouts as release-1
     - records/release-2.rst
   * - handoff-2
     - both levels
     - hand-off SDC from the reference register's early and late arrival, layout E
     - --
     - --
     - --
     - --
     - --
     - hand-off port slacks at most +0.000 ns above the working SDC's (was +0.319)
     - records/handoff-2.rst
   * - power-1
     - both levels
     - power of release-2 by class, unit and register bank, workload activity on the RTL
     - --
     - --
     - --
     - --
     - --
     - 163.6 mW, of which 32.4 mW could be gated away
     - records/power-1.rst
   * - equiv-1
     - both levels
     - final netlists of release 1.0 proved equal to the RTL
     - --
     - --
     - --
     - --
     - --
     - same layouts as release-2
     - records/equiv-1.rst
   * - pcr_lane-route-3
     - lane
     - GDS and views, signed off
     - +0.481 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0
     - 0
     - 91,361, 58%
     - records/pcr_lane-route-3.rst
   * - pcr_top-route-4
     - top
     - GDS and views, layout F
     - +0.521 (flow)
     - 0
     - +0.106 (flow)
     - 0
     - 0
     - 3,126,067 design area, 53%
     - records/pcr_top-route-4.rst
   * - release-3
     - both levels
     - release 1.1: make signoff with the release bars from a clean checkout
     - +0.721 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 0
     - 0
     - same layouts as pcr_lane-route-3 and pcr_top-route-4
     - records/release-3.rst
   * - pcr_lane-route-4
     - lane
     - GDS and views, signed off
     - +0.870 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 0
     - 0
     - 92,312, 58%
     - records/pcr_lane-route-4.rst
   * - pcr_top-route-5
     - top
     - GDS and views, layout G, signed off
     - +0.727 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0
     - same outline, 131.0 mW
     - records/pcr_top-route-5.rst
   * - release-4
     - both levels
     - release 1.1: make signoff with the release bars from a clean checkout
     - +0.727 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 0
     - 0
     - same layouts as pcr_lane-route-4 and pcr_top-route-5
     - records/release-4.rst
   * - spares-1
     - both levels
     - spare islands at both levels, sign-off on each level
     - +0.830 (sign-off)
     - 0
     - +0.095 (sign-off)
     - 0
     - 0
     - top 588,906, lane 92,421 (sign-off)
     - records/spares-1.rst
   * - mutant-proofs-1
     - both levels
     - survivors of the release 1.1 draws against the unchanged RTL from reset
     - --
     - --
     - --
     - --
     - --
     - lane 97 proved; lane 104, top 105 and 106 undecided; lane 99 different
     - records/mutant-proofs-1.rst
   * - mutant-proofs-2
     - both levels and ECO 1
     - survivors of the sign-off draws, each proved at its unit behind the reset synchronizer
     - --
     - --
     - --
     - --
     - --
     - top 98 and 105 proved; ECO 1's 108 caught by a bound unit test; lane 104, top 3, 9 and 106 open
     - records/mutant-proofs-2.rst
   * - pcr_top-eco1-1
     - ECO 1 on the top
     - all-layer functional ECO on the base's final top, no base cell moved
     - +0.672 (sign-off)
     - 0
     - +0.095 (sign-off)
     - 0
     - 0
     - 190 cells added, 27 dead cells kept
     - records/pcr_top-eco1-1.rst
   * - release-5
     - all levels and ECO 1
     - make signoff --release from a clean checkout of 0212c4d
     - +0.538 lane, +0.830 base, +0.672 ECO (sign-off)
     - 0
     - +0.094 lane, +0.095 tops (sign-off)
     - 0
     - 0
     - SIGNOFF PASS on pcr_lane, pcr_top and pcr_top-eco1
     - records/release-5.rst
   * - pcr_top-eco2-1
     - ECO 2 on the top
     - metal-only ECO on ECO 1's final top, a spare inverter and NAND2, ten nets rerouted
     - +0.672 (sign-off)
     - 0
     - +0.095 (sign-off)
     - 0
     - 0
     - no cell added, removed, moved or resized
     - records/pcr_top-eco2-1.rst
   * - release-6
     - all levels, ECO 1 and ECO 2
     - make signoff --release from a clean checkout of 910b4c3, in one go
     - +0.538 lane, +0.830 base, +0.672 ECO 1 and ECO 2 (sign-off)
     - 0
     - +0.094 lane, +0.095 tops (sign-off)
     - 0
     - 0
     - SIGNOFF PASS on pcr_lane, pcr_top, pcr_top-eco1 and pcr_top-eco2
     - records/release-6.rst
   * - fold-1
     - top
     - synthesis of the folded RTL, equivalence with release 1.3's twice-patched RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - records/fold-1.rst
   * - mutants-grade-1
     - both levels
     - RTL mutants of the 100 MHz grade's draws, survivors proved, tested or open
     - --
     - --
     - --
     - --
     - --
     - top 28 of 30, 17 of 20 (26 and 17 by the top testbench); lane 30 of 30, 18 of 20 (29 and 16); lane 97, top 105 proved, top 108 caught by a unit test, lane 104, top 3, 9 and 106 open
     - records/mutants-grade-1.rst
   * - grade-timing-1
     - lane and top
     - 10 ns synthesis to final layout in three attempts, then the spare islands and routing reserves
     - +0.166 lane, +0.209 top (flow, final); +0.281 lane, +0.444 top (sign-off)
     - 0
     - +0.087 lane, +0.092 top (flow, ff); +0.098 lane, +0.080 top (sign-off)
     - 0
     - 0
     - 97,679 lane (60%), 3,185,905 top (54%)
     - records/grade-timing-1.rst
   * - spares-2
     - lane and top
     - spare islands by the 150 um reach
     - --
     - --
     - --
     - 0
     - 0
     - --
     - records/spares-2.rst
   * - release-7
     - lane and top
     - make signoff --release from a clean checkout of effb096, in one go
     - +0.281 lane, +0.444 top (sign-off); flat +0.166
     - 0
     - +0.098 lane, +0.080 top (sign-off); flat +0.092
     - 0
     - 0
     - SIGNOFF PASS on pcr_lane_100mhz and pcr_top_100mhz
     - records/release-7.rst
   * - test-modes-1
     - lane and top
     - three modes at two operating points; layout from merged flow constraints in five attempts at the top
     - +0.176 lane, +0.099 top (flow, final); +0.400 lane (sign-off); flat +0.099
     - 0
     - +0.095 lane, +0.108 top (flow, ff); +0.078 lane (sign-off); flat +0.084
     - 0
     - 0
     - 95,625 lane; sign-off timing passes in func, shift and capture at both points
     - records/test-modes-1.rst
   * - rebuild-1.3-1
     - lane, top, ECO 1, ECO 2
     - make release-signoff RELEASE_COMMIT=910b4c3, release 1.3 from its commit
     - +0.538 lane, +0.672 ECO 2 (sign-off)
     - 0
     - +0.094 lane, +0.095 ECO 2 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS on all four, DEFs equal to release-6
     - records/rebuild-1.3-1.rst
   * - release-8
     - lane and top
     - make signoff --release from a clean checkout of 57e411d, in one go
     - +0.400 lane, +0.297 top at 100 MHz (sign-off)
     - 0
     - +0.078 lane, +0.097 top (sign-off)
     - 0
     - 0
     - SIGNOFF PASS on all four configurations; spare-reach failed on one repair buffer (161.6 um)
     - records/release-8.rst
   * - release-9
     - lane and top
     - make signoff --release from a clean checkout of ca008b0, in one go
     - +0.400 lane, +0.297 top at 100 MHz; +1.171 lane, +1.329 top at 83.33 MHz (sign-off); flat +0.099
     - 0
     - +0.078 lane, +0.097 top (sign-off); flat +0.084
     - 0
     - 0
     - SIGNOFF PASS on all four configurations, every project step passed
     - records/release-9.rst
   * - budgets-1
     - lane and top
     - lane and top laid out again with the lane budgets and the lane reset branch; flat timing and sign-off slack only
     - +0.380 lane, +0.275 top at 100 MHz; +1.171 lane, +1.003 top at 83.33 MHz (sign-off slack); flat +0.061
     - 0
     - +0.089 lane, +0.061 top (sign-off); flat +0.052
     - --
     - 0
     - --
     - records/budgets-1.rst
   * - chains-1
     - top
     - floorplan to GDS and views, chains 3 to 6 through a top segment
     - +0.266 top at 100 MHz (sign-off); flat +0.094
     - 0
     - +0.093 top (sign-off); flat +0.082; new crossings +0.55 top, +0.44 flat at ff in shift
     - 0
     - 0
     - longest chain 3,832 to 2,002 flops; SIGNOFF FAIL on equiv, rtl (lane scan inputs), levels, lvs, record
     - records/chains-1.rst
   * - clock-trees-1
     - both
     - floorplan to GDS and views with the designed clock trees
     - +0.121 top (flow, final); lane +0.224 (sign-off)
     - 0
     - +0.104 top (flow, ff); lane +0.097 (sign-off)
     - 0
     - 0
     - top insertion 4.844 ns, spread 0.819 ns at ss; lane 2.005 ns, 0.326 ns; lane SIGNOFF PASS at both points after --record
     - records/clock-trees-1.rst
   * - signoff-trees-1
     - both
     - top ECO, fill, final and GDS again; sign-off of both levels at both points with --record
     - +0.284 top (sign-off, 100 MHz); flat +0.041
     - 0
     - +0.106 top (sign-off, ff); flat +0.099
     - 0
     - 0
     - lanes SIGNOFF PASS; top SIGNOFF FAIL on the power goal only (185.29 mW against 174 at 100 MHz); J19, J20 fixed
     - records/signoff-trees-1.rst
   * - clean-checkout-1
     - both
     - ``make signoff`` from a clean clone of 9761680 with no build folder, synthesis to hand-off read-back in one go
     - +0.284 top (sign-off, 100 MHz); flat +0.041
     - 0
     - +0.106 top (sign-off, ff); flat +0.099
     - 0
     - 0
     - lanes SIGNOFF PASS; tops SIGNOFF OPEN on the power goal in signoff/pending; 22 of 23 steps, equiv-fault-top no answer
     - records/clean-checkout-1.rst
