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

At ``load_done`` the configuration copy is taken, and the counters other
than ``FRAME_COUNT``, the best count, the best word, ``BEST_VALID``, STOP and
the sums of the rejected results are cleared. ``MATCH_COUNT`` is cleared by
``load_start`` and set by ``load_done``. ``stream_enable`` is high in
``RUN`` and in both drain states, so that a lane still scoring after a stop
sees the stream until it reports. ``run_start`` is high in the last cycle of ``SETUP``, one cycle before
``draw_enable`` can rise.

``draw_enable`` is high in ``RUN`` while no stop has been taken and
``TRIPLE_COUNT`` is below ``TRIPLE_LIMIT``, all from registers, so
``TRIPLE_COUNT`` never passes ``TRIPLE_LIMIT``. ``load_allow`` is high in
``RUN`` until a stop by bound or hypothesis limit.

A run at the triple limit ends, with no flush, once the front end, the solver
and the queue are empty, no lane holds a hypothesis or a result, and the
bound unit is free. It then passes through both drain states in three
cycles, one in ``DRAIN_FRONT`` and two in ``DRAIN_SETTLE``, because the
registered flush pulse holds ``DRAIN_SETTLE`` for its first cycle.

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
the unit works or is started. The gate of ``u_bound`` is enabled by the limit
setup, by a new best or a counted step while a limit is set, and by the
unit's busy output, which after ECO 2 includes owed steps only while they
can still be taken. The best word loads through a third gate,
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
                                while the unit is busy
Decrement                       One step taken, every third cycle while idle
Clear                           Setup in ``START`` of every frame of 3 or more
                                matches, whatever ``CONFIDENCE``, and a
                                restart, which keeps a step of its own cycle
Saturation                      Holds at 63, and a further step is dropped
After a triple-limit stop       As before the stop
After a stop by bound or        ECO 2: no step begins, the count no longer
hypothesis limit                keeps the unit busy, and it stands, since no
                                result is counted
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
steps still owed at a stop by bound or hypothesis limit, as given under ECO 2
behaviour.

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

In release 1.2 the bound unit still takes the steps that it owes after a stop
by bound or hypothesis limit, and the drain waits for them. That can add up
to about 156 cycles (52 steps of 3 cycles) after the end of a restart that is
in progress at the stop. No result is counted after such a stop, so these
steps cannot change the stop or the pose. ECO 2 drops them and changes
nothing else. The triple limit keeps release 1.2's behaviour, because results
are still counted after it. For every frame the pose and every register read
the same as in release 1.2, and only the cycle in which the output phase
begins can come earlier. ECO 2 is made in metal on the spare cells of ECO 1's
layout and sets the revision to 0x03.

Owed steps after a stop
^^^^^^^^^^^^^^^^^^^^^^^

The bound unit takes an input ``owing``, driven by the controller's
``load_allow``, which is high in ``RUN`` until a stop by bound or hypothesis
limit. The owed count enters the unit's busy output and its step start only
while ``owing`` is high. An increment needs a counted result, so the count
does not change after such a stop, except that a restart registered by the
stopping result sets it to 0. It stands until the setup in ``START`` of the
next frame clears it. Outside ``RUN`` ``owing`` is low, so a standing count
keeps the unit neither busy nor clocked, and a frame that skips its run
leaves the count unused until the next setup. Each kind of stop acts as
follows.

* Hypothesis limit. The stopping result is counted in cycle s, with
  ``owing`` still high. A step that begins in s, whether the result's own
  step or an owed one, is taken and ends two cycles later. From s + 1 no step
  begins, and the steps still owed are dropped.
* Bound. The compare that meets the bound is made in the last cycle of a
  step or of a restart and registered. A step can begin only in the next
  cycle, in which ``load_allow`` is already low, so no step follows the
  compare that met the bound. A new best counted in the compare's cycle
  restarts the unit in the next cycle, as under ECO 1 behaviour.
* Triple limit. ``load_allow`` stays high, results are counted, and every
  owed step is taken as in release 1.2. The run ends only once the unit is
  free. A later stop by bound or hypothesis limit drops the steps then owed,
  as above.

A restart or a step that is in progress at the stop runs to its end, and the
drain waits for it. A restart registered by the stopping result starts after
the stop and is waited for in the same way, for 51 to 141 cycles. The bound
of 52 on the owed count holds over the whole run, because no increment
follows a stop by bound or hypothesis limit and the triple limit changes
nothing against release 1.2.

Drain after the stop
^^^^^^^^^^^^^^^^^^^^

The tail of a frame is the number of cycles from the cycle in which the last
lane result's ``res_valid`` is high (cycle t) to the first cycle of
``OUTPUT`` (``PHASE`` 3). A result is captured at the edge after t and
applied in the next cycle in which it is the oldest held result, whether it
is counted or discarded, and its lane is idle from the cycle after that.
``DRAIN_SETTLE`` leaves at the first edge at which all its conditions hold,
and it cannot leave in its first cycle, which holds the flush pulse. The
solver is idle and the queue empty from the cycle after the flush.
``OUTPUT`` therefore begins at the latest of the following:

* 3 cycles after the last lane result, plus one cycle for each result that
  is applied before it, either still held or reported in the same cycle by
  a lower lane,
* 3 cycles after ``front_idle`` rises in ``DRAIN_FRONT``,
* 1 cycle after the steps unit and the bound unit are both free.

The tails that follow from the RTL are given in the following table, each
with the last lane result alone in its cycle and the front end idle.

==========================================  ============  ================
Case                                        ECO 2         Release 1.2      
==========================================  ============  ================
Last lane result discarded in the drain     3 cycles      Same
Stopping result at the hypothesis limit     6 cycles      Same
is the last lane result, nothing else
running (its own bound step ends within
those cycles)
Restart registered by the stopping result   up to 144     Same
Steps computation started by the stopping   up to 164     Same
result, a rejection or a new best
Owed steps after a stop by bound or         none          Up to about 156
hypothesis limit                                          cycles after the
                                                          computation
Run end at the triple limit, nothing else   6 cycles      Same
running
Run end at the triple limit, last result a  8 cycles      Same
completion below the best, the unit idle
Run end at the triple limit with steps      4 cycles      Same
owed                                        after the
                                            unit is free
==========================================  ============  ================

The stopping result is counted in t + 1, and a steps computation that it
starts begins in t + 2, the last cycle of ``RUN``. It is busy for at most 160
cycles after that, so the worst-case tail after ECO 2 is 164 cycles, for a
stop of any kind. It is set by the steps computation, not by the bound unit,
and is the same figure as in release 1.2. A restart registered by the
stopping result is busy from t + 2 for at most 141 cycles and gives up to 144.
At the triple limit the owed steps still lengthen the tail as in release 1.2,
by 3 cycles for each step still owed when the unit ends its computation, up
to about 160 cycles in all. ECO 2 therefore shortens a drain only where owed
steps outlast every other condition after a stop by bound or hypothesis
limit.

Verification
^^^^^^^^^^^^

The top testbench's run ``reload_busy`` also times the drain of each of its
four pairs of passes. Each pass gives its drain as the cycle at which the
pose is offered, less the cycle at which the frame's last match was accepted,
less ``RUN_CYCLES``. The two passes of a pair run the same frame and limits,
once with ``CONFIDENCE`` at its reset value and once at 0, where the bound
unit does no work, and must agree on ``STATUS``, the counters, the best word
and the pose. The run prints as ``FIGURE stop_drain_cycles`` the largest over
the pairs of 3 plus the drain with the bound less the drain without it, and
fails above 3. ``MIN_INLIERS`` is set to the frame's planted inlier count in
every pass.

The figure is the delay that the bound unit adds to the output phase, offset
by the 3-cycle tail. It equals the tail only where the pass at ``CONFIDENCE``
0 ends 3 cycles after its last lane result, and it misses any work of the
bound unit that ends no later than the other conditions. In pair
``owed_steps`` the steps computation ends last in both passes, 3 cycles after
ECO 2's restart, so a single owed step taken after the stop would end in the
same cycle, give 3 and pass. Only two or more steps show, as release 1.2's
two steps do. The controller's flow test counts every step that begins in
the drain, so it also fails on a single one. Every pair stops at the
hypothesis limit. The bench keeps 12 runs, the maximum, and no frame of it
stops by the bound or at the triple limit with steps owed, so those stops are
covered only by the flow test.

The first three pairs use frame ``reload_busy`` at ``HYP_LIMIT`` 1, 2 and 6.
At ``HYP_LIMIT`` 2 the stop comes with lane 1's reject inside the
computation for lane 0's new best, with one step owed in release 1.2. The
restart and that step end about 450 cycles before the last lane result, so
these pairs show no difference in either release.

The fourth pair uses frame ``owed_steps`` at its own ``HYP_LIMIT`` of 769.
It holds 28 matches, 4 of them exact inliers. ``SPRT_DELTA`` and
``SPRT_EPSILON`` are those of ``reload_busy`` and ``SPRT_LIMIT`` is 0x7FFF,
so every hypothesis completes. A lane scores 28 matches in less than one
solver frame, so one result is counted every 40 cycles in the order drawn
and no hypothesis is in flight at the stop. The first triple of inliers is
drawn at result 767, the only new best of the last four results. With
k = 767 (binary 1011111111) its restart takes 93 cycles from its registered
cycle, two cycles after the new best's ``res_valid``, and the steps
computation that the new best starts takes 95 cycles from the cycle after
that, because no rejection has been counted and ``SPRT_DELTA`` is 1. The 93
cycles are the 51 of k = 1, registered cycle included, and 42 more, because
bits 8 to 0 take nine squares and eight products of 3 cycles each (51
cycles) where k = 1 takes one cycle for each bit.
Results 768 and 769 are counted during the restart, 40 and 80 cycles after
the new best, and the second is the stop. Release 1.2 takes the two owed
steps after the restart, 6 cycles in all, and ends the drain 3 cycles after
the steps computation. ECO 2 drops them, and its restart ends 3 cycles
before the steps computation.

The controller's flow test covers each kind of stop with steps owed, as
given in the following table.

=====================================  ==========================================
Case                                   Checked
=====================================  ==========================================
Bound, fifth result's step owed at     Stop at ``HYP_COUNT`` 5, one step still
the compare that met the bound         owed, no step in the drain, and the next
                                       frame's setup clears the count
Hypothesis limit, three steps owed     The restart runs to its end, no step in
behind a new best                      the drain, and the unit is free with
                                       the count standing
Next frame at ``CONFIDENCE`` 0         Setup clears the count with no limit
Next frame with the bound              Bound met at the fourth result
Hypothesis limit reached by a new      The drain waits for the whole restart,
best                                   and no step follows it
Triple limit, three steps owed         All three taken after the stop, and
behind a new best                      the run ends in the cycle after the
                                       unit is free
=====================================  ==========================================

The measured figures of each pair are given in the following table, from the
testbench of ECO 2 with run ``reload_busy`` on the sources of each release
(run pcr_top-eco2-1). The same run on the sources with the ``load_allow``
gate gives the same figures, since every pair stops at the hypothesis limit.

=============================  ===========  ===========
``stop_drain_cycles``          Release 1.2  ECO 2
=============================  ===========  ===========
``reload_busy``, HYP_LIMIT 1   3 cycles     3 cycles
``reload_busy``, HYP_LIMIT 2   3 cycles     3 cycles
``reload_busy``, HYP_LIMIT 6   3 cycles     3 cycles
``owed_steps``, HYP_LIMIT 769  6 cycles     3 cycles
Largest                        6 cycles     3 cycles
Run result                     BENCH FAIL   BENCH PASS
=============================  ===========  ===========

In the flow test release 1.2 fails the bound and hypothesis-limit cases,
where it takes the owed steps in the drain, and passes the triple-limit
case. The first form of ECO 2, which gated the count with ``draw_enable``,
fails the triple-limit case, because it dropped the owed steps there.
