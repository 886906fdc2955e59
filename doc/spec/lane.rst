pcr_lane
--------

The scoring lane holds one hypothesis and tests it against the broadcast match
stream. For every match it forms R p over ``LANE_MULTS`` multipliers of 12 by
16 bits, adds t and subtracts q, squares the three differences, compares their
sum with ``RESIDUAL_LIMIT`` and steps the sequential test. The residual and the
test follow the Scoring section exactly. The lane is hardened once and placed
four times, and takes one match every STEP = ceil(9 / ``LANE_MULTS``) cycles (1
cycle at 9 multipliers, 2 at 5 and 3 at 3).

Ports
~~~~~

The ports are given in the following table. Every input is taken straight into
a flip-flop at the boundary, and every output is driven from a flip-flop.
``hyp_load`` also enables the clock gate of the hypothesis input registers.

======================  ===  =====  ================================================
Port                    Dir  Width  Function
======================  ===  =====  ================================================
``clk``                 in   1      Core clock
``rst_n``               in   1      Core reset, active low, asynchronous assert
``scan_en``             in   1      Scan shift enable, also opens the clock gate
``test_mode``           in   1      Scan test mode, not used inside the lane
``scan_in``             in   1      Scan chain input, stitched after synthesis
``scan_out``            out  1      Scan chain output, 0 in the RTL
``bc_valid``            in   1      One-cycle pulse for each broadcast match
``bc_data``             in   96     Broadcast match, read only with ``bc_valid``
``hyp_load``            in   1      One-cycle load pulse
``hyp_data``            in   156    Hypothesis word, read only with ``hyp_load``
``hyp_llr_inlier``      in   16     Inlier step, signed, read with ``hyp_load``
``hyp_llr_outlier``     in   16     Outlier step, signed, read with ``hyp_load``
``hyp_llr_limit``       in   16     Rejection limit, signed, read with ``hyp_load``
``cfg_residual_limit``  in   32     Residual limit in LSB^2, unsigned
``cfg_match_count``     in   10     Match count N
``res_valid``           out  1      One-cycle result pulse
``res_rejected``        out  1      1 when the result is a rejection
``res_inliers``         out  10     Inliers counted up to the result
``res_tested``          out  10     Matches tested up to the result
``res_idle``            out  1      The lane has no hypothesis and takes a load
======================  ===  =====  ================================================

``res_rejected``, ``res_inliers`` and ``res_tested`` hold the last result
until the next one and are 0 after reset. ``cfg_residual_limit`` and
``cfg_match_count`` must be stable from the cycle of ``hyp_load`` until the
result. N is 3 to 512 in a run, and the lane works for any N from 1 to 1023.

Operation
~~~~~~~~~

A lane is idle after reset, with ``res_idle`` high. A load makes it active.
The hypothesis is tested against the matches whose ``bc_valid`` is high in the
cycle after ``hyp_load`` or later, one match for each pulse, in stream order.
Because the stream visits the N addresses in turn, the lane tests every match
once wherever it joins. Pulses of ``bc_valid`` must be at least STEP cycles
apart.

After each match the accumulator adds the inlier or the outlier step and is
compared with the limit in the same cycle. The lane reports a rejection after
the first match that takes the accumulator above the limit (signed compare),
and a completion after exactly N matches without a rejection. A rejection on
the Nth match is reported as a rejection. The result pulses ``res_valid`` for
one cycle, ``res_idle`` rises in the same cycle, and the lane drops every
later match that is still in its pipeline.

The timing seen at the ports is given in the following table, where cycle x is
the cycle in which ``hyp_load`` is high and cycle c the one in which
``bc_valid`` is high for the match that decides the result.

==================================================  ==================
Event                                               Cycle
==================================================  ==================
``in_load``, ``in_hyp`` and ``in_llr_*`` are valid  x + 1
Hypothesis registers loaded, ``res_idle`` low       x + 2
First match tested (its ``bc_valid`` high)          x + 1 or later
``res_valid`` and ``res_idle`` high                 c + STEP + 5
==================================================  ==================

The lane takes a load in any cycle. A load to an active lane replaces its
hypothesis, empties the pipeline and clears the counters, and the replaced
hypothesis reports no result. Results due in cycle x + 2 or later are dropped,
while a result in cycle x + 1 is still reported and the load is then taken as
a load to an idle lane. Of several loads in consecutive cycles the last one
stays.

Reload latency
~~~~~~~~~~~~~~

The lane accepts a new hypothesis in the cycle after ``res_valid`` and in
every later cycle, so it adds no wait to the reload path. The reload runs
through the queue's repeater register, which is the hypothesis bus register,
and takes 3 cycles from ``res_valid`` to ``in_hyp``, as the timing table of
the hypothesis queue gives, against the specification's limit of 7.

Pipeline
~~~~~~~~

The pipeline stages are given in the following table. The cycles count from
the edge at which the match enters ``in_match``. Widths are in bits and all
values are two's complement unless marked unsigned.

===========  ==========  ===============  =============  ============================================
Stage        Cycles      Register         Width          Function
===========  ==========  ===============  =============  ============================================
Input        0           ``in_match``     96             Broadcast match, with ``in_valid``
Multiply     1 to STEP   products         9 x 28         r_ij p_j, filled one phase at a time
                         offset           3 x 17         t_i - q_i, taken in the first phase
                         point            48             p, held for later phases (STEP > 1)
Row sum      STEP + 1    difference       3 x 19         d_i = ((s_i + 512) >>> 10) + t_i - q_i
Square       STEP + 2    square           3 x 35         d_i^2, unsigned, without bit 1
Compare      STEP + 3    ``inlier``       1              Sum of squares (38 bits, saturated to 32)
                                                         against ``cfg_residual_limit``
Test         STEP + 4    accumulator      26             Accumulator, counters and result registers
===========  ==========  ===============  =============  ============================================

The row sum adds (t_i - q_i) x 1024 + 512 to the three products in one
29-bit sum and keeps bits 28 to 10, which gives the rounding and the offset of
the Scoring section exactly. Bit 1 of a square is always 0 and is not stored.
No stage can overflow, because 29 bits hold every row sum, 19 bits every
difference (at most 262,143 in magnitude) and 38 bits every sum of squares.

The multiplier schedule is given in the following table. Products are numbered
row by row, so that product 3i + j is r_ij p_j, and multiplier m works on
product k LANE_MULTS + m in phase k.

============  ====  ==============================  ==================================
LANE_MULTS    STEP  Phase 0                         Later phases
============  ====  ==============================  ==================================
9             1     Products 0 to 8
5             2     Products 0 to 4                 Phase 1: products 5 to 8
3             3     Products 0 to 2 (row x)         Phase 1: row y. Phase 2: row z
============  ====  ==============================  ==================================

Phase 0 reads p from ``in_match`` and later phases from the point register. A
match is taken only in phase 0, and the row sum starts in the cycle after the
last phase.

Registers
~~~~~~~~~

The input registers ``in_hyp`` and ``in_llr_*`` take their ports in the cycle
in which ``hyp_load`` is high, ``in_match`` in every cycle in which the lane
is active or loading, and the other input registers in every cycle. The
hypothesis registers copy ``in_hyp`` and ``in_llr_*`` in the cycle in which
``in_load`` is high. The registers that hold the state of a hypothesis are given in the
following table.

===============  =====  ============================================================
Register         Width  Function
===============  =====  ============================================================
rotation         108    r00 to r22 of the loaded hypothesis
translation      48     tx, ty, tz of the loaded hypothesis
llr_inlier       16     Inlier step
llr_outlier      16     Outlier step
llr_limit        16     Rejection limit
accumulator      26     Signed sum of steps, cleared at load. 26 bits hold 1023 steps
tested           10     Matches tested, cleared at load
inliers          10     Inliers among them, cleared at load
``res_idle``     1      1 while idle, set at reset and at a result, cleared at a load
===============  =====  ============================================================

Clock gating, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane has three ``pcr_clock_gate`` instances. The pipeline data,
accumulator and counter registers and ``in_match`` run behind
``u_clock_gate``, enabled while the lane is active or ``in_load`` is high.
``in_match`` feeds the multipliers directly, so it holds while the lane is
idle and the broadcast, which runs in 83% of the workload's cycles, does not
toggle an idle lane's multipliers. Every result empties the pipeline,
so the pipeline is never busy while the lane is idle and needs no term of its
own in the enable. The hypothesis registers run behind ``u_hyp_gate``,
enabled by ``in_load``, and ``in_hyp`` and ``in_llr_*`` behind
``u_input_gate``, enabled by the ``hyp_load`` port. The hypothesis bus holds
its value between loads, so these two banks are clocked once a load instead
of in every cycle. The gate's latch takes ``hyp_load`` while ``clk`` is low,
so the port's path ends at the gate rather than at a flop and has the gate's
setup and the gate's earlier clock against the input budget. The other input
registers, the valid bits of the stages, the phase counter and the result
registers run on ``clk``. ``scan_en`` drives every gate's test enable, so
that the gated registers shift.

``rst_n`` clears ``in_valid``, ``in_load``, the stage valid bits, the phase
counter and the result registers, and sets ``res_idle``. Data registers have
no reset, and nothing reads them before a load or a valid match has written
them. A hypothesis in progress when the reset is asserted is dropped without a
result, and a load in the first cycle after the reset is taken as usual.

The lane has one scan chain from ``scan_in[0]`` to ``scan_out[0]``, stitched by
the flow. ``test_mode`` has no function inside the lane.

Size and timing
~~~~~~~~~~~~~~~

A trial synthesis at ss, 1.60 V, 100 C for the 12.0 ns clock of the 83.33 MHz
grade gives the figures in the following table. They are before scan
insertion, placement and clock tree, so they are estimates.

============  =====  =========  ============
LANE_MULTS    Cells  Registers  Area (um^2)
============  =====  =========  ============
9             7,701  1,087      75,481
5             6,874  1,136      67,186
3             5,919  1,137      59,811
============  =====  =========  ============

Synthesis trades the spare time for area, so every stage ends close to the
period. Built for speed at 9 multipliers, the lane reaches a period of about
6.0 ns with the multiply stage the latest, which leaves the 100 MHz grade's
logic budget of about 7.8 ns per stage with a margin.
