=================================================
Run mutants-grade-1: mutants of the 100 MHz grade
=================================================

.. sectnum::

Run
===

The function checks of the sign-off command, with its mutant draw, were run
on both levels of the 100 MHz grade on commit ddbff76 (release 1.3's
function folded into ``rtl/``, the pose output's six parallel compares), one
level after the other, each in its own folder:

.. code-block:: text

   signoff run signoff/pcr_top_100mhz.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/mut-top
   signoff run signoff/pcr_lane_100mhz.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/mut-lane

The top ran from 06:16 to 06:22 UTC (386 s, of which 385 s for the
mutants) and the lane took 162 s (161 s for the mutants). Both ended
``SIGNOFF PARTIAL``, as a run of some checks does, with all five checks
passed. Lines from the top's report::

    PASS  mutants      2 of 2 items passed, 385 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 3 (all): rtl/pcr_edge_check.v:228: u_edge_check.check_context is never reset
            note: survivor 9 (all): rtl/pcr_reg_bridge.v:82: the value after 'if (take) begin' stuck at 1, in the logic of u_reg_bridge.tag_known
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 105 (control): rtl/pcr_sprt_ctrl.v:259: u_sprt_ctrl.queue_clear is never reset
            note: survivor 106 (control): rtl/pcr_solver_datapath.v:471: 'step > WRITE_RR' stuck at 1, in the logic of u_solver.u_datapath.root_run
            note: survivor 108 (control): rtl/pcr_sprt_ctrl_bound.v:72: u_sprt_ctrl.u_bound.computing stuck at 0

The survivors were then taken through the mutant proofs, the bound unit
test and its mutant run with the files of commit 7f2c956, at three threads
and one run at a time.

Figures
=======

The caught fractions are given in the following table, as the reports give
them. A mutant that the sign-off command proves equivalent leaves the count.
The figure by the design's own bench is the one that binds at a release, and
release 1.3's figures are those of run release-6 (ECO 2 and the lane).

=====  =======  =========================  ===============  ===============  =====
Level  Draw     With the extra benches     Own bench alone  Release 1.3,     Bar
                                                            own bench alone
=====  =======  =========================  ===============  ===============  =====
Top    All      93.3%, 28 of 30            86.7%, 26        26 of 30         85%
Top    Control  85.0%, 17 of 20, top 98    85.0%, 17        17 of 20         70%
                proved equivalent
Lane   All      100%, 30 of 30, lane 1     96.7%, 29        29 of 30         85%
                proved equivalent
Lane   Control  90.0%, 18 of 20, lane 102  80.0%, 16        16 of 20         70%
                proved equivalent
=====  =======  =========================  ===============  ===============  =====

Top 11 and 16 are caught only by the SRAM port clock checker, lane 5 only
by the lane's wide testbench, and lane 99 and 105 only by the lane's own
testbench, which are all extra benches. The top's all-draw figure by its
own bench stands one mutant above the bar. Line and branch coverage by the
design's own bench was 99.2% and 97.9% at the top, and 100% and 100% in
the lane.

Survivors
=========

Every survivor of the grade's draws is one of release 1.3's, matched by
file, line and kind. Only the controller's lines moved, by five, where the
folded ECOs added lines above ``queue_clear`` (line 254 in release 1.3's
base draw). ECO 1's 108 is now drawn at the top under the same number.
Top 98 (``u_match_in.load_enable_q`` without reset,
``rtl/pcr_match_in.v:86``) is no survivor this time, because the sign-off
command's own proof decided it equivalent. The survivors and their status
are given in the following table.

=====  ===  =================================  ==============================  ================================================
Level  No.  Line                               Change                          Status
=====  ===  =================================  ==============================  ================================================
Lane   97   ``rtl/pcr_lane.v:332``             ``product_valid`` not reset     proved equivalent (22 s)
Lane   104  ``rtl/pcr_lane.v:332``             ``square_valid`` not reset      open, undecided at 600 s
Top    3    ``rtl/pcr_edge_check.v:228``       ``check_context`` not reset     open, undecided at 600 s
Top    9    ``rtl/pcr_reg_bridge.v:82``        ``tag_known`` set in ``IDLE``   open, different only under a short control reset
Top    105  ``rtl/pcr_sprt_ctrl.v:259``        ``queue_clear`` not reset       proved equivalent (20 s)
Top    106  ``rtl/pcr_solver_datapath.v:471``  ``step > WRITE_RR`` stuck at 1  open, undecided at 600 s
Top    108  ``rtl/pcr_sprt_ctrl_bound.v:72``   ``computing`` stuck at 0        caught by ``make test-bound-computing``
=====  ===  =================================  ==============================  ================================================

``make mutant-proofs`` proved its list (lane 97, top 98 and 105) in 43 s,
and ``make mutant-proofs-bad`` found all three caught mutants different in
13 s. The bound unit test gave the following lines, first on ``rtl/`` and
then on a copy with mutant 108 (``make test-bound-computing
test-bound-computing-mutant``, under a second each)::

    bound_computing_tb: 0 errors
    bound_computing_tb: PASS
    bound_computing_tb: N 3 confidence 000001, computing 0 after setup, expected 1
    pass  bound_computing fails on mutant 108

Mutant 108 stays a survivor of the sign-off draw, because the unit test
drives the bound unit alone and is no bench of the sign-off configuration.

Patches
=======

The patches of top 105 and of the negative run's ``queue_clear`` mutant
applied only with an offset of five lines, since the fold moved the
controller. Both were made again for the same mutation at their present
lines. Every patch under ``tests/mutants`` now applies to ``rtl/`` at its
own lines.

``make mutant-patches`` checks this with a dry run of each patch and fails
on a patch that does not apply or applies only at another line. ``make
mutant-patches-bad`` adds one line at the top of a copy of the lane and
passes only when exactly the lane's three patches fail. On the two patches
before they were made again the check failed on both, naming the offset.
Both targets are part of ``make test``, take under a second together, and
``make test`` passed its 35 targets in 63 s.

Open
====

The four survivors of ``tests/mutants/open.txt`` were proved again with
``make mutant-proofs MUTANT_LIST=tests/mutants/open.txt MUTANT_BUDGET=600``
from 06:30 to 06:59 UTC (1,725 s, 1,653 s of it in the checker). The budget
was kept at 600 s each, because the RTL that their harnesses read is
unchanged since run mutant-proofs-2, which left the same results at
2,400 s. The results are given in the following table.

=========  =======================  ==========  ======  ======================================
Mutant     Harness                  Result      Time    Checker's last word
=========  =======================  ==========  ======  ======================================
lane 104   ``pcr_lane_synced``      undecided   568 s   ``square_valid`` differs under a
                                                        pairing that names do not give
top 3      ``pcr_front_synced``     undecided   552 s   ``check_context``, the same
top 9      ``pcr_top``              different   41 s    ``reg_ack`` in frame 28
top 106    ``pcr_solver_synced``    undecided   564 s   ``u_root.root[0]``, the same
=========  =======================  ==========  ======  ======================================

No test written from the specification tells any of them from the RTL, so
each stays open with the argument of run mutants-2:

* Lane 104 and top 3. The register without reset differs only in the first
  cycle of a later reset (lane 104) or until its first load after a reset
  (top 3), while every reader is held in reset or gated by a valid bit.
* Top 106. The root's registers differ in steps 0 to 16 and are loaded at
  step 16 before any read. The step counter can stall at step 15 for as long
  as the queue refuses a result, so no bound on the trace covers it.
* Top 9. The top's job was run again with a waveform output (5 s). The
  checker marks its trace incomplete, and in the part that it gives
  ``reg_rst_n`` is low for one tick of ``reg_clk`` at frame 17, with ``clk``
  ticking at the same rate. The specification holds ``reg_rst_n`` low for at
  least 4 ``reg_clk`` cycles (8 core cycles at 100 MHz), in which the core
  sees the request fall and drops its acknowledge, so this trace is outside
  the specified use. The job can hold neither a later reset to its minimum
  nor the clocks to their ratio. Only the tag of the first request after a
  control reset changes, and under the specified reset no acknowledge of an
  earlier request is left for it to reject.

Not run
=======

The layout checks of the sign-off, the sign-off command's other checks and
the proof of mutant 108 (``make mutant-proofs-eco1``, undecided in run
mutant-proofs-2) were not run. The arguments for the four open survivors
rest on reading the RTL and the specification's reset lengths.
