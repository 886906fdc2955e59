==========================================================
Run test-modes-1: shift and capture modes on a new layout
==========================================================

.. sectnum::

Run
===

The constraints gained a capture mode at both levels, shift lost its case
analysis on ``scan_en``, and the 83.33 MHz point got func and capture sets
of its own. The flow was given one merged constraint set per level
(``constraints/pcr_*.flow.sdc``) with ``scan_en`` and ``test_mode`` free, so
that the repair sees the paths of every mode, and both levels were laid out
again from it in five attempts at the top and one at the lane, at 8 threads
(about 3 minutes for the top from synthesis to GDS). Sign-off was run on
timing alone between attempts, and flat timing in all 12 runs. Each failure
is given below by class, with its cause and fix.

Failures by class
=================

Paths between the clocks in shift
---------------------------------

With ``scan_en`` free in shift, and the clocks asynchronous as before, its
input delay on ``clk`` also reaches the ``reg_clk`` registers and gates, and
the reverse. On release 1.4's layout sign-off's ``constrained`` check found
these crossings unbounded (83 scan enable pins from ``clk`` to ``reg_clk``
and 7,718 from ``reg_clk`` to ``clk``) once a false path took them out, and
the ``exceptions`` check found the two false paths matching no path. A
maximum delay of 10.0 ns cannot bound them, since the pin's own budget is
10.0 ns of the 40 ns shift period.

The tester shifts both clocks on one edge, so shift now times paths
between the clocks for setup at the shift period, with no maximum delay,
and keeps no hold check between them. A timing query on release 1.4's
layout with that hold check left in gave -1.09 ns at ff on the register
bridge's crossings, since the ``reg_clk`` tree reaches its registers at
0.66 to 0.76 ns and the ``clk`` tree at 1.1 to 2.2 ns. In shift every
register takes its scan input, every clock gate is open and no SRAM pin
takes data from the other clock, and capture pulses one clock at a time, so
no such hold is ever exercised (specification, section 7.5). ``scan_en``
has an input delay on each clock and is timed, setup and hold, at each
clock's own registers and gates.

================================  ===================  ===================
Check on ``pcr_top_100mhz``       Release 1.4 layout   Attempt 5
================================  ===================  ===================
constrained                       25 of 26 (FAIL)      26 of 26
exceptions                        2 of 3 (FAIL)        3 of 3
sdc                               33 of 33             33 of 33
================================  ===================  ===================

The lane's shift budget
-----------------------

Flat timing of release 1.4's layout in shift put ``scan_en`` at lane 1's pin
17.09 ns after that lane's mean clock arrival at ss, against the lane's
12.0 ns. The tree then had 37 levels. The lane's shift budget is now 20.0 ns
at every pin, which is the top's quarter period at its own pins and up to
another quarter across the top, and leaves the lane 19.64 ns. On the new
layout the scan enable reaches the four lanes 11.11 to 13.09 ns after their
mean arrival.

Test pins in the merged flow constraints
----------------------------------------

Attempt 1 gave -4.155 ns at global route. ``test_mode`` and ``scan_en`` had
their input delay on ``clk`` only, and their paths into the ``reg_clk``
reset and scan enable pins fell under the 10.0 ns bound between the clocks.
Attempt 2 gave ``scan_en`` a delay on each clock with a false path for the
other clock's, and left -0.228 ns after the clock tree: the scan enable of
the solver's clock gate, whose clock arrives 2.58 ns at ss against a mean of
5.91 ns, so that 5.0 ns from the mean left the tree about 1.3 ns. The flow
now gives ``scan_en`` 2.5 ns from the mean on both clocks, still far under
shift's 10.0 ns of 40.0 ns, and bounds ``test_mode``, which is static in
every mode, by a maximum delay of 10.0 ns like the resets it selects.

Port register spread
--------------------

Attempt 3 closed at +0.115 ns ss and +0.077 ns ff, but sign-off's port
register check found two matcher registers 0.514 ns ahead of the mean at ss,
against 0.5 ns. The 0.25 ns advance that release 1.4 asked of the tree for
these registers is now 0.20 ns (attempt 4).

Chain 2 at 83.33 MHz
--------------------

The release 1.5 review (finding H4) found that ``scan_in[2]`` and
``scan_out[2]`` have 6.0 ns at 83.33 MHz against 5.0 ns in the grade, while
``reg_clk`` keeps its 20 ns period, so that point leaves chain 2 less time.
The flow constraints give chain 2 6.0 ns (attempt 5).

Results
=======

The attempts are given in the following table (the flow's own figures,
setup at ss and hold at ff, final stage).

=========  ========  ========  ==============================================
Attempt    Setup     Hold      Outcome
=========  ========  ========  ==============================================
1          -4.155    --        Stopped at global route, test pins across clocks
2          -0.228    +0.101    Stopped after the tree, scan enable of a gate
3          +0.115    +0.077    Port register spread 0.514 ns at sign-off
4          +0.138    +0.080    Clock checks pass; superseded by attempt 5
5          +0.099    +0.108    Sign-off timing passes in every mode at both points
=========  ========  ========  ==============================================

The lane closed in one attempt at +0.176 ns ss and +0.095 ns ff in the
flow, and its sign-off gave +0.400 and +0.078 ns. On attempt 5 sign-off's
timing checks (slack, clocks, electrical, constrained, exceptions, sdc) pass
on both levels at both operating points in all three modes, and flat timing
passes in all 12 runs: setup +0.099 ns at ss in func and capture and
+16.800 ns in shift at the grade, +1.292 ns in func and capture at
83.33 MHz, hold +0.084 ns at ff in every mode.

The scan enable tree of the top is given in the following table, from a
timing query of each final layout with the shift constraints.

===================================  ===================  ===================
Figure                               Release 1.4          Attempt 5
===================================  ===================  ===================
Buffers and inverters                844                  821
Levels                               37                   14
Sink pins                            7,805                7,805
Worst setup slack from ``scan_en``   +11.99 ns (ss)       +23.00 ns (ss)
Worst hold slack from ``scan_en``    +0.08 ns (ff)        +0.20 ns (ff)
===================================  ===================  ===================

Not checked
===========

Release 1.4's scan enable figures are from a query with the shift
constraints of release 1.5; release 1.4 itself was not signed off in that
mode. The query script is not part of the project's checks. The lane's
``rst_n`` is reported and not judged by flat timing in func and capture,
where the top delivers it to lane 0 8.24 ns after that lane's mean arrival,
beyond the lane's 6.5 ns input budget; only the whole path is held there, by
flat setup and the top's sign-off through the lane's view.
