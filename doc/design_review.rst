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
