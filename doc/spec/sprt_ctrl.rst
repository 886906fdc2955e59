pcr_sprt_ctrl
-------------

The termination controller runs the frame phases, drives the enables of the
front end, the stream, the solver and the queue, and applies the lane results.
It counts the results k, keeps the best count and the best hypothesis word,
estimates the bad-model inlier ratio from the rejected hypotheses, and
computes the lanes' SPRT steps and the RANSAC stopping bound. The arithmetic
sits in two sub-units behind their own clock gates: ``u_steps``
(``pcr_sprt_ctrl_steps``) for the steps and ``u_bound``
(``pcr_sprt_ctrl_bound``) for the bound.

Ports
~~~~~

The ports are given in the following table. The configuration inputs are the
copies that the register file takes at the start of the run.

======================  ===  =====  ===================================================
Port                    Dir  Width  Function
======================  ===  =====  ===================================================
``clk``                 in   1      Core clock
``rst_n``               in   1      Core reset, active low, asynchronous assert
``scan_en``             in   1      Opens the clock gates during scan shift
``control_enable``      in   1      ``CONTROL.ENABLE``, live
``cfg_copy``            out  1      Configuration copy, with ``load_done``
``cfg_hyp_limit``       in   16     ``HYP_LIMIT`` copy
``cfg_triple_limit``    in   16     ``TRIPLE_LIMIT`` copy
``cfg_confidence``      in   24     ``CONFIDENCE`` copy
``cfg_sprt_delta``      in   16     ``SPRT_DELTA`` copy
``cfg_sprt_epsilon``    in   16     ``SPRT_EPSILON`` copy
``cfg_sprt_limit``      in   16     ``SPRT_LIMIT`` copy
``phase``               out  2      ``STATUS.PHASE``
``stop_code``           out  3      ``STATUS.STOP``
``best_valid``          out  1      ``STATUS.BEST_VALID``
``best_count``          out  10     ``BEST_INLIERS``
``best_word``           out  156    ``BEST_HYP0`` to ``BEST_HYP4``
``match_count``         out  10     N, ``MATCH_COUNT``, and the lanes' match count
``hyp_count``           out  16     ``HYP_COUNT``
``triple_count``        out  16     ``TRIPLE_COUNT``
``edge_fails``          out  20     ``EDGE_FAILS``
``solved_count``        out  16     ``SOLVED_COUNT``
``run_cycles``          out  32     ``RUN_CYCLES``
``frame_count``         out  32     ``FRAME_COUNT``
``load_enable``         out  1      Load phase enable of the match input
``load_start``          in   1      First match of a frame accepted
``load_done``           in   1      Last match of a frame accepted
``load_count``          in   10     N from the match input
``stream_enable``       out  1      Stream runs, in the run and drain phases
``draw_enable``         out  1      Sampler may draw
``run_start``           out  1      Sampler and edge check start a run
``attempt``             in   1      One triple attempt
``edge_fail``           in   1      One failed edge check
``front_idle``          in   1      Nothing in flight in the front end
``solver_flush``        out  1      Solver drops all work
``solver_idle``         in   1      Solver holds no work
``queue_clear``         out  1      Queue empties
``load_allow``          out  1      Queue may load lanes
``lane_free``           out  4      Lane i may take a load
``grant``               in   4      Lane loaded by the queue
``queue_empty``         in   1      Queue holds no word
``sol_accept``          in   1      A hypothesis entered the queue
``shadow_select``       out  2      Lane whose result is being applied
``shadow_word``         in   156    That lane's hypothesis word
``llr_inlier``          out  16     Inlier step for the next loads
``llr_outlier``         out  16     Outlier step for the next loads
``llr_limit``           out  16     Rejection limit, ``SPRT_LIMIT``
``res_valid``           in   4      Lane result pulses
``res_rejected``        in   4      Lane results are rejections
``res_inliers``         in   40     Lane i's inliers in bits 10i + 9 to 10i
``res_tested``          in   40     Lane i's tested matches in bits 10i + 9 to 10i
``res_idle``            in   4      Lanes idle
``pose_start``          out  1      Pose conversion starts
``skipped``             out  1      The frame skipped its run
``pose_done``           in   1      The pose has been transferred
======================  ===  =====  ===================================================

Phase sequence
~~~~~~~~~~~~~~

The controller's states are given in the following table, in the order in
which a frame passes through them.

================  =====  ========================================================
State             PHASE  Action and exit
================  =====  ========================================================
``LOAD``          0      ``load_enable`` is high while ``CONTROL.ENABLE`` is 1 or
                         a frame has started loading, from the third cycle after
                         the core reset. ``load_done`` takes N, starts the run
                         phase and goes to ``START``.
``START``         1      One cycle. N below 3 sets STOP to 4 and goes to
                         ``OUTPUT``. Otherwise both arithmetic units start.
``SETUP``         1      Waits for the first steps (at most 160 cycles) and the
                         limit of the bound, then pulses ``run_start`` and goes
                         to ``RUN``.
``RUN``           1      Stream, drawing and lane loads run and results are
                         applied. A stop by bound or hypothesis limit, or the
                         end of a run at the triple limit, goes to
                         ``DRAIN_FRONT``.
``DRAIN_FRONT``   2      Drawing and loads are off. Once ``front_idle`` is high,
                         pulses ``solver_flush`` and ``queue_clear`` and goes
                         to ``DRAIN_SETTLE``.
``DRAIN_SETTLE``  2      Waits until the solver is idle, the queue empty, the
                         front end idle, every lane idle with no result held,
                         and both arithmetic units free, then pulses
                         ``pose_start`` and goes to ``OUTPUT``.
``OUTPUT``        3      ``pose_done`` counts the frame and returns to ``LOAD``.
================  =====  ========================================================

At ``load_done`` the configuration copy is taken, and the counters, the best
count, the best word, ``BEST_VALID``, STOP and the sums of the rejected results
are cleared. ``MATCH_COUNT`` is cleared by ``load_start`` and set by
``load_done``. ``stream_enable`` is high in ``RUN`` and in both drain states,
so that a lane still scoring after a stop sees the stream until it reports.
``run_start`` is high in the last cycle of ``SETUP``, one cycle before
``draw_enable`` can rise.

``draw_enable`` is high in ``RUN`` while no stop has been taken and
``TRIPLE_COUNT`` is below ``TRIPLE_LIMIT``, all from registers, so
``TRIPLE_COUNT`` never passes ``TRIPLE_LIMIT``. ``load_allow`` is high in
``RUN`` until a stop by bound or hypothesis limit.

A run at the triple limit ends, with no flush, once the front end, the solver
and the queue are empty, no lane holds a hypothesis or a result, and the
bound unit is free. It then passes through both drain states in two cycles.

Lane results
~~~~~~~~~~~~

Each lane's result is captured at the edge after its ``res_valid`` and held
until it is applied. A lane with a held result is not loaded. Results are
applied one per cycle, the oldest first, and results captured at the same edge
in ascending lane order. In the base layout, while results are counted, a
result waits while the bound unit is busy, so that each counted result sees
the bound of the results before it. ECO 1 applies it at once, as given under
ECO 1 behaviour.

A result is counted in ``RUN`` while no stop by bound or hypothesis limit has
been taken. A counted result increments ``HYP_COUNT``. A rejected one adds its
inliers and tested matches to the sums that give the bad-model ratio. A
completed one sets ``BEST_VALID`` and, if no best exists yet or its count is
higher than the best count, replaces the best count and takes the lane's
shadow copy as the best word. Every other result, in ``RUN`` after a stop and
in both drain states, is discarded.

``lane_free`` of lane i is high when the lane holds no hypothesis and no
result, or when its result is being applied in this cycle. A lane holds a
hypothesis from its grant until its next ``res_valid``.

Stops
~~~~~

Three stops end drawing, and ``STATUS.STOP`` records the first one seen in
``RUN``, the bound before the hypothesis limit before the triple limit.

* Hypothesis limit (2). Set by the counted result that brings ``HYP_COUNT`` to
  ``HYP_LIMIT``, and at once when ``HYP_LIMIT`` is 0.
* Bound (1). Set when the bound unit reports that (1 - e^3)^k is at most
  ``CONFIDENCE``, for the best ratio e and the counted results k.
* Triple limit (3). Set by the attempt that brings ``TRIPLE_COUNT`` to
  ``TRIPLE_LIMIT``, and at once when ``TRIPLE_LIMIT`` is 0. Results are still
  counted after it, and the bound and the hypothesis limit still end counting.

Sequential test steps
~~~~~~~~~~~~~~~~~~~~~

The lanes take an inlier step, an outlier step and a limit in Q8.8 with each
load. The limit is ``SPRT_LIMIT``. The steps come from a bad-model ratio
delta and a good-model ratio epsilon, both Q0.16 integers, computed as
follows, where a quotient of 65536 is taken as 65535.

1. delta is floor(65536 * I / T), where I and T are the sums of inliers and
   tested matches of the rejected results counted in the run, or
   ``SPRT_DELTA`` while T is 0.
2. epsilon is ``SPRT_EPSILON``, or, once ``BEST_VALID`` is set, the larger of
   ``SPRT_EPSILON`` and floor(65536 * b / N) for the best count b.
3. epsilon is raised to 2 if it is lower. delta is lowered to epsilon - 1 if
   it is higher and raised to 1 if it is 0.

The logarithm L(v) of an integer v from 1 to 65535 is taken in units of 2^-12
as follows. Let e be the position of the leading one of v and
y = v * 2^(15 - e), so that 2^15 <= y < 2^16. Then for i from 1 to 12, let
z = floor(y^2 / 2^15). Bit i of the fraction is 1 when z >= 2^16, and y
becomes floor(z / 2), else it is 0 and y becomes z. L(v) is e * 4096 plus
the fraction bits, bit 1 weighing 2048.

The steps are, with >> an arithmetic shift,

    inlier step = (L(delta) - L(epsilon) + 8) >> 4

    outlier step = (L(65536 - delta) - L(65536 - epsilon) + 8) >> 4

and differ from round(256 log2(delta / epsilon)) and
round(256 log2((1 - delta) / (1 - epsilon))) by at most 1.

The steps are computed in ``START`` and ``SETUP`` before drawing begins, and
again in ``RUN`` whenever a rejection has been counted or the best has
changed since the last computation began. The sums and counts are read when a
computation begins, which takes at most 160 cycles. A load takes the steps
held at its grant.

Stopping bound
~~~~~~~~~~~~~~

The bound unit evaluates P = (1 - e^3)^k in a floating format. A value is
M / 2^25 * 2^-E, with the mantissa M from 2^25 to 2^26 - 1 and the exponent E
from 0 to 63. A product of two values a and b is formed as follows, with
p = M_a * M_b.

* If p >= 2^51, then M = floor(p / 2^26) and E = E_a + E_b - 1.
* Otherwise M = floor(p / 2^25) and E = E_a + E_b.
* E is limited to 63.

The limit C is taken from ``CONFIDENCE`` c at the start of the run. For c = 0
there is no bound, and the unit does no work for the results of the run.
Otherwise, with h the position of the leading one of c,
M_C = c * 2^(25 - h) and E_C = 24 - h.

The ratio m = 1 - (b / N)^3 is formed when the best count b changes. For
b = N, m and P are zero. Otherwise q = floor((N^3 - b^3) * 2^26 / N^3), and
M_m = q * 2^s and E_m = s + 1 for the shift s that brings the leading one of q
to bit 25.

At the counted result that changes the best, with k counted results including
that one, P becomes m^k. P starts at 1 (M = 2^25, E = 0), and the 16 bits of k
are taken from bit 15 down. For each bit P becomes P * P, and then P * m if
the bit is 1. Squares of P = 1 are skipped, since they leave it unchanged. At
every other counted result once a best exists, P becomes P * m. The bound is
met when P is zero, or E_P > E_C, or E_P = E_C and M_P <= M_C.

Against the real-valued bound k_max, the smallest k with
(1 - e^3)^k <= c / 2^24, the stop comes within 1% of k_max or 1 result,
whichever is larger, for every ``CONFIDENCE`` up to 0xE00000 (p of 0.125 or
more) and every k_max up to 65535. Above 0xE00000 the truncation of P can
stop a run with a best ratio below about 0.01 more than 1% early.

Timing
~~~~~~

The cycle counts of the arithmetic in the base layout are given in the
following table. ECO 1 changes the new best's row, as given under ECO 1
behaviour.

================================  ============  ======================================
Work                              Cycles        Effect on results
================================  ============  ======================================
Counted result, no best yet       1             One result per cycle
Counted result with a best        3             Next result applied 3 cycles later
New best, P = m^k                 at most 140   Results wait until it ends
Steps                             at most 160   None, the old steps stay in use
Limit at the start of the run     at most 35    Within ``SETUP``
================================  ============  ======================================

The multiplier of the bound unit is 26 by 13 bits and takes the two halves of
one operand in consecutive cycles, so that each product costs two cycles and
is normalized in the third. The step unit squares 16-bit mantissas in one
cycle and divides by a restoring divider, one quotient bit per cycle.

Clock gates
~~~~~~~~~~~

``u_steps`` and ``u_bound`` each have a ``pcr_clock_gate`` that is open while
the unit works or is started. The best word loads through a third gate,
enabled by the result that changes the best and by the clear at ``load_done``.
The lanes' result counts load through a fourth gate, enabled while any lane
reports a result.

ECO 1 behaviour
~~~~~~~~~~~~~~~

In release 1.1 a counted lane result waits while the bound unit works, so a
reject that arrives while the unit computes another lane's new best keeps its
lane idle for up to 140 cycles. Release 1.2 applies every result at once and
owes the bound unit the steps it misses. The change is made as an ECO on the
frozen layout, and the ID register reads 0x50435202.

Result application
^^^^^^^^^^^^^^^^^^

Each lane's result is captured at the edge after its ``res_valid`` and is
applied in the next cycle in which it is the oldest held result, whether or
not the bound unit works. Results are still applied one per cycle, the oldest
first, and results captured at the same edge in ascending lane order. A
counted result updates ``HYP_COUNT``, the sums of the rejected results, the
best count and the best word in the cycle in which it is applied.

Restart on a new best
^^^^^^^^^^^^^^^^^^^^^

A counted result that changes the best count restarts the bound unit in the
next cycle from any state, also in the middle of an earlier computation. The
unit reads the new best count and the ``HYP_COUNT`` k that this result
brought from the controller's registers, forms m for the new best and
P = m^k, and then compares P with the limit. The restart sets the owed steps
to the one result that may be counted in its own cycle, since m^k already
covers every result up to k. The restart is registered so that the compare
of a result's count with the best count does not reach every register of the
unit in the cycle in which the result is applied. A computation that a restart cuts
short ends there. Only a compare or a step that falls in the restart's own
cycle still takes effect, and a stop that it sets is also a stop for the new
best, whose P is lower.

A restart and owed steps need a limit, so with ``CONFIDENCE`` 0 the unit
does no work, as before. A best of 0 gives the quotient q = 2^26 - 1, the
largest that the 26 divide cycles can form, so m stays just below 1 and no
stop follows from it. For a best below N a restart takes from 50 cycles (k = 1) to at most 140
cycles. The shortest case is two products of three cycles each, 26 divide
cycles, one normalizing cycle, one cycle for each of the 16 bits of k and the
compare. A best of N goes to the compare at once.

Owed steps
^^^^^^^^^^

A counted result that does not change the best, counted once a best exists,
is one step P <= P m. While the unit works, each such result increments a
6-bit count of owed steps instead. Once the unit is idle it takes the owed
steps one at a time, three cycles each, and compares P with the limit after
every step, so each count from the restart on is compared in order. The owed
steps are given in the following table.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Width                           6 bits, 0 to 63
Increment                       Counted result with a best, not a new best,
                                while the unit works or owes a step
Decrement                       One step taken, every third cycle while idle
Clear                           Limit setup at the start of the run, and a
                                restart, which keeps a step of its own cycle
Saturation                      Holds at 63; a further step is dropped
After the first stop            ECO 2: no step is taken, and the count no
                                longer keeps the unit busy
==============================  ==============================================

A dropped step leaves P higher than the count gives, which can only delay the
stop, never bring it forward. The count does not saturate in operation. The
queue loads a lane at most once every three cycles, because its head register
is refilled two cycles after each load, and at a restart at most four
hypotheses are held by the lanes. In the T cycles after a restart at most
4 + ceil(T / 3) results can therefore be counted, while the unit takes no
step for up to 140 cycles and then one step every three cycles. The owed
count is thus at most 4 + ceil(T / 3) - floor((T - 140) / 3) for T of 140
or more and 4 + ceil(T / 3) below, which never exceeds 52.

The bound unit is busy while it computes, takes a step or owes one. The
run starts in ``SETUP`` once the limit is computed, since no step is owed
then. The run ends at the triple limit and leaves ``DRAIN_SETTLE`` only once the unit is no
longer busy, so every owed step is taken before the pose. ECO 2 drops the
steps still owed at the first stop, as given under ECO 2 behaviour.

Stop by the bound
^^^^^^^^^^^^^^^^^

The bound unit evaluates the same sequence of P as in release 1.1 for a given
order of results, one value per counted result. Release 1.1 stops at exactly
the first count that meets the bound, because no result is applied while the
unit works. Release 1.2 keeps counting while the unit catches up, and the
results counted in that time are owed steps. Let k_b be the count of the
result that set the final best, and k_m the first count from k_b on at which
P for the final best meets the limit. The stop then comes with a
``HYP_COUNT`` of at least max(k_b, k_m) and at most max(k_b, k_m) + 52, by
the bound on the owed count. Results counted after that are discarded, as in
release 1.1. Against the real-valued k_max the stop therefore comes within 1%
of k_max or 1 result, whichever is larger, plus up to 52 results, for the
range of ``CONFIDENCE`` given in the stopping bound section. The stops by the
hypothesis limit and the triple limit are unchanged.

Reload latency
^^^^^^^^^^^^^^

A rejected or completed result in cycle 0 reloads its lane as in the queue's
timing table, with the new hypothesis in ``in_hyp`` at edge 3, whenever the
head register holds a word and no other result is held. This holds whether or
not the bound unit works, so the latency is 3 cycles against the
specification's limit of 7 also behind a new best. Each older result held at
the same time delays the application by one cycle, and a word that is still
being refilled into the head register delays the grant by up to two.

The timing table of the controller's arithmetic changes as given in the
following table.

================================  ============  ======================================
Work                              Cycles        Effect on results
================================  ============  ======================================
Counted result, no best yet       1             None
Counted result with a best        3             None, a step is owed while busy
New best, P = m^k                 51 to 141     None, restarts the unit
Steps                             at most 160   None, the old steps stay in use
Limit at the start of the run     at most 35    Within ``SETUP``
================================  ============  ======================================

Verification
^^^^^^^^^^^^

The top testbench's run ``reload_busy`` uses frame ``reload_busy``, in which
the first hypothesis (lane 0) completes as the first best and the second
(lane 1) is rejected a fixed number of matches after it joins, 8 to 48 cycles
after the new best and so inside its computation. With the edge check opened
up and ``SPRT_DELTA`` at 1, every later hypothesis up to the sixth completes
or is rejected after a fixed count, and the steps never change. The run times
the application of the first, second and sixth result through ``RUN_CYCLES``
at ``HYP_LIMIT`` 1, 2 and 6, once with ``CONFIDENCE`` at its reset value and
once at 0, where the bound unit does no work. It takes the reload latency as
3 cycles plus the difference at ``HYP_LIMIT`` 6, and fails unless the runs
agree up to the first result, the reject falls in the window, the sixth
result moved exactly as the second, and the latency is at most 7. The stop
check of every run allows the 52 results of section 4.

The measured reload latency behind a new best is given in the following
table.

===============  ===============  ===========================================
RTL              reload_busy      Run
===============  ===============  ===========================================
Release 1.1      29 cycles        ``make eco-reload-frozen``: the patched
                                  testbench on the frozen RTL, BENCH FAIL
Release 1.1      29 cycles        The same run on the release 1.1 routed
                                  netlists of the top and the lane, with the
                                  PDK's cell models, BENCH FAIL
Release 1.2      3 cycles         ``make eco-bench``, and the sign-off bench
                                  of ``build/eco1/design.json`` (figure
                                  ``bench_reload_busy_cycles``)
===============  ===============  ===========================================

In release 1.1 the reject of lane 1 comes 25 cycles after lane 0's new best
and is applied 26 cycles late, when the 50-cycle computation for k = 1 ends.
A later new best, with a longer computation, gives a longer wait.

ECO 2 behaviour
~~~~~~~~~~~~~~~

In release 1.2 the bound unit still takes the steps that it owes after a
stop, and the drain waits for them, so the output phase can begin up to
about 156 cycles (52 steps of 3 cycles) after the last lane result. No result
is counted after a stop by bound or hypothesis limit, so these steps cannot
change the stop or the pose. ECO 2 drops them. It is made in metal on the
spare cells of ECO 1's layout, and the ID register reads 0x50435203.

Owed steps after a stop
^^^^^^^^^^^^^^^^^^^^^^^

The bound unit takes an input ``owing``, driven by the controller's
``draw_enable``. It is high in ``RUN`` until the first stop of the run, by
bound, hypothesis limit or triple limit. The owed count is used only while
``owing`` is high, so from the first stop owed steps are neither taken nor
counted as busy. The count itself stands until the next limit setup clears
it, as before. A computation in progress at the stop, a step or a restart,
runs to its end, and the drain waits for it.

After a triple-limit stop results are still counted. A result counted while
the unit is idle takes its step at once, and one counted while the unit
computes is dropped. A dropped step leaves P higher than the count gives, so
after a triple-limit stop the bound can end counting later than in release
1.2, or not at all. Until the first stop the unit takes every step in order,
and the stop by the bound is as in release 1.2.

Drain after the stop
^^^^^^^^^^^^^^^^^^^^

``DRAIN_SETTLE`` leaves at the first edge at which all its conditions hold,
so ``OUTPUT`` (``PHASE`` 3, ``pose_start``) begins in the cycle after the
last condition is met. A lane result whose ``res_valid`` is high in cycle t
is captured at the following edge, applied in cycle t + 1 and released at
the edge after, so the lanes are idle from cycle t + 2. The other conditions
(solver idle, queue empty, front end idle, step unit free) are read
directly. With the bound unit free, the output phase therefore begins

* 3 cycles after the last lane result, or
* 1 cycle after the last of the other conditions,

whichever is later. The tail from the last lane result to the start of the
output phase is at most 3 cycles when no computation of the bound unit is in
progress at that result. This is the specification's figure for a drain with
no step owed. A computation in progress at the stop still lengthens the
drain by its rest, up to 141 cycles for a restart and 2 for a step, and
ECO 2 does not change that. At the triple limit, the run ends once the front
end, the solver, the queue and the lanes are empty and the bound unit is
free, and the drain takes its two cycles as before.

Verification
^^^^^^^^^^^^

The top testbench's run ``reload_busy`` also times the drain of each of its
four pairs of passes. It takes the cycle at which the pose is offered less
the cycle at which the frame's last match was accepted and less
``RUN_CYCLES``, once with ``CONFIDENCE`` at its reset value and once at 0,
where the bound unit does no work. Both passes of a pair must agree on
``STATUS``, the counters, the best word and the pose. The tail is 3 cycles
plus the difference of the two drains, and the run prints the largest as
``FIGURE stop_drain_cycles`` and fails above 3. ``MIN_INLIERS`` is set to the
frame's planted inlier count in every pass.

The first three pairs use frame ``reload_busy`` at ``HYP_LIMIT`` 1, 2 and 6.
At ``HYP_LIMIT`` 2 the stop comes with lane 1's reject inside the
computation for lane 0's new best, with one step owed in release 1.2. The
restart and that step end about 450 cycles before the last lane result, so
these pairs show no tail in either release.

The fourth pair uses frame ``owed_steps`` at its own ``HYP_LIMIT`` of 769.
It holds 28 matches, 4 of them exact inliers. ``SPRT_DELTA`` and
``SPRT_EPSILON`` are those of ``reload_busy`` and ``SPRT_LIMIT`` is 0x7FFF,
so every hypothesis completes. A lane scores 28 matches in less than one
solver frame, so one result is counted every 40 cycles in the order drawn
and no hypothesis is in flight at the stop. The first triple of inliers is
drawn at result 767, the only new best of the last four results. With
k = 767 (binary 1011111111) its restart takes 93 cycles, and the steps that
it starts take 95, because no rejection has been counted and ``SPRT_DELTA``
is 1. Results 768 and 769 are counted during the restart, 40 and 80 cycles
after the new best, and the second is the stop. With the bound unit free
the steps are the last condition of the drain, one cycle after the front end.
Release 1.2 takes the two owed steps after the restart, 6 cycles in all,
and ends the drain 3 cycles after the steps. ECO 2 drops them, and its
restart ends 3 cycles before the steps.

The controller's flow test holds the unit to the rules above at a stop with
three steps owed, at a new best in the stop's own cycle and at the next
frame's limit setup.

The measured tails of each pair are given in the following table, from the
testbench of ECO 2 with run ``reload_busy`` on the sources of each release.

=============================  ===========  ===========
Pair of passes                 Release 1.2  ECO 2
=============================  ===========  ===========
``reload_busy``, HYP_LIMIT 1   3 cycles     3 cycles
``reload_busy``, HYP_LIMIT 2   3 cycles     3 cycles
``reload_busy``, HYP_LIMIT 6   3 cycles     3 cycles
``owed_steps``, HYP_LIMIT 769  6 cycles     3 cycles
stop_drain_cycles              6 cycles     3 cycles
Run result                     BENCH FAIL   BENCH PASS
=============================  ===========  ===========

In the flow test, release 1.2 fails the case of the owed steps, which it
takes in the drain. In that case the step unit, restarted by the rejections
that were counted, is free only after the owed steps in both releases, so
the drain ends at the same cycle.
