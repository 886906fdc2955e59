=======================================
Run mutants-2: survivors of the release
=======================================

The sign-off mutants check on the release layout left four survivors at the
top and seven in the lane, whose mutants are run through the top testbench
as ``u_lane0`` to ``u_lane3``. The draw was not changed. Each survivor was
read against the specification, and either a test was added that fails on it
or the reason why no port can show it is written below. The RTL is unchanged.

Tests added
===========

Run ``small`` gained two frames from the frame generator, each with an exact
result from the reference model:

* ``exact_completes`` is the frame of ``exact_rejects`` with ``SPRT_LIMIT``
  64 above three outlier steps (3 x 3159 + 64). Every hypothesis completes
  with no inlier, so ``STATUS.BEST_VALID`` is 1 and the first hypothesis is
  the best. The outlier step has bit 5 clear, so a step 32 larger, or an
  accumulator that starts at 65 or more, rejects every hypothesis.
* ``exact_saturated`` holds three exact inliers and one match whose residual
  passes 2^32 under every hypothesis, at ``RESIDUAL_LIMIT`` 0xFFFFFFFE. That
  match is an outlier only because the residual saturates to 0xFFFFFFFF, so
  any one bit of the saturated value inverted makes it an inlier.

The lane's own testbench (``pcr_lane_tb``), which compares every lane port in
every cycle with the model's vectors, is now also an extra bench in the
lane's sign-off configuration. It ends with ``BENCH PASS`` or ``BENCH FAIL``
and takes ``+vectors=NAME``. Run against the vectors for five multipliers on
the nine-multiplier lane it ended with ``BENCH FAIL``, as it should. An extra
bench does not count at a release, so the release figure for the lane's
control draw stays that of the top testbench.

Each mutant was also applied by hand to a copy of ``rtl/pcr_lane.v`` in
``build/hand/mutants``, and the simulator was run through the make
variable ``SIM_RUN`` with that copy in place of the original, for example::

    $(SIM_RUN) -I rtl <rtl/*.v, pcr_lane.v from the copy> tb/models/*.v \
        tb/pcr_tb_monitor.sv tb/pcr_top_tb.sv --top pcr_top_tb +test=small +period_ns=12

The failing lines are given in the following table.

===========  ==========================  ====================================================================
Mutant       Run                         First failing line
===========  ==========================  ====================================================================
lane 7       top ``small``               ``frame exact_completes: STATUS.BEST_VALID 0, expected 1``
lane 11      top ``small``               ``frame exact_completes: BEST_HYP 1b5900fa...1d1fb3df436d, expected
                                         1b5900fa...1d0fb3df536d``
lane 19      top ``small``               ``frame exact_saturated: BEST_INLIERS 4, expected 3``
lane 100     ``pcr_lane_tb`` (9)         ``3489 mismatches``, ``pcr_lane_tb: FAIL``
lane 107     ``pcr_lane_tb`` (9)         ``1825 mismatches``, ``pcr_lane_tb: FAIL``
===========  ==========================  ====================================================================

Survivors without a test
========================

The remaining survivors change nothing that a port shows under the
specification's resets. None was proved formally.

* Top 2, ``check_context`` without reset. It is written at every edge of the
  edge check's clock, in the same process as ``check_valid``. Every reader of
  ``result_context`` in the sampler is gated by ``result_valid``, which is
  only high after an edge outside reset, at which both designs loaded
  ``length_context``.
* Top 9, ``tag_known`` set in ``IDLE`` without a request. Only the tag of the
  first request after a control reset changes (the inverse of the last tag
  instead of 0). A wrong tag matters only for an acknowledge produced before
  the take, but ``reg_rst_n`` is held for at least 4 ``reg_clk`` cycles, in
  which the core sees the request fall and lowers ``cross_ack``, and the
  bridge then waits for the acknowledge to be seen low. Every acknowledge
  that reaches ``WAIT_ACK`` therefore carries the current tag in both
  designs. Run ``reset_reg`` cuts requests at 14 offsets without a
  difference.
* Top 105, ``queue_clear`` without reset. A register without reset goes on
  loading its input, which is 0 while the controller is in ``LOAD``, and the
  core reset is released through a two-flop synchronizer, so it spans at
  least two clock edges. Clearing the queue in its reset state would change
  nothing either.
* Top 106, ``root_run`` also high in steps 0 to 15 and 27. The root is read
  only at step 27 (``STEP_W``) and step 38 (``STEP_RHO``), after its loads at
  16 and 27, and a load takes priority over a step. The step counter reaches
  16 only by counting up from 0, so the extra steps are always overwritten.
* Lane 98 and 106, ``product_valid`` and ``square_valid`` without reset.
  Their inputs are 0 in reset (``in_valid``, the phase count and
  ``difference_valid`` are reset), and the lane's reset is the core's
  synchronized reset, so both take 0 at the first edge in reset. Only a reset
  pulse at the lane's pin shorter than one clock period would show them, which
  the top makes only with ``test_mode`` high.

Lane 100 (``res_tested`` loaded outside a result) reaches the top only
through the bad-model ratio: a rejection after consecutive matches reports
one match fewer. No frame was found whose exact result tells the two apart
for every position at which the lanes join the stream, because the ratios of
the two designs overlap at their ends. Lane 107 changes ``res_rejected`` only
between results, which the top never reads.

Result
======

The check was run with ``--only design,bench,coverage,mutants`` for both
levels on commit 41e5551. The counts before are those of the release run.
The result is given in the following table.

=======  =======  =====  ======  =====  ============================  ===
Level    Draw     Drawn  Before  After  After, top testbench alone    Bar
=======  =======  =====  ======  =====  ============================  ===
Top      All      30     28      28     28                            26
Top      Control  20     18      18     18                            14
Lane     All      30     27      30     30                            26
Lane     Control  20     16      18     16                            14
=======  =======  =====  ======  =====  ============================  ===

The last column is what binds at a release.

Lines from the lane's report::

    PASS  mutants      2 of 2 items passed, 224 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 98 (control): rtl/pcr_lane.v:306: product_valid is never reset
            note: survivor 106 (control): rtl/pcr_lane.v:306: square_valid is never reset

Not checked
===========

The equivalence arguments above rest on reading the RTL and the
specification's reset lengths. No formal proof was run, and the
sign-off check's own proof did not decide them in its time. The hand runs of
the lane mutants were made at nine multipliers only. The lock check and the
layout checks were not run.
