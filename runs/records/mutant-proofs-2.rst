====================================================
Run mutant-proofs-2: survivors of the sign-off draws
====================================================

.. sectnum::

Cause
=====

The sign-off mutants check left seven survivors without a test or a decided
proof: lane 104, top 3, 9, 98, 105 and 106, and mutant 108 of ECO 1 (the
bound unit's ``computing`` output stuck at 0). Run mutant-proofs-1 proved
the top's survivors at the whole top, where the checker counts no tick of
either clock during the reset when both clocks are named. A register that
lost its reset therefore started from any value, and every top proof ran out
of its budget. The RTL and the draw are unchanged in this run.

Fix
===

Each lost reset is now proved at the unit that holds it, behind a copy of
the core reset synchronizer, as the top drives every core unit. The
harnesses in ``tests/mutants`` are given in the following table. Every input
is free after the first reset, later resets included, except where the table
names a condition that the top fixes.

========================  =======================  =======================================
Harness                   Units                    Condition
========================  =======================  =======================================
``pcr_lane_synced``       lane                     none (run mutant-proofs-1)
``pcr_sprt_ctrl_synced``  controller with both     ``queue_clear`` compared only outside
                          arithmetic units         the reset, since its one reader, the
                                                   queue, is held in the same reset
``pcr_match_in_synced``   match input              ``load_enable`` low while the core
                                                   reset is low, as the controller drives
                                                   it from registers that the reset clears
``pcr_solver_synced``     solver                   none
``pcr_front_synced``      sampler and edge check,  ``run_start`` and ``draw_enable`` low
                          wired as in the top      while the core reset is low, for the
                                                   same reason, and read data free
========================  =======================  =======================================

Every harness takes the lane's proof job of run mutant-proofs-1: the reset
held for the specification's 4 cycles with the clock running, clears taken
at the clock edge, registers without reset in both designs coupled, and
``scan_en`` and ``test_mode`` at 0. ``MUTANT_RTL`` names the RTL that the
mutants change, so that ``make mutant-proofs-eco1`` proves ECO 1's
survivors (``tests/mutants/eco1.txt``) against ``build/eco1/src/rtl``, and
``MUTANT_BUDGET`` raises the budget of each proof from 900 s.

ECO 1's bound unit gained a test, ``tests/eco1/bound_computing_tb.sv``, which
``make eco-test-bound-computing`` runs against the patched copy in
``build/eco1/src``. The patch is frozen, so the test stands outside it. It is
written from the bound unit's timing in the specification (the controller's
ECO 1 behaviour): ``computing`` is low out of reset, rises after the limit
setup and falls within 35 cycles, rises after a new best and falls 51 to 141
cycles after it, and stays low after a new best with ``CONFIDENCE`` at 0.
``make eco-test-bound-computing-mutant`` runs the same test on a copy with
mutant 108 applied and passes only when the test fails there. Both targets
are part of ``make test`` and take about 1 s each.

Runs
====

The proofs ran with the files of commit 12fded6, with 1 to 3 threads each
and at most 4 threads in all. The results are given in the following table.
Times are wall-clock for the whole mutant, synthesis of both copies included.
The runs at 2,400 s were made with ``MUTANT_BUDGET=2400``.

=========  ========================  ==============================  =======  ==========  =======
Mutant     Harness                   Change                          Budget   Result      Time
=========  ========================  ==============================  =======  ==========  =======
lane 97    ``pcr_lane_synced``       ``product_valid`` not reset     900 s    equivalent  18 s
top 98     ``pcr_match_in_synced``   ``load_enable_q`` not reset     900 s    equivalent  0 s
top 105    ``pcr_sprt_ctrl_synced``  ``queue_clear`` not reset       900 s    equivalent  12 s
lane 104   ``pcr_lane_synced``       ``square_valid`` not reset      900 s    undecided   791 s
                                                                     2,400 s  undecided   1,080 s
top 3      ``pcr_front_synced``      ``check_context`` not reset     900 s    undecided   816 s
                                                                     2,400 s  undecided   1,771 s
top 106    ``pcr_solver_synced``     ``step > WRITE_RR`` stuck at 1  900 s    undecided   847 s
                                                                     2,400 s  undecided   2,240 s
top 9      ``pcr_top``               ``tag_known`` set in ``IDLE``   900 s    different   33 s
ECO 1 108  ``pcr_sprt_ctrl_synced``  ``computing`` stuck at 0        900 s    undecided   787 s
=========  ========================  ==============================  =======  ==========  =======

The first three are the list ``tests/mutants/proofs.txt``, which ``make
mutant-proofs`` proved in 30 s. The checker's line for top 105::

    proof: checker exit 0 after 8 s
        EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...
        the run starts from a reset, 4 ticks of clk: rst_n=0; unset_registers: coupled ...
        clears: at_edge ...

The first proof of top 105 compared ``queue_clear`` inside the reset too and
found it different: after a reset asserted in ``DRAIN_FRONT`` the mutant's
register still loads the last cycle's clear, one cycle into the reset. The
queue is then in reset, and there ``clear`` only gates ``sol_ready``, its
read and its already cleared pointers, so no register of the top takes the
pulse. The harness therefore compares it outside the reset only.

The negative run ``make mutant-proofs-bad`` takes three mutants that a port
shows, one through each harness that has a proof, and passes only when all
three are found different. It passed in 9 s, as given in the following
table. The last two mutants were made for this run and are not from a draw.

========================  ========================  =========  =================
Mutant                    Harness                   Result     Difference at
========================  ========================  =========  =================
lane 99                   ``pcr_lane_synced``       different  ``res_tested[0]``
``queue_clear`` set to 0  ``pcr_sprt_ctrl_synced``  different  ``queue_clear``
in ``DRAIN_FRONT``
``load_enable_q`` loaded  ``pcr_match_in_synced``   different  ``load_done``
with 1
========================  ========================  =========  =================

ECO 1's test gave the following lines, first on the patched copy and then
on the copy with mutant 108::

    bound_computing_tb: limit at most 30 cycles, new best 51 to 66 cycles
    bound_computing_tb: PASS

    bound_computing_tb: N 3 confidence 000001, computing 0 after setup, expected 1
    pass  eco1 bound_computing fails on mutant 108

``make test`` then passed its 35 targets in 32 s.

Results
=======

The survivors stand as given in the following table.

=========  ====================  ============================================
Survivor   Before                After
=========  ====================  ============================================
top 98     argued only           proved equivalent (``make mutant-proofs``)
top 105    undecided at the top  proved equivalent (``make mutant-proofs``)
ECO 1 108  argued only           caught by ``make eco-test-bound-computing``,
                                 proof undecided
lane 104   undecided             undecided, open
top 3      argued only           undecided, open
top 106    undecided at the top  undecided, open
top 9      argued only           different only in a trace with a control
                                 reset shorter than the specification's, open
=========  ====================  ============================================

Open
====

The four survivors in ``tests/mutants/open.txt`` stay survivors, each with
the written argument of run mutants-2. No test written from the
specification was found that tells them from the RTL.

* Lane 104 and top 3. The register without reset differs from the golden's
  in the first cycle of a later reset (lane 104) or until its first load
  after a reset (top 3), while every reader is held in reset or gated by a
  valid bit. The relation between the designs therefore holds only under a
  condition, which the checker did not find even at 2,400 s. It reported
  ``square_valid`` and ``check_context`` differing under a pairing that
  names do not give.
* Top 106. The root's registers differ in steps 0 to 16 and are reloaded at
  step 16 before any read. The step counter can stall at step 15 for as long
  as the queue refuses a result, so no bound on the length of a trace covers
  it, and the checker found no relation at 2,400 s.
* Top 9. The checker found ``reg_ack`` different in frame 28 of an
  incomplete trace, whose control reset lasts one tick of ``reg_clk`` with
  ``clk`` ticking beside it. The specification holds ``reg_rst_n`` for at
  least 4 cycles of ``reg_clk``, in which the core sees the request fall and
  drops its acknowledge at 83.33 MHz. The top's job can neither hold a later
  reset to that minimum nor the two clocks to their ratio, so this difference
  says nothing about the specified use, and the argument of run mutants-2
  stands unproved. A control reset shorter than the minimum does change the
  tag of the next request, and the bridge's behaviour then rests on it.

ECO 1's 108 is caught by the test above. Its proof stays undecided: the run
starts only once the step unit is idle, which takes at least 62 cycles from
the run's start by the unit's state sequence against at most 35 for the
limit, so ``computing`` is always low by then at the controller's ports. The
checker did not find that relation and reported ``run_start`` differing
under a pairing that names do not give.

``make mutant-proofs-eco1`` ended undecided after 13 minutes, as it should
while the proof stays open.

Not run: the sign-off mutants check with the new tests, the lock check and
the sign-off.
