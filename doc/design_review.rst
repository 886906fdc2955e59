==========================
Atemoya-PCR Design Review
==========================

.. sectnum::

Findings
========

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets.
Each finding is given in the following table with its failing case, its
severity, the fix taken into the specification and the test or run that covers
it. Findings R1 to R11 come from the first review of the plan and S1 to S5 from
a second reading of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An empty bin, N = 2, or every triple failing the edge check leaves the
       best count at 0, so k_max has no bound and the frame never ends.
     - Serious
     - Stop at the first of k_max, the hypothesis limit and the triple limit.
       N below 3 skips the run. Below the minimum inlier count the pose is the
       identity with count 0. STATUS.STOP records the stop taken.
     - Top testbench run ``small`` (N = 1, 2, 3, all outliers, every edge failing); unit test ``test-sprt-ctrl-flow``
   * - R2
     - A flat part upside down gives opposite plane normals, so the half-angle
       quaternion [1 + u.v, u x v] is zero.
     - Serious
     - For u.v < 0, align u to -v and follow with a half turn about the first
       scene edge. The in-plane step has the same guard.
     - Unit test ``test-solver`` (exactly and near 180 degrees about x, y, z and oblique axes); top testbench run ``geometry`` (``flip_x``, ``flip_z``, ``flip_diagonal``)
   * - R3
     - At LANE_MULTS = 5 the stream advances every cycle while a lane needs two,
       so half the matches are tested twice.
     - Serious
     - The stream advances one match every ceil(9 / LANE_MULTS) cycles.
     - Unit tests ``lane`` and ``test-stream`` at LANE_MULTS 9, 5 and 3 with odd and even N; ``make bench-lm5 bench-lm3``
   * - R4
     - The Q1.14 quaternion cannot reproduce the Q1.10 rotation bit for bit, so
       the inlier count cannot be rechecked from the pose.
     - Serious
     - The best hypothesis word is readable at BEST_HYP0 to BEST_HYP4. The
       testbench recounts against it and holds the quaternion to a stated
       tolerance.
     - Every run of the top testbench recounts the inliers against BEST_HYP0 to BEST_HYP4 and checks the quaternion tolerance
   * - R5
     - One LFSR step per index correlates consecutive indices, so some index
       ranges never form a triple.
     - Serious
     - The LFSR advances 32 steps per index.
     - Unit test ``test-sampler`` (``uniform`` pair statistics, ``cluster``); top testbench run ``geometry`` (``clustered``)
   * - R6
     - A frame of more than 512 matches without the last flag either splits into
       two frames or overwrites match 0.
     - Serious
     - After the 512th match, matches are accepted and dropped up to the last
       flag. N stays 512 and FLAGS.OVERFLOW is set.
     - Unit test ``test-match-in`` (600 matches, then a normal frame); top testbench run ``counts`` (``over_600``, ``exact_512``)
   * - R7
     - Collinear triples pass the edge check and give a zero plane normal in the
       solver.
     - Serious
     - An area test on both triangles, with its factor in AREA_MIN.
     - Unit test ``test-edge-check`` (collinear and nearly collinear triples); top testbench runs ``small`` (``collinear``) and ``geometry`` (``line_mixed``)
   * - R8
     - At an inlier ratio of 0.2 three reads per triple starve the lanes.
     - Serious
     - Each edge is checked as soon as both points are read, and only the
       failing point is redrawn.
     - Top testbench run ``workload`` (prints the inlier ratio and edge pass rate) and run ``solver`` (``FIGURE solver_cycles``)
   * - R9
     - A translation of 2,050 mm overflows 16 bits at 1/16 mm.
     - Minor
     - Points and translation use 1/8 mm. A saturated translation sets
       FLAGS.TRANSLATION_SATURATED.
     - Unit test ``test-solver`` (saturating translations); top testbench run ``geometry`` (``range_near``, ``range_over``)
   * - R10
     - The logic budget per stage was overstated by scan flop overheads.
     - Minor
     - The design is pipelined for 9.7 ns of logic per stage and 4.2 ns after
       SRAM read data.
     - Runs pcr_lane-place-1 and pcr_top-place-1 (placed timing at ss_100C_1v60)
   * - R11
     - HQ0's port 0 pins land on the die edge and about 120 nets crowd a 60 um gap.
     - Minor
     - The north row starts east of the west channel and the gap above MS2 is
       about 100 um.
     - Run pcr_top-place-1 (congestion map of the placed top)
   * - S1
     - At N = 10 with one outlier drawn first, redrawing only its partner never
       completes a triple and the frame hangs.
     - Serious
     - After 8 consecutive edge failures the attempt is abandoned and counted,
       and a new first point is drawn.
     - Unit test ``test-sampler`` (``outlier_one``, ``outlier_pair``); top testbench run ``geometry`` (``nine_one``)
   * - S2
     - Hypotheses still in the lanes and queue at a stop carry their counts into
       the next frame.
     - Serious
     - After a stop, results are discarded and the stream runs until every lane
       is idle (drain phase). The solver and queue are emptied before the next
       load.
     - Unit test ``test-sprt-ctrl-flow`` (drain after a stop); every top testbench run with frames back to back
   * - S3
     - A triple limit that ends the run discards hypotheses already solved.
     - Serious
     - The triple limit ends drawing only. The run ends once the solver, queue
       and lanes are empty. The hypothesis limit counts lane results.
     - Unit test ``test-sprt-ctrl-flow`` (triple limit ends drawing only)
   * - S4
     - The match_ready output budget leaves about 2.7 ns for clock insertion
       delay, which a tree balanced with the lanes' flops can exceed.
     - Serious
     - Port budgets count from the mean clock arrival at the block's registers,
       so the insertion delay is the parent's. The match_ready flop must lie
       within 300 ps of that mean, which the top's clock tree must meet.
     - Sign-off check ``clocks`` of the routed top: every one of the 226 port registers on ``clk`` lies within 0.211 ns of the mean arrival (limit 0.5 ns with macros)
   * - S5
     - A reset of one domain alone clears the register address and data while
       the other domain samples them.
     - Serious
     - Address, write data and read data are held in registers without reset,
       loaded only when a transfer starts.
     - Unit test ``test-reg-bridge`` (each reset alone and both, swept over a transfer); top testbench runs ``reset_reg`` and ``reset_both``

Release 1.1 clocking
====================

The clocking change of release 1.1 (gated SRAM port clocks, gated register
banks, the lane's gated hypothesis input and the new clock distribution) was
reviewed in the same way. The reviewer had only the requirements and the
changed specification, and worked the SRAM enable timing, scan shift, each
reset in every frame phase with the clock high and low, back-to-back and
busy-lane loads, the gated banks read while holding, and the clock
distribution. No fault was found in the enable timing at 12.0 ns, scan shift,
the resets, the ``hyp_load`` gate (about 2.6 ns to spare) or the gated banks
read while holding. The findings are given in the following table. After
the review the lane's match register was moved behind the lane's existing
gate, on the enable that the review worked for the pipeline registers.
That change was not reviewed again; the lane testbenches and the top
testbench cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A leaf of 32 sinks within 100 um driven by a 4x buffer gives about
       0.2 to 0.36 ns of slew at tt, and the 150 ps limit was not stated with
       its corner.
     - Moderate
     - The limit is stated once, at tt as sign-off's clock check measures it,
       and leaves with long wires are driven by 16x buffers.
     - Sign-off check ``clocks``: 129.9 ps at tt, 0 of 7,728 pins over (run pcr_top-route-4)
   * - C2
     - With N = 3 and a triple limit of 0 the sampler never reads, so port 0
       still holds the write of word 2 when the stream reads it on port 1,
       and the project's SRAM models broadcast an unknown word.
     - Minor
     - Fixed with C3. The specification's text on the models is corrected.
     - ``make test-stream`` with port 0 idle through the run, which failed
       with the first gating (``broadcast 511 differs``) and passes now, and
       ``make test-stream-kit`` on the PDK's models
   * - C3
     - A port whose clock stops right after its access rests with its chip
       select registered, so the macro keeps a row selected for as long as
       the port is idle.
     - Minor
     - Each gate's enable is the select OR the previous cycle's select, so
       every port registers a deselect before its clock stops.
     - ``make test-stream``; sign-off power on the workload (run pcr_top-route-4)
   * - C4
     - The lane's reload table counted a repeater stage that the queue's
       table does not, and gave 4 cycles against the queue's 3.
     - Minor
     - The lane section refers to the queue's timing table.
     - ``make latency``: reload latency 3 cycles
   * - C5
     - A new best in one lane starts the bound unit for up to 140 cycles, and
       another lane's reject then waits for it, so its reload takes far more
       than 7 cycles. This predates release 1.1.
     - Minor
     - Fixed in release 1.2 by ECO 1: every result is applied at once and
       the bound unit is owed the steps that it misses (D-table below).
     - Bench run ``reload_busy``: 29 cycles on the base RTL (fails), 3 on
       ECO 1 (sign-off goal ``bench_reload_busy_cycles`` at most 7)
   * - C6
     - The text asked the enable to be stable from the falling edge and
       described every enable as a register through a multiplexer and an OR
       gate, which the queue's is not.
     - Minor
     - The text gives the gate's setup before the rising edge and describes
       the queue's enable logic.
     - Sign-off check ``slack`` (clock-gating checks at every gate)
   * - C7
     - The SRAM gates were named as raw cells while every other gate is a
       ``pcr_clock_gate``.
     - Minor
     - The specification states that the SRAM wrappers instantiate
       ``pcr_clock_gate``, as the RTL does.
     - Sign-off check ``structure``
   * - C8
     - A 0.25 ns skew bound over every sink cannot hold while the matcher's
       capture registers are clocked 0.35 ns early.
     - Minor
     - The specification states that the bound applies to the tree's own
       balancing and that the matcher's registers are a latency target met
       within about 0.1 ns.
     - Sign-off check ``clocks``: port registers within 0.463 ns of the mean at ss (limit 0.5)

Release 1.2 spares and ECO 1
============================

The spare cells, the revision field, the ECO procedure and ECO 1's
behaviour were reviewed in the same way, by a reviewer with only the
requirements and the changed specification. The reviewer worked the spare
counts, density and power, the revision field through synthesis, scan and
equivalence, a new best in every phase of the bound unit's computation and in
the cycle of a compare or a step, the owed-step limit, a frame at the triple
limit with owed steps, a best equal to N and the reload latency, and found no
fault there. The findings are given in the following table. The text was
corrected as given. ECO 1's restart was registered after the review, for
timing, and that change was not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A resynthesized netlist lacks the base's tree, repair buffers and
       cell names, so taking it on would leave the clock tree dead and the
       chain order without a name map.
     - Serious
     - The text now states that the router pairs registers by name and
       proves the other nets equal to the base's, so unchanged cones, the
       tree and the buffers are kept, and that the chains follow the base's
       chain list by register name.
     - Frozen check of ``pcr_top-eco1`` (no base cell moved or removed),
       ``make equiv-eco1``, ``make clock-check-eco1``, ``make scan-shift-eco1``
   * - D2
     - The base of release 1.2 adds cells to release 1.1 yet reads the same
       ``ID``, and the interface's reset value was that of the ECO only.
     - Moderate
     - The revision table names the base of 1.2 and says that it is told
       apart by its release commit. The interface gives ``ID`` for both
       layouts.
     - Locked bench (base, 0x50435201) and the ECO's bench (0x50435202)
   * - D3
     - Synthesis could fold a tie's constant into the ``ID`` multiplexer,
       leaving the tie unloaded so that a metal change flips nothing.
     - Moderate
     - The tie cells are library instances under a keep attribute, whose
       outputs synthesis treats as opaque. The text says so.
     - ECO 1 flips bits 0 and 1 in metal and the ECO's bench reads
       0x50435202 on the final netlist (sign-off ``gatesim``)
   * - D4
     - Spare registers have no scan pins, a tied clock would leave them
       unclocked, and one tie drives 26 pins.
     - Moderate
     - The text states that spare registers stay off the chains, that a
       scanned ECO register is a new scan flip-flop, as in ECO 1, and that
       each spare register is a sink of its region's clock. No change to the
       tie.
     - Base sign-off ``electrical``, ``constrained`` and ``crossings``;
       ``make scan-shift``
   * - D5
     - "Within reach" had no reference point, and the distance between
       islands was understated.
     - Moderate
     - Reach is defined per new gate, 150 um Manhattan to an unused spare of
       its type. The spacing figure is corrected to about 100 um.
     - ``make eco-reach``
   * - D6
     - A dead cell could float, load a new driver or drive live logic.
     - Moderate
     - Dead cells keep every input on its old net and an output only on a net
       with no other driver. No register is dead in ECO 1.
     - Sign-off ``structure`` (no undriven net, no net with two drivers) and
       ``lvs`` of ``pcr_top-eco1``
   * - D7
     - The allowed differences of the frozen comparison were not listed, and
       filler cells would fail it.
     - Moderate
     - The text lists them: the ECO's cells, its new registers and the filler
       cells.
     - Frozen check of ``pcr_top-eco1``
   * - D8
     - New bests that arrive while the unit catches up restart it again, so
       against release 1.1 the stop can come more than 52 results late.
     - Moderate
     - No change to the design. The bound of 52 holds from the result that
       set the final best, as stated, and results counted while the unit
       catches up may bring a better best that release 1.1 never sees. The
       text says so at the stop.
     - Stop check of every bench run (52 results past the final best)
   * - D9
     - The run ``reload_busy`` adds a measured difference to an assumed 3
       cycles.
     - Moderate
     - No change. The 3 cycles are measured at the lane ports by
       ``make latency``, and ``reload_busy`` measures the difference that a
       busy bound unit adds.
     - ``make latency`` (3 cycles), ``reload_busy``
   * - D10
     - With ``CONFIDENCE`` 0 a best of N would stop by bound; a best of 0
       needs a 27-bit quotient.
     - Minor
     - No change. A restart needs a limit, so c = 0 does no work; a best of 0
       gives q = 2^26 - 1. The text states both.
     - ``make eco-tests`` (controller flow test)
   * - D11
     - Owed steps are still taken after a stop, which can lengthen the drain
       by about 156 cycles.
     - Minor
     - None in ECO 1. Closed by ECO 2 for stops by bound or hypothesis limit,
       whose owed steps it drops. Open for a run that ends at the triple
       limit, which still takes every owed step before the pose, as in
       release 1.2, because results are counted there.
     - ECO 2: controller flow test (bound, hypothesis-limit and triple-limit
       cases), and run ``reload_busy`` (``FIGURE stop_drain_cycles``): 6
       cycles on release 1.2 (fails), 3 on ECO 2
   * - D12
     - A new register on a clock leaf raises its slew and moves its sinks.
     - Minor
     - No change. ECO 1's seven registers sit on the bound unit's gated
       clock.
     - Sign-off ``clocks`` and ``slack`` of ``pcr_top-eco1``, flat timing
   * - D13
     - Stale base text in the controller's table and the queue's timing
       condition, and the stop's 1% statement.
     - Minor
     - The base's table is labelled, the queue's condition and the stop
       statement name ECO 1.
     - Text
   * - D14
     - Spare and dead cells serve no present function, and raise the lane's
       utilization.
     - Minor
     - The text gives their reason and their share of utilization.
     - ``make check-floorplan``

ECO 2
=====

ECO 2's specification text was reviewed in the same way, by a reviewer with
only the requirements and the changed text, who worked a stop of each kind
with steps owed, the drain's tail, the owed count across frames, the reach
of the metal-only path and the revision field. The findings are given in the
following table. The text of the Specification, the termination
controller's section and the interface was corrected as given, and the RTL
was changed for E1 after the review, a change that was not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Gating the owed count with ``draw_enable`` also dropped the steps of
       results counted after a triple-limit stop, so the bound could stop
       later than the release 1.2 text allows, or not at all, and the pose
       could differ.
     - Serious
     - The count is gated with ``load_allow``, which falls only at a stop by
       bound or hypothesis limit. The triple limit keeps release 1.2's
       counting, and the text says that the pose and registers are as in
       release 1.2.
     - Flow test, triple-limit case (fails on the ``draw_enable`` form);
       run ``reload_busy`` pairs agree on every output
   * - E2
     - The 3-cycle tail ignored the steps computation, results in the same
       cycle and the stopping result's own bound step.
     - Serious
     - The tail is defined from the last ``res_valid`` to ``OUTPUT``, with its
       conditions, one cycle for each result applied before the last, and
       a table of tails by case.
     - Text, from the RTL
   * - E3
     - The triple-limit drain was given as 3 cycles and as two cycles.
     - Moderate
     - The run end takes three cycles through the drain states. Tails of 6
       cycles, 8 with the last result's bound step, and 4 cycles after the
       unit is free with steps owed.
     - Flow test, triple-limit case (run end in the cycle after the unit is free)
   * - E4
     - The owed count after a stop disagreed with the increment, restart and
       saturation rules.
     - Moderate
     - Increment while the unit is busy. After a stop by bound or hypothesis
       limit nothing is counted, so the count stands, except that a restart
       by the stopping result sets it to 0. The 52 bound holds over the
       run.
     - Flow test, bound and hypothesis-limit cases
   * - E5
     - Work started by the stopping result (restart, steps computation) is
       waited for, and no worst case was given.
     - Moderate
     - The worst-case tail is 164 cycles, set by a steps computation started
       by the stopping result, the same as in release 1.2. A restart gives
       up to 144.
     - Text, from the RTL; flow test, new best at the hypothesis limit
   * - E6
     - Whether a step begins after the compare that meets the bound was not
       given.
     - Moderate
     - The compare is registered in the step's last cycle, and ``load_allow``
       is low in the next, so no step follows it.
     - Flow test, bound case (no step in the drain, one step left owed)
   * - E7
     - ``stop_drain_cycles`` is not the tail, and misses a single leftover
       owed step in pair ``owed_steps``.
     - Serious
     - The figure is defined as the delay that the bound unit adds, plus 3,
       and the text states what it misses. No new pass, because the bench
       holds 12 runs, the maximum.
     - Flow test counts every step in the drain, so one step fails it
   * - E8
     - The reach rule gave two answers and could not be checked for ECO 2.
     - Serious
     - Reach is the Manhattan distance from the spare to each pin that it
       joins, at most 150 um, with slack no lower than the layout's worst
       before the ECO. ECO 2's distances are listed, those beyond 150 um as
       exceptions with their reason.
     - Run pcr_top-eco2-1 (distances and slack)
   * - E9
     - Top-level verification covers only the hypothesis-limit stop.
     - Moderate
     - The flow test names each case's stop and adds bound and triple-limit
       cases. No bench pair for those stops, because the bench holds 12
       runs and no frame yet stops that way with steps owed.
     - Flow test; the bench's gap is stated in the text
   * - E10
     - Slack before the ECO, the driver, slew and load of the long net, and
       the pins of each spare were missing.
     - Moderate
     - The text gives slack before and after by path, the driver of
       ``net15467``, the routed lengths, the distances by pin, and that no
       slew or capacitance limit is broken.
     - Run pcr_top-eco2-1
   * - E11
     - The metal-only steps left out the revision rewire and the RTL's
       revision constant.
     - Moderate
     - Both are steps of the metal-only path, and ECO 2's RTL change names
       the constant.
     - Sign-off equivalence of ECO 2; bench reads ID 0x50435203
   * - E12
     - Base layers and the changed nets were not defined.
     - Moderate
     - Base layers are those up to li1. The ten nets with new wiring and the
       layers that changed are listed.
     - Run pcr_top-eco2-1 (changed layers and nets)
   * - E13
     - The clear of the count across frames and the ``u_bound`` gate enable
       were not given.
     - Minor
     - Setup in ``START`` clears the count in every frame of 3 or more
       matches, whatever ``CONFIDENCE``. The gate's enable terms are given,
       with the limit setup among them.
     - Flow test, ``CONFIDENCE`` 0 frame and the frame after the bound stop
   * - E14
     - Stopping and Stops disagreed on counting after the triple limit.
     - Minor
     - Stopping now says that a stop by bound or hypothesis limit ends the
       counting after the triple limit too.
     - Text
   * - E15
     - Names and wording: ``draw_enable`` against ``owing``, steps of two
       units, the 93 cycles, the spare's name and island, release 1.3, the
       ID in five places, ``DRAIN_FRONT`` left out.
     - Minor
     - Fixed in the Specification, the termination controller's section and
       the interface. The integration notes still give nine nets and one
       used spare.
     - Text

100 MHz speed grade
===================

The specification of the 100 MHz speed grade, release 1.4, was reviewed in
the same way. The review read the requirements, the Specification's
sections on the floorplan and budgets, clocks, resets and modes, speed
grades, spare cells, the ECO procedure and release 1.4, the Interface
Description where those sections refer to it, the constraints of both
levels in both modes, the grade's sign-off limits and configurations, the
record of run fold-1, the make rules of the fold's proof, and the subjects
and file lists of the grade's commits. No RTL, layout, flow script or other
run result was read. The cases worked were every port budget at 10 ns at
both levels and in both modes, the lane budgets against the top's side of
each path and flat timing, what run fold-1 proves, the spare plan's reach,
count and check, scan shift against the faster core clock, and the SRAM
capture, clock-gate enables, the matcher's clock advance, power, IR drop and
``ID``. The matcher, pose, register-port and scan-shift budgets, the bound on
the crossings and the reset bound agree with the specification's limits and
the tables, each on the right clock and from the mean clock arrival at the
registers, and hold in shift at ff is among the sign-off checks. The
findings are given in the following table with the change made to the
documents and the check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Sections 8 and 9.6 say that the grade's RTL is release 1.3's with both
       ECO patches folded in, and cite run fold-1 as the proof of its
       function. Run fold-1 found the two RTL texts equal by ``diff -r`` and
       proved a netlist synthesized from them with release 1.3's script and
       12 ns constraints, "before any change for speed". The pose output has
       since been changed for speed (the largest quaternion term found by
       six side-by-side compares, commit 9a5efd5), so the RTL is no longer
       release 1.3's text and run fold-1 says nothing about the grade's
       netlist. The record names no commit for the netlist proved, does not
       say what the 2,180 compare points are, and does not name the 5 of the
       RTL's 7,806 registers that have no counterpart among the netlist's
       7,801.
     - Serious
     - Sections 8, 8.1 and 9.6 say that the grade's RTL is release 1.3's with
       both patches and the pose output's change of commit 9a5efd5, and rest
       the function on ``make equiv-fold``, which proved the grade's top
       netlist, synthesized for 10 ns, equal to the twice-patched RTL of
       commit 910b4c3: 157 of 157 outputs, 1,858 input pins of the SRAMs and
       lanes, 2,180 of 2,180 compare points, with the five registers that
       synthesis removes named. Section 8.7 lists the check. The record of run
       fold-1 names the netlist that it proved (commit a1da0a9, release 1.3's
       script at 12 ns) and the five registers, and says that it does not
       cover the grade.
     - ``make equiv-fold`` in every release run of ``make signoff`` (release-7
       for the grade), run fold-1 for the fold
   * - G2
     - Section 8.1 gives release 1.3's function "at every port and
       register". The proof holds ``scan_en`` and ``test_mode`` at 0 and
       proves 157 outputs, which are the Interface Description's 164 less
       ``scan_out[6:0]``, on a netlist before scan insertion. The grade's
       chains are stitched anew on a new placement, and nothing holds their
       lengths and order, what ``scan_out`` shifts out or release 1.3's test
       patterns to release 1.3's. The reset bypass of ``test_mode`` and the gates'
       scan enable lie outside the proof.
     - Moderate
     - Section 8.1 gives the function in functional mode, with ``scan_en`` and
       ``test_mode`` at 0, and states the proof's scope. It says that the
       chains are stitched anew, so their lengths and order differ from
       release 1.3's and come from the hand-off's chain reports, and that
       release 1.3's test patterns do not apply. The Interface Description and
       the integration notes say the same.
     - ``make scan-shift`` at the lengths of the chain reports. Test patterns
       open, since no capture cycle or ATPG is run
   * - G3
     - In func the top times ``scan_in`` and ``scan_out`` of chains 3 to 6 at
       5.0 ns at its pins, and the lane times its scan and test pins at
       5.0 ns at its own pins, from the same mean clock arrival. The top's
       repeaters between its south pins and the lanes' south edges then have
       0.0 ns. A lane that uses its 10.0 - 5.0 - 0.36 = 4.64 ns from its last
       flop to ``scan_out`` leaves nothing for the top, whose pin needs the
       bit by the same 4.64 ns, yet section 6.2 gives "4.64 ns, at both
       levels". In shift, 10.0 ns at the top's pins against 12.0 ns at the
       lane's leaves the top 2.0 ns from a pin to a lane pin, for chains 3 to
       6 and, with ``test_mode`` high, for ``rst_n`` to all four lanes. That
       is consistent but stated nowhere.
     - Moderate
     - Sections 6.2 and 8.3 say that the scan pins are timed in functional
       mode at each level, and that the top times chains 3 to 6 from its pin
       through the lane's timing view to the lane's flops, so the top checks
       the whole path. The top's timing of run grade-timing-1 reports these
       paths in both modes. The 4.64 ns is kept for the scan pins on ``clk``
       only, and the top's 2.0 ns in shift is stated.
     - Sign-off timing of the top in both modes, through the lane's view. Flat
       timing of these pins open (G5)
   * - G4
     - Both levels hold ``scan_en`` and ``test_mode`` by
       ``set_case_analysis`` in both modes (0 in func, 1 in shift), so their
       5.0 ns budget in func and the 10.0 and 12.0 ns budgets in shift time
       no path. The scan-enable tree to every scan flop and every clock gate,
       and the reset bypass of ``test_mode``, are timed in no mode, and no
       capture mode is constrained. Sections 6.2 and 8.3 still give these
       pins 4.64 ns inside the block.
     - Moderate
     - Sections 6.2, 7.5 and 8.3 say that ``scan_en`` and ``test_mode`` are
       held by case analysis in both modes, so the scan enable tree and the
       reset bypass of ``test_mode`` are timed in no mode, and drop their 4.64
       ns. Shift is timed at 40 ns. No settling time is given.
     - Open. No capture mode is constrained and neither pin is timed, a
       weakness stated in section 7.5 and the integration notes
   * - G5
     - Section 8.3 has flat timing hold each lane output to at most 3.5 ns
       (10.0 - 6.5) after the mean clock arrival at the instance's
       registers, but the lane's output delay of 6.5 ns leaves the lane
       10.0 - 6.5 - 0.36 = 3.14 ns. The inputs charge the 0.36 ns uncertainty
       to the lane and the outputs charge it to the top, so an output at
       3.3 ns under the top's real load passes flat timing and breaks the
       lane's budget. The section gives the top's side of the input buses
       from release 1.3 (3.39 to 4.08 ns of 6.5 ns) but not the top's side of
       the results. It gives no flat rule for the lane's scan and test pins
       in func, for any lane port in shift (12.0 ns in, 27.64 ns out) or for
       hold (minimum delay 0.0 ns at ff).
     - Moderate
     - Section 8.3 gives the rules of ``make flat-timing`` as it applies them:
       inputs at most 6.5 ns and outputs at most 3.5 ns at each instance
       without uncertainty, which leaves the 0.36 ns to the top's side (6.14
       ns) while the lane's own sign-off holds its outputs to 3.14 ns, and
       setup at ss and hold at ff over the whole flat design. It says that the
       scan and test pins and the shift mode are not checked flat.
     - ``make flat-timing``: setup +0.187 ns at ss and hold +0.073 ns at ff on
       the layout of run grade-timing-1, final figures in release-7. Scan pins
       and shift in flat timing open
   * - G6
     - Section 9.2 places a spare of each type "within the 150 um reach of
       the ECO procedure", and ``make spare-reach`` measures it from each
       logic cell's centre to a spare's centre. Section 9.3 gives two other
       reaches, centre to centre from the new gate's place in step 3, and
       from the spare's origin to every pin that it joins, drivers
       included, on the metal-only path. The check does not bound the
       second. A new gate joins a driver and its loads, and ECO 2's pins lay
       more than 300 um apart, so its spares stood 416, 195 and 179 um from
       pins that they joined. The plan also covers the signal pins of the
       level and of its macros, which the check leaves out.
     - Moderate
     - Section 9.2 gives each reach in a table with what it measures and what
       holds it. ``make spare-reach`` measures centre to centre over every
       logic cell and no pins. The metal-only reach from a spare's origin to
       every pin that it joins stays a rule of each ECO, since the cover
       cannot bound it.
     - ``make spare-reach`` and run spares-2, the metal-only reach in each
       ECO's record. The pins of the level and its macros are held by the plan
       only
   * - G7
     - The islands are planned at 125 um on the legalized placement, and the
       25 um that is left must take the island's own spread, legalization and
       every cell that the clock tree and repair add later, including
       buffers on sites more than 100 um from any cell placed at planning.
       The 150 um is therefore met only as measured on the final layout, not
       by construction. The text gives the plan's 165 and 10 islands (205 islands
       of 14 cells, 2,870 cells, about 3% of 100,000) but not the figures of
       run spares-2, and does not say what follows when the check fails.
     - Minor
     - Section 9.2 says that the islands are planned at 125 um, that the 150
       um is met only as measured on the final layout, and that ``make
       signoff`` fails when ``make spare-reach`` fails. It refers to run
       spares-2 for the island counts, share and worst reach of each level.
     - ``make spare-reach`` in ``make signoff``, run spares-2
   * - G8
     - The 3.2 ns at the SRAM capture register (section 8.2) rests on the
       macro's typical view, 0.53 ns from the falling edge to read data with
       a 10% derate at ss, and is not marked as an estimate. At twice the
       typical read time (1.06 ns) the wire has (5.00 - 1.06 - 0.65 - 0.36) /
       1.05 = 2.79 ns. The macros' minimum period and pulse widths against a
       10 ns period with 5 ns high, after the clock gate, are not given.
     - Moderate
     - Sections 6.2 and 8.2 mark the 3.2 ns as an estimate from the macro's
       typical-only view with its 10% derate.
     - Sign-off timing on the typical view with its 10% derate. The read time
       at ss, the read time at which the capture fails and the macros' minimum
       period and pulse widths open
   * - G9
     - Section 5.3 gives the SRAM port gates' enables "about 7 ns to spare
       at ss". The figure is release 1.3's 9 ns less the 2.0 ns by which
       the period shortens, and names no run of the grade. The gate's clock
       leads the registers' by about 0.5 ns (section 6.2), which the enable
       also loses, and the grade's new placement and tree change both.
     - Minor
     - The 7 ns, which no run of the grade measured, is removed from section
       5.3, which refers to sign-off's clock-gating checks instead.
     - Sign-off timing, clock-gating checks at every gate. No slack per gate
       group is quoted
   * - G10
     - Section 7.3 says that the tree meets the 0.25 ns advance of the
       matcher's capture registers within about 0.1 ns, but section 6.2
       reports that a 0.35 ns advance put 26 of them up to 0.503 ns from the
       mean on the same tree, 0.153 ns beyond the target. The same
       overshoot at 0.25 ns gives about 0.40 ns, inside the 0.5 ns limit,
       and leaves the matcher inputs 3.14 - 0.40 = 2.74 ns, not about
       2.9 ns, while the table of section 6.2 still gives 3.14 ns. No run is
       named for either figure. The advance also takes the same time from
       the hold margin of the paths that these registers launch, their scan
       links included.
     - Minor
     - Section 6.2 says that the 0.503 ns was measured with release 1.3's 0.35
       ns advance on the layout of run grade-timing-1, which is 0.153 ns of
       tree spread, gives the matcher inputs about 2.9 ns less the tree's
       spread in the text and the table, and notes the cost to hold. Section
       7.3 no longer says that the tree meets the advance within about 0.1 ns.
     - Sign-off's port register check at 0.25 ns (release-7), sign-off hold
       checks, ``make matcher-paths``
   * - G11
     - Scan chain 2 is timed on ``reg_clk`` at 5.0 ns of 20.0 ns, which is
       25% and leaves 20.0 - 5.0 - 0.36 = 14.64 ns, where its row of section
       8.3 gives 50% and 4.64 ns. Release 1.3 gave it 6.0 ns, and
       ``reg_clk`` has not changed, while the register port on the same
       clock keeps 10.0 ns. The parent loses 1.0 ns on chain 2 with no change
       of its clock.
     - Minor
     - Section 8.3 gives chain 2 a row of its own: 5.0 ns of 20.0 ns, 25%,
       14.64 ns left, because the specification's limits give one 5.0 ns
       figure to every scan pin. Release 1.3 gave it 6.0 ns.
     - Sign-off port budgets
   * - G12
     - Section 8.4 runs the lane's locked unit testbench at 12 ns, and the
       lane's sign-off configuration gives its two extra benches no period,
       where the top's bench is given 10.0 ns. The lane's netlist runs then
       stand at the old period, and the text does not say whether they carry
       timing.
     - Minor
     - Section 8.4 says that the lane's locked unit testbench runs at its own
       12 ns period because it checks the lane's cycle schedule against the
       model's vectors, and that the top testbench runs at 10 ns.
     - Sign-off bench of the lane, and sign-off timing at 10 ns. Whether the
       lane's netlist runs carry delays is not stated
   * - G13
     - Both grades read ``ID`` 0x50435203 (sections 9.1 and 9.6), so
       software cannot tell an 83.33 MHz block from a 100 MHz one, and the
       next ECO of either grade would take revision 0x04, which gives two
       different layouts one ``ID``.
     - Minor
     - No change to the revision. Sections 8.1 and 9.6 and the integration
       notes state the shared ``ID`` as a known weakness, with the grade known
       from the parent's configuration. No rule for later revisions is given.
     - Open, weakness
   * - G14
     - Section 8.5 scales release 1.3's 132.6 mW to about 159 mW, but the
       grade has about 165 islands at the top where release 1.3 had 48. The
       spares' 0.5 mW at the top (run spares-1) grows to about
       0.5 x 165 / 48 x 1.2 = 2.1 mW, 1.5 mW more than the scaled figure.
       No release 1.3 figure of IR drop is given, and the static drop grows
       with the current by about 1.2, so a rail that stood above 1.67% at the
       top or 0.83% in a lane in release 1.3 fails the grade.
     - Minor
     - Section 8.5 gives sign-off's figures on the layout of run grade-
       timing-1 in place of the scaled estimate: 161.7 mW at tt with 7.2 mW
       for each SRAM, 10.09 mW in each lane, and the IR check passing. Release
       1.3's drop per rail is not restated.
     - Sign-off power and IR drop, final figures in release-7
   * - G15
     - The specification's limits for the top give every ``reg_*`` port
       10.0 ns in func, which takes in ``reg_rst_n``, while the functional
       constraints give it no input delay and bound it by
       ``set_max_delay 10.0`` from the pin, and ``rst_n`` matches no
       functional budget. Section 8.3 has no row for the resets.
     - Minor
     - Sections 6.2 and 8.3 give the resets a row: a maximum delay of 10.0 ns
       from the pin in functional mode with no input delay, 10.0 ns of input
       delay in shift. Section 8.3 says that the limits' ``reg_*`` pattern
       takes in ``reg_rst_n`` while the constraints bound it as an
       asynchronous reset.
     - Sign-off's check of the constraints, which passes
   * - G16
     - Section 7.3 places the band's logic at a target density of 0.50,
       where the placement change that came with the 0.25 ns advance
       (commit a1033d6) gives 0.37. Section 8.3 scales each budget at the
       83.33 MHz grade's share, but the lane's row moves from 67% to 65%.
     - Minor
     - Section 7.3 gives the density of 0.37 from the placement settings, with
       release 1.3's 0.40. Section 6.1 gives no density. Section 8.3 says that
       the lane's budget is derived again and not scaled, at 65% of the period
       where 8.0 of 12.0 ns was 66.7%.
     - Text

Every finding changed the documents. G1, G2, G5, G10, G11, G12, G15 and G16
changed the Specification's figures or rules to match the constraints,
checks and records, G3 and G4 the account of what is timed in each mode, G6
and G7 the spare reaches, G8, G9 and G14 the estimates and measured figures,
and G13 the weaknesses. Release 1.5 closes the capture cycle of G2, the
timing of ``scan_en``, ``test_mode`` and a capture mode of G4, and the flat
timing of the scan pins and of the shift mode of G3 and G5. It constrains
func, shift and capture at both levels and both operating points (sections
7.5 and 7.6), runs ``make flat-timing`` in the three modes and adds
``make scan-capture`` (findings H2 and H5). Open are ATPG and fault
coverage, since release 1.3's test patterns do not apply to the new chains
(G2), the pins of a level in the spare check (G6), the SRAMs' read time at
ss and their minimum period and pulse widths (G8), the gate-enable slack by
group (G9), delays in the lane's netlist runs (G12) and the shared ``ID``
(G13). The figures of release-7 (proof counts, flat slack, the spread of the
advance, power and IR drop) are given in that run's record.

Release 1.5 test modes
======================

The test modes, the scan protocol and the 83.33 MHz operating point of
release 1.5 were reviewed in the same way. The review read the requirements,
the Specification's sections 7.5, 7.6 and 8.8 with the budgets of sections
6.2 and 8.3, the constraints of both levels in func, shift, capture and the
flow at both operating points, and the port, mode and crossing entries of
the sign-off configurations with the specification's limits. Where the
Specification did not say what a pin does, it read the RTL of the reset
synchronizer and the clock gate. No other RTL, layout, report or run record
was read and no tool was run. The cases worked were the scan enable's path
from the tester edge to the last flop and a clock gate of the farthest lane
at setup and hold, a capture pulse on one clock beside the other clock
idle, the reset bypass of ``test_mode`` in each mode and at the entry and
exit of a session, and the 83.33 MHz budgets against the grade's layout.
Findings H1 to H3 are open items of release 1.4 that the release takes up,
and H4 to H14 come from the cases worked. The findings are given in the
following table with the change made and the check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Release 1.3 is rebuilt and signed off from its own commit by
       ``make release-signoff RELEASE_COMMIT=910b4c3``, and section 8
       derives the grade's figures from release 1.3, but that rebuild was
       not run in release 1.4's work (run release-7), so nothing showed
       that release 1.3 still builds from its own files.
     - Moderate
     - The rebuild was run alongside the release's work.
     - Run rebuild-1.3-1: SIGNOFF PASS on the lane, the base top, ECO 1 and ECO 2 with release 1.3's limits, all 27 steps passed, DEFs byte-identical to run release-6's and ECO 2 at +0.672 ns setup and 132.6 mW as there; the lock check is not applicable in the unpacked folder
   * - H2
     - ``scan_en`` and ``test_mode`` were held by case analysis in every
       mode and no capture mode was constrained (G2, G4), so the scan
       enable tree, the reset bypass and the launch and capture at speed
       were timed in no mode, and flat timing left out the scan pins and
       shift (G3, G5).
     - Moderate
     - The shift and capture modes of sections 7.5 and 7.6 at both levels
       and both operating points, with ``scan_en`` timed from its pin to
       every scan enable and test enable in shift and the resets through
       the bypass. ``make flat-timing`` runs the three modes, and
       ``make scan-capture`` applies random patterns to each routed netlist.
     - Sign-off in shift and capture:
       SIGNOFF PASS on all four configurations, run release-9;
       ``make flat-timing``:
       pass in all 12 runs, run release-9;
       ``make scan-capture``:
       64 patterns on each level, no mismatch, run release-9
   * - H3
     - The specification's limits of the 83.33 MHz grade had been signed
       off only on release 1.3's layout at commit 910b4c3, so a parent that
       keeps 83.33 MHz had no sign-off of the new layout at its clock.
     - Moderate
     - Section 8.8. ``signoff/pcr_lane.toml`` and ``signoff/pcr_top.toml``
       sign off the grade's layout at 12.0 ns with release 1.3's budgets in
       func and capture and the grade's in shift.
     - Sign-off of ``pcr_lane`` and ``pcr_top``:
       SIGNOFF PASS on ``pcr_lane`` and ``pcr_top``, run release-9
   * - H4
     - Scan chain 2 is timed on ``reg_clk``, whose 20.0 ns does not change
       with the operating point. Its 6.0 ns at 83.33 MHz leaves
       20.0 - 6.0 - 0.36 = 13.64 ns inside, against 14.64 ns in the grade, so
       section 8.8's "at least the grade's time inside at every port" fails for
       ``scan_in[2]`` and ``scan_out[2]``, and the flow set, at 5.0 ns, did
       not close these paths for 83.33 MHz.
     - Moderate
     - The flow constraints give ``scan_in[2]`` and ``scan_out[2]`` 6.0 ns,
       the stricter of the two points, so the layout is closed for chain 2
       at both. Section 8.8 names the exception with its 13.64 ns.
     - Sign-off of ``pcr_top`` at 83.33 MHz in func and capture:
       SIGNOFF PASS, run release-9; setup +11.21 ns from ``scan_in[2]`` and +11.29 ns to ``scan_out[2]`` at ss in func (run test-modes-1)
   * - H5
     - In func the top gives ``scan_in[3]`` to ``scan_in[6]`` 5.0 ns at its
       pins and the lane 5.0 ns at its own, from the same mean arrival,
       which leaves the top nothing for about 1.2 mm of route. The flat
       rule passes a lane ``scan_out`` at 5.0 ns, which fails the top's
       4.64 ns. Section 6.2 gave the lane's 4.64 ns as a share of the top's
       path, while section 8.3 gave ``scan_in`` no timed path.
     - Moderate
     - Every lane pin has a budget in every mode at both operating points,
       in which the top's share, the lane's share and the setup
       uncertainty add up to the period. The scan output's top share is
       7.5 ns (8.5 ns at 83.33 MHz), which holds the top's own 5.0 ns
       (6.0 ns) at its ``scan_out`` pin, and the scan input has the 6.5 ns
       (8.0 ns) of the other inputs, because the scan flops keep their scan
       data arcs with ``scan_en`` low and the input is timed in every mode.
       Flat timing reads the budgets from the lane's SDCs and judges every
       pin with a timed path at all four instances, and a pin without one
       must be constant. The lane's ``rst_n`` reached lane 0 7.5 ns after
       the mean arrival through the top's reset tree, past its 6.5 ns, and
       now takes a branch of its own from the core reset's bypass.
     - ``make flat-timing``: every lane pin within its budget in all 12
       runs, ``rst_n`` at most 2.45 ns in func, and
       ``make flat-timing-bad-budget`` fails on a budget 0.1 ns below the
       top's figure, run budgets-1; sign-off slack of both lane
       configurations and both top configurations, run budgets-1
   * - H6
     - The constraints' clocks are high for half the period, and SRAM read
       data comes after the falling edge, which leaves the capture register
       beside the macros about 3.2 ns at 10 ns. The protocol gave only the
       edge spacing, so a launch pulse 1.0 ns wider than half the period
       takes 1.0 ns of that, and a pattern through an SRAM read could fail
       on the tester while sign-off passes.
     - Moderate
     - Section 7.6 and the integration notes: every pulse is high for half
       its period, 20.0 ns in shift, and in capture 5.0 ns on ``clk`` in
       the grade, 6.0 ns at 83.33 MHz and 10.0 ns on ``reg_clk``, as the
       constraints' waveforms assume.
     - Text; sign-off timing on those waveforms
   * - H7
     - Shift times ``scan_en`` from each clock's own mean arrival, but the
       protocol gave one reference. With ``reg_clk``'s arrival earlier than
       ``clk``'s, a tester that times ``scan_en`` from ``reg_clk`` may
       change it before the ``clk`` reference, which no hold check at
       ``clk``'s registers sees.
     - Moderate
     - Section 7.6: ``clk`` and ``reg_clk`` shift on one common tester
       edge, their rising edges together at the pins within the clock
       uncertainty, and ``scan_en`` and every other input are referenced to
       that edge. The shift constraints time ``scan_en`` against each clock
       at its own registers and gates, setup and hold.
     - Sign-off in shift, setup at ss and hold at ff:
       setup +16.484 ns and +16.833 ns at ss, hold +0.078 ns and +0.097 ns at ff, run release-9
   * - H8
     - Shift's false hold between the clocks was argued for registers
       only. ``scan_en`` also opens the SRAM port gates, so the exception
       would hide hold at any macro pin or gate enable that the other clock
       drives.
     - Moderate
     - The shift constraints' comment and section 7.5 state that every
       gate is open in shift, so its enable is not used, and that no SRAM
       pin takes data from the other clock.
     - Timing query on release 1.4's routed top (run release-7) at ff
       without the exception: the endpoints of section 7.5, none at an
       SRAM pin
   * - H9
     - Shift times both resets as inputs that change within 10.0 ns after
       a shift edge, with 29.64 ns of recovery at every reset pin, but step
       1 placed their rise against no edge and did not say whether the
       clocks run.
     - Moderate
     - Step 1 of section 7.6: both resets rise within 10.0 ns after a shift
       edge with the clocks running at the shift period, or at least one
       shift period before the first shift edge, which is what shift times.
     - Sign-off recovery and removal in shift:
       setup +16.484 ns and +16.833 ns at ss, hold +0.078 ns and +0.097 ns at ff, run release-9
   * - H10
     - The 29.64 ns and 19.64 ns were given to every test enable less only
       its setup time. A gate's enable is timed against the gate's own
       clock, up to 3.3 ns ahead of the mean at the top, so a gate there has
       about 26.3 ns.
     - Minor
     - Section 7.6 says that both figures count from the mean clock
       arrival and that a gate has the advance of its clock less, which the
       shift constraints include.
     - Text; sign-off's clock-gating checks in shift
   * - H11
     - Section 7.5 gave the flow set ``scan_en`` and ``test_mode`` at the
       scan pin budget of func on both clocks. The top's flow set gives
       ``scan_en`` 2.5 ns on each clock and ``test_mode`` only a maximum
       delay of 10.0 ns, and chain 2 broke the claim that the flow is as
       strict as every sign-off mode (H4).
     - Minor
     - Section 7.5 gives the flow set's figures: ``scan_en`` 2.5 ns from the
       mean on both clocks at the top because the gates are clocked up to
       3.3 ns early, ``test_mode`` bounded like the resets, chain 2 at
       6.0 ns and the lane's ``scan_en`` at 5.0 ns.
     - Text
   * - H12
     - Step 3 asked for a shift period before "the launch edge", which a
       stuck-at pattern does not have, and section 7.5 kept the resets high
       "from the first shift edge to the last unload", while step 1 raises
       them before the first shift edge.
     - Minor
     - Step 3 reads "the first capture pulse", and section 7.5 "for the
       whole session", as the capture constraints' comments do.
     - Text
   * - H13
     - The lane constraints name ``rst_n`` under the heading of the data
       inputs, though it reaches reset pins. Section 8.3 explained the
       missing input delay of ``reg_rst_n`` for func only, while the
       limit's ``reg_*`` pattern names func and capture.
     - Minor
     - The heading is kept, because the pin goes to the reset pins of flops
       and is timed there for recovery and removal. Section 8.3 extends the
       ``reg_rst_n`` sentence to capture, where it is held at 1 with no
       input delay.
     - Sign-off's slack check and its check of the constraints
   * - H14
     - Every lane set closes hold on a minimum of 0.0 ns after the lane's
       own mean arrival, but the flat rules hold only the maximum at the
       lane pins, so a hold shortfall of ``scan_en``, ``scan_in`` or
       ``rst_n`` in shift would show only at the top.
     - Minor
     - Section 8.3 and the integration notes say that hold at the lane
       pins is left to flat hold at ff over the whole path and to the top's
       sign-off through the lane's view.
     - ``make flat-timing``, hold at ff:
       pass in all 12 runs, run release-9

The review found the following correct. The scan enable's setup from the
tester to the last flop of the farthest lane closes as 10.0 ns at the top
pin, up to 10.0 ns across the top, 19.64 ns in the lane and 0.36 ns of
uncertainty, 40.0 ns in all, and its hold is checked from 0.0 ns at both
levels. The rise of ``scan_en`` before the unload has the same 29.64 ns.
The launch edge of a launch-off-capture pattern is the last shift edge,
timed by shift at 40.0 ns, and the launch and capture pair is timed by
capture at 10.0 ns (12.0 ns at 83.33 MHz) on ``clk`` and 20.0 ns on
``reg_clk``. A capture on one clock crosses no path to the idle clock, so
the register bridge's synchronizers sample stable data. The reset bypass
holds every reset pin constant in capture, gives 29.64 ns of recovery in
shift, of which the lanes keep 19.64 ns, and keeps every flop cleared while
``test_mode`` changes with both resets low. Apart from chain 2 (H4), the
83.33 MHz sets leave every port at least the grade's time (matcher 3.84
against 3.14 ns, pose 6.24 against 5.14 ns, lane ports 3.64 against
3.14 ns, scan pins 5.64 against 4.64 ns), agree with the specification's
limits, and give a set for every mode that a limit names. The budget
arithmetic of sections 6.2, 7.6, 8.3 and 8.8 and the reason of every
exception were found correct, and no multicycle path or false path inside
one clock was found. The review did not check the corners at which each
mode runs, whether the shift set lists every port of the top, or whether
the library's scan data check depends on the scan enable.

Release 1.6 clock trees, budgets and chains
===========================================

Release 1.6 was reviewed in two parts. Findings J1 to J5 are the open items
that the release takes up: the clock trees, the lane budgets and the scan
chains of release 1.5, and two faults in its records. Findings J6 to J17
come from a second reading that was given only the requirements, the
Specification's sections on clocks and budgets (7.2, 7.3, 7.4, 7.5, 6.2 and
8.3 with the generated budget tables), the constraints and the clock
scripts of the flow (the gate split, the tree builder, both levels' clock
and setup scripts, the reset branch, the chain stitching and the routed ECO
stage of the top). That reading ran no tool and read no layout, report, RTL
or run record. It worked five cases: the farthest register under a cloned
gate, the enable of a gate that drives several copies, hold of the matcher
inputs at ff without an advance, ``rst_n`` at the worst lane in func, and
the crossing between a lane and its top segment in shift at ff. The
findings are given in the following table with the change made and the
check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The stock tree builder gave the top's registers a mean insertion of
       5.858 ns at ss with 0.551 ns of skew, and clock gates up to 3.3 ns
       ahead of the mean, so the parent tracks 3.7 ns between ss and ff and
       the derates cost setup on every path.
     - Serious
     - Gates are split by placement and both trees are built by script from
       the floorplan: leaf drivers, levels of fanout 8, matched repeaters and
       a trunk from the pin (section 7.3). The floor of each tree is
       estimated first, and targets beyond it are stated there.
     - Clock report, run clock-trees-1; the targets of mean and spread are
       missed and stay open
   * - J2
     - Flat timing reported the lanes' ``rst_n`` after the lane's budget
       and judged it nowhere, and the budgets of ``scan_out`` and
       ``scan_in`` did not add up to the period.
     - Moderate
     - Every lane pin has a budget in every mode whose two shares and the
       uncertainty add up to the period (section 6.2). A reset branch drives
       the four lane pins apart from the top's reset tree, and flat timing
       judges every pin with a timed path.
     - ``make flat-timing`` and ``make flat-timing-bad-budget``, runs
       budgets-1 and clock-trees-1 (12 runs pass, ``rst_n`` at lane 0
       2.788 ns)
   * - J3
     - Chains 0 and 1 held 3,832 flops against 1,087 in each lane chain, so
       a load took 153 us at 25 MHz.
     - Moderate
     - Chains 3 to 6 pass their lane and then a segment of 915 top
       registers beside it, which ends at an inserted scan output, so the
       six chains hold 2,001 or 2,002 flops (section 7.6).
     - ``make scan-shift``, ``make scan-capture`` and
       ``make scan-capture-bad``, runs chains-1 and clock-trees-1 (both
       levels pass on the designed tree)
   * - J4
     - The README's table of targets named release-8 as the sign-off run of
       release 1.5 where release-9 is.
     - Minor
     - The README names release-9 as the sign-off run of release 1.5.
     - Text
   * - J5
     - The committed scan capture excerpt carried the build folder's
       absolute path in its lines.
     - Minor
     - The excerpt script names files by their path in the build folder.
     - ``scripts/scan_capture_excerpt.sh``; the committed excerpt is made
       again at the next release run
   * - J6
     - The split rule bounds a gate group to 16 sinks within 60 um, but not
       its load, so a full group can ask more clock slew of an
       ``sdlclkp_4`` than 0.20 ns at ss, and the balance step keeps the
       largest size without a message where no size meets the limit.
     - Moderate
     - The routed ECO stage sizes up a leaf whose registers see more than
       0.22 ns at ss, and a gate copy of the largest size now drives its
       group through a clock buffer at the group's centre: the top's first
       sign-off on the designed tree found 750 register clock pins behind
       such copies at up to 198 ps at tt, and the stage buffered 147
       copies. The group limit by load stays open.
     - Sign-off's clock slew check at tt of both levels, record
       signoff-trees-1
   * - J7
     - Gates driven by an outer gate were not among the leaf drivers, so
       they kept their synthesized size and were not balanced before the
       routed ECO stage.
     - Moderate
     - The tree builder adds them to the leaf drivers of their clock.
     - Clock stage log of run clock-trees-1
   * - J8
     - The pattern that named level buffers also matched leaf buffers, so
       these were sized among the level sizes, given delay cells and taken
       as the balance's reference, and their own sizes were never used.
     - Moderate
     - Level buffers are matched by their level number.
     - Clock stage logs of run clock-trees-1
   * - J9
     - A gate with many copies loads its enable with all of them, and the
       Specification gave no budget for ``hyp_load`` with copies.
     - Minor
     - The enable is repaired for load at the gate stage and timed at each
       copy's clock pin from the clock stage on, with propagated clocks.
     - Sign-off's slack check of the lane, run clock-trees-1; open at
       the top
   * - J10
     - The routed re-balance moves register arrivals by more than the
       0.15 ns of setup margin kept at global route, and no repair
       followed it.
     - Moderate
     - The routed ECO stage re-balances by size alone and repairs setup
       and hold after it, with 0.05 ns of margin each.
     - Final timing of the top in the flow, run clock-trees-1; sign-off
       open
   * - J11
     - Without the advance the matcher inputs need hold delay at ff, and the
       Specification still gave advances of 0.20, 0.25 and 0.35 ns with a
       reason that saved only about 0.03 ns.
     - Moderate
     - Sections 6.2, 7.3 and 8.3 state the hold delay and its setup cost
       against the 3.14 ns, with no advance.
     - ``make matcher-paths`` and sign-off's port register check; open
   * - J12
     - ``rst_n`` at the worst lane was found within its budget, but the
       generated table gives only the worst instance.
     - Minor
     - Not changed. ``make flat-timing`` judges every instance and writes
       each figure to its report.
     - ``make flat-timing``, run clock-trees-1
   * - J13
     - Nothing in the scripts bounds hold from a lane's last flop into the
       first register of its top segment in shift at ff, and the generated
       ``scan_out`` figures came from the chain order before the change.
     - Serious
     - The top's fast corner reads the lane's fast view, so hold repair at
       ff sees the crossing. The crossing is timed in shift at ff in the
       top's sign-off and in flat timing, and the tables are made again from
       the release layout. A lockup latch was not added.
     - ``make flat-timing`` in shift at ff, run clock-trees-1 (+0.305 ns
       at the worst lane); sign-off's hold check open
   * - J14
     - Section 8.3 judged lane outputs on the lane's side, against the
       generated tables and the constraints, and gave the reason for the
       7.5 ns on ``scan_out`` from the old chain order.
     - Moderate
     - Section 8.3 gives one rule, on the top's side, and section 6.2 the
       reason for 7.5 ns as it now stands.
     - Text, and ``make integration-tables``
   * - J15
     - Section 7.3 gave 0.30 ns of sink slew where the scripts use 0.20 ns,
       the median for every level where the lane uses the 90th percentile,
       and did not describe the routed re-balance.
     - Minor
     - Section 7.3 gives the targets of each level and step in a table, and
       the re-balance.
     - Text
   * - J16
     - The flow constraints and sections 7.5 and 7.6 reasoned from gates
       clocked up to 3.3 ns ahead of the mean.
     - Minor
     - The text gives the advance of the designed tree and section 9.8 its
       measured figure (0.950 ns at the top, 0.580 ns in the lane, at ss).
     - Text, and the clock report of run clock-trees-1
   * - J17
     - The routed ECO stage lifted a case analysis on ``scan_en`` and
       ``test_mode`` that the flow constraints never set, with a reason that
       no longer held.
     - Minor
     - The lift is gone and the comment gives the repair's reason.
     - Text
   * - J18
     - The lane's leaf buffers, which meet the slew limit only as clock
       buffers, and gate copies over the limit at every size could not be
       delayed, so the routed lane spread from 1.787 to 2.113 ns at ss.
     - Moderate
     - Open. A trial with a routed re-balance in the lane and a delay cell
       allowed in front of every driver brought the spread to 0.204 ns, but
       its top overflowed at global route, so it was not adopted.
     - Record clock-trees-1
   * - J19
     - The project's equivalence check gave no answer on the cloned
       netlists of either level within its budget, since the checker pairs
       no copies of a clock gate with their gate, so the function of the
       layouts with split gates rested on sign-off's equiv check alone.
     - Serious
     - Ahead of each proof the copies of every split gate are merged into
       their gate where their clock, enable and test enable trace through
       buffers, inverter pairs and merged copies to the gate's own; any
       other copy stops the check without an answer
       (``scripts/merge_gate_copies.py``). The lane's final netlist (151
       copies of 3 gates) is proved in 8 s and the top's (1,629 copies of
       49 gates) in 67 s.
     - ``make equiv-lane equiv-top``, ``make equiv-fault-lane`` and
       ``make merge-gate-copies-bad``, record signoff-trees-1; the top's
       fault case is given there
   * - J20
     - The workload on the top's final netlist with the designed tree failed
       in sign-off's gate-level run: ``FLAGS`` read 0x10 and most frames
       found no pose, while the project's simulator passed the same test on
       the flow's netlist cycle for cycle with the RTL. The cause: the scan
       stitching moves ports ``scan_out[3]`` to ``[6]`` from each lane's
       scan output to the end of its top segment, and the lane's net kept
       the port's name. The DEF was correct (the port names its new net),
       but sign-off's flattened netlist joined the port to the net of its
       name, so each lane's scan output and its segment's last register
       drove one net, and the edge check read the lane's tied-low scan
       output in place of ``triple[175]``.
     - Serious
     - The final stage renames any net that bears a port's name but is not
       on that port (specification, section 7.6), and an own check fails on
       a DEF with such a net (``make def-port-nets``, seen to fail on the
       routed top's DEF before the rename and on a bad copy). The
       workload and gatesim then pass in sign-off on the final netlist.
     - ``make def-port-nets def-port-nets-bad``, sign-off's power and
       gatesim checks of the top, record signoff-trees-1
   * - J21
     - With the gate copies buffered, flat timing read the pose outputs
       14 ps short of hold at ff in every mode, since the register nearest
       the mean arrival, to which the outputs are timed, now sits behind a
       buffered copy with less path in common with the launch; the top's own
       session read the same outputs at +0.145 ns.
     - Moderate
     - The routed ECO stage gives an output pin below 0.25 ns of hold slack
       in its session a delay cell ahead of the pin-side buffer (64 pins).
     - ``make flat-timing``, record signoff-trees-1

   * - J22
     - The top's power on the workload at tt is 185.29 mW at 100 MHz and
       154.97 mW at 83.33 MHz, over the goals of 174 and 145 mW, with clock
       power at 29.13 mW against release 1.5's 17.4 mW: 1,684 gate copies
       and their latches toggle every cycle where 49 gates did.
     - Serious
     - Open. The gate split needs a rule that weighs clock power against
       insertion, with fewer copies, which changes the gate stage and the
       layout.
     - Sign-off's goals check of both top configurations, record
       signoff-trees-1

Findings J1, J6, J18, J19 and J22 stay open in part, as the covering runs
say. The review table of the second reading was written from the reading
alone, and its fixes were checked only where a run is named.
