===================================================
Run power-1: where the workload power goes
===================================================

.. sectnum::

Run
===

Release 1.0 signs off at 163.6 mW on the workload (func, tt_025C_1v80, run
release-2), and release 1.1 aims at 145 mW. This run splits that figure by
cell class, unit and register bank, and measures how busy each unit, bank
and SRAM port is on the workload, so that the saving of each clock-gating or
clock-stopping measure can be worked out before any RTL changes.

Two targets were run on commit 79b7ef2, whose RTL, testbench and frames are
those of release 1.0:

* ``make power-breakdown POWER_SIGNOFF=<release-2 build>/signoff`` reads the
  per-instance power tables of run release-2 (``power/instances.tsv`` of
  both levels) with the final netlists that they were computed on, and
  writes ``build/power/breakdown.txt`` in 21 s.
* ``make activity`` runs the sign-off bench's workload run
  (``+test=workload +period_ns=12``) on the RTL with
  ``tests/power/pcr_activity_probe.sv`` bound into ``pcr_top`` and writes
  ``build/power/activity.txt`` in under a second, on one thread. The bench
  itself ends with ``BENCH PASS``.

Both outputs are kept unedited in ``runs/reports/power/power-1.txt``. No
RTL or layout was changed, and no measure below was built or signed off.

Power by class
==============

The breakdown finds the clock tree by tracing the nets that ``clk`` and
``reg_clk`` reach through buffers, inverters and clock gates, and takes the
rest of the classes from the cells' Liberty. Its parts add up to the
report's ``power_mw`` within 0.001 mW. The top's own cells and one lane are
given in the following table.

==================  ========  =========  =========  ==========
Class               Top (mW)  Top cells  Lane (mW)  Lane cells
==================  ========  =========  =========  ==========
SRAM macros         30.03     8          --         --
Clock tree          12.27     2,046      1.85       178
Clock gates         0.09      38         0.01       1
Registers           13.66     7,728      4.32       1,087
Combinational       18.72     53,794     4.04       7,883
Fill, tap, antenna  0.00      372,797    0.00       16,341
Total               74.77     436,411    10.22      25,490
==================  ========  =========  =========  ==========

The total at the top is made up as follows.

=====================================  =============  ======
Part                                   Count x mW     mW
=====================================  =============  ======
Top's own cells and SRAM Liberty                      74.77
``pcr_lane``, from its own run         4 x 10.216     40.86
SRAM adder of the limits               8 x 6.000      48.00
Total                                                 163.63
=====================================  =============  ======

The sign-off report gives the same split (clock 12.36, sequential 13.66,
combinational 18.72 mW at the top, and 1.85, 4.32, 4.04 mW in the lane).
Counted by cell name instead, the top's clock tree would be 13.2 mW and its
combinational cells 17.8 mW. By name there are 5,000 ``clkbuf`` and
``clkinv`` cells at 13.18 mW, but 2,960 of them (0.92 mW)
drive data nets as repair buffers, and 6 plain buffers and inverters
(``antload``, 5 uW) sit on clock nets. Traced by net, 0.92 mW moves from the
clock tree to combinational. The lane's figures agree either way within
0.06 mW. SRAM (30.0), registers (13.7), the top's own total (74.8) and the
lane's 10.2 mW are as before.

SRAM ports
==========

The kit's Liberty gives each SRAM clock pin one energy for every state of
``csb`` and ``web``, 13.81 pJ on each edge of a 512x32 macro and 9.59 pJ on
a 256x32 macro. A port therefore costs the same at 12 ns whether it is
selected or not. The split of each bank and its use on the workload are
given in the following table.

=========================  ===========  ===========  ==============  ==============
Bank                       Port 0 (mW)  Port 1 (mW)  Port 0 in use   Port 1 in use
=========================  ===========  ===========  ==============  ==============
``u_match_store.u_bank*``  2.301        2.301        0.531           0.833
``u_hyp_queue.u_bank*``    1.598        1.598        0.023           0.000
=========================  ===========  ===========  ==============  ==============

Each row holds for every bank of its unit, since the banks of a unit share
their selects, which the probe checks. The three match banks cost 14.00 mW
and the five queue banks 16.03 mW, with 0.06 and 0.01 mW per bank in output
switching and leakage.

Power by unit
=============

A register, clock gate or macro carries its unit in its name. A flat cell
is shared out by the registers, gates and macros that its outputs reach, or
by its sources where it reaches none (the broadcast and hypothesis buses to
the lanes). A clock tree cell is shared out by the sink pins below it, a
clock gate counting as one pin. The top's units are given in the following
table, in mW.

=================  =====  ==========  =========  =============  =====
Unit               SRAM   Clock tree  Registers  Combinational  Total
=================  =====  ==========  =========  =============  =====
``u_hyp_queue``    16.03  0.96        0.14       0.13           17.28
``u_match_store``  14.00  0.36        --         0.43           14.79
``u_edge_check``   --     4.03        5.00       5.03           14.07
``u_solver``       --     1.83        2.50       7.85           12.23
``u_stream``       --     0.62        1.02       4.42           6.06
``u_sprt_ctrl``    --     1.33        1.40       0.10           2.84
``u_match_in``     --     0.99        1.10       0.16           2.25
``u_regs``         --     0.79        1.03       0.02           1.84
``u_sampler``      --     0.47        0.77       0.55           1.80
``u_pose_out``     --     0.38        0.51       0.00           0.89
other              --     0.51        0.19       0.02           0.72
=================  =====  ==========  =========  =============  =====

Other is the register bridge, the two reset synchronizers and the tree up to
the lanes' clock pins. The clock gates (0.09 mW) are included in the totals.
The combinational share of ``u_stream`` is mostly the repeaters of the
96-bit broadcast to four lanes. The lane's stages are given in the following
table, in mW for one instance.

===================  ==========  =========  =============  =====
Stage                Clock tree  Registers  Combinational  Total
===================  ==========  =========  =============  =====
Multiply             0.43        1.40       2.62           4.44
Input registers      0.76        1.47       0.21           2.44
Squares              0.16        0.35       0.74           1.26
Hypothesis           0.30        0.53       0.00           0.83
Row sums             0.08        0.31       0.33           0.73
Compare and test     0.07        0.15       0.11           0.32
Results, valid bits  0.05        0.11       0.04           0.20
===================  ==========  =========  =============  =====

Workload activity
=================

The probe counts, at each of the 37,583 rising edges of ``clk`` in the
workload run, whether each item below is active. The frame phases take
0.100 of the cycles in load, 0.762 in run, 0.083 in drain and 0.056 in
output. The main items are given in the following table, as fractions of
all cycles.

=====================================  ====  ======  ========================  ========
Item                                   Bits  Clock   Counted when              Fraction
=====================================  ====  ======  ========================  ========
Match banks, port 0 (each of 3)        32    clk     ``csb0`` low              0.5313
Match banks, port 1 (each of 3)        32    clk     ``csb1`` low              0.8332
Queue banks, port 0 (each of 5)        32    clk     ``csb0`` low              0.0230
Queue banks, port 1 (each of 5)        32    clk     ``csb1`` low              0.0000
``u_lane0`` to ``u_lane3`` busy        --    gate    ``res_idle`` low          0.784, 0.756, 0.742, 0.716
Lane ``in_hyp``, ``in_llr_*``          204   none    ``in_load``               0.0015 to 0.0016
Lane ``in_match``                      96    none    ``in_valid``              0.8332
``u_match_in.in_data``                 96    none    transfer at the pins      0.0817
``u_match_in.wr_data``, ``wr_addr``    105   none    ``take``                  0.0817
``u_match_in.skid_data``               96    none    skid load                 0.0000
``u_stream.capture_data``              96    none    ``read_pending``          0.8332
``u_stream.bc_data``                   96    none    ``capture_valid``         0.8332
``u_sampler``                          --    gate    gate enable               0.7507
``u_edge_check``                       --    gate    gate enable               0.7453
``u_solver``                           --    gate    gate enable               0.7445
``u_solver.u_datapath.triple``         288   gate    ``accept``                0.0172
``u_sprt_ctrl`` lane results           --    none    any ``res_valid``         0.0062
``u_sprt_ctrl.best_word``              156   gate    gate enable               0.0003
``u_hyp_queue.head_data``              156   gate    ``read_pending``          0.0064
``u_hyp_queue.hyp_data``, ``hyp_llr``  204   gate    ``consume``               0.0062
``u_hyp_queue`` shadows (each)         156   gate    ``grant[n]``              0.0015 to 0.0016
``u_pose_out.pose_data``               112   none    a field is written        0.0008
``u_regs`` live registers              235   none    ``write``                 0.0000
``u_regs`` run copies                  234   gate    ``cfg_copy``              0.0002
=====================================  ====  ======  ========================  ========

A clock of "none" means that the bank is clocked in every cycle, with or
without an enable in front of its D pins. The queue was written 624 times
(104 hypotheses a frame) and read 240 times, and the lanes took 234
hypotheses (39 a frame, 35 of them with a counted result), so 62% of
the hypotheses that the sampler, edge check and solver produce are dropped
when the queue is cleared.

Against the gate-level activity of run release-2, which is the high time
of each net over the same run, the probe's counts agree to four places, as
the following table shows.

==============================  ==============  ====================================
Item                            Probe (RTL)     Release-2 netlist
==============================  ==============  ====================================
Queue bank 0, port 0 selected   864 of 37,583   ``csb0`` high 0.977011, so 0.0230
Match bank 0, port 0 selected   0.5313          ``csb0`` high 0.468749, so 0.5313
Match bank 0, port 1 selected   0.8332          ``csb1`` high 0.166804, so 0.8332
``u_lane0`` busy                0.7842          ``res_idle`` high 0.215776, so 0.7842
``u_lane0`` loads               62, 0.00165     ``hyp_load`` high 0.00164968
==============================  ==============  ====================================

Savings by arithmetic
=====================

Each saving below is the power of the clocked part times the fraction of
cycles in which it would be stopped, from the tables above and the bank
table of ``runs/reports/power/power-1.txt``. It assumes that a stopped
register or macro pin spends nothing, and leaves out the new clock gates
themselves (the top's 38 gates cost 0.09 mW today) and the tree above
them. The measures are given in the following table.

===  ================================================================  =======================  ====
No.  Measure                                                           Basis                    mW
===  ================================================================  =======================  ====
1    Stop ``clk1`` of the five queue banks, whose port 1 is tied off   5 x 1.598 x 1.000        7.99
2    Gate ``clk0`` of the queue banks with their select                5 x 1.598 x 0.977        7.81
3    Gate ``clk0`` of the match banks with their select                3 x 2.301 x 0.469        3.24
4    Gate ``clk1`` of the match banks with the stream's select         3 x 2.301 x 0.167        1.15
5    Gate each lane's ``in_hyp``, ``in_llr_*``, ``in_residual_limit``  4 x 1.374 x 0.998        5.49
     and ``in_match_count`` with ``hyp_load``
6    Gate each lane's ``in_match`` while it takes no match             0.841 x (4 - 2.997)      0.84
7    Gate ``u_match_in``'s data banks in the load phase                0.670 x 0.900 + 0.660 x  1.80
                                                                       0.918 + 0.587
8    Gate ``u_regs``' live registers with ``write`` and                1.551 + 0.191 x 0.940    1.73
     ``served_rdata`` with ``serve``
9    Gate ``u_sprt_ctrl``'s result, sum and frame registers            1.091 x 0.994 + 0.212    1.30
10   Gate ``u_pose_out.pose_data`` and ``pose_inliers``                0.804 x 0.999            0.80
11   Gate ``u_stream``'s capture and broadcast banks                   1.509 x 0.167            0.25
===  ================================================================  =======================  ====

Measures 1 to 11 add up to 32.4 mW, which would take the workload from
163.6 to about 131 mW. The four SRAM measures alone give 20.2 mW (143.4 mW),
and measures 1, 5 and 7 to 11 give 19.4 mW (144.3 mW) without gating a port
that is in use.

A larger saving lies in the front end. The sampler, edge check and solver
(28.1 mW together) run behind their clock gates in 0.75 of all cycles, but
only 38% of what they produce is scored. Holding them while the queue
already holds a few hypotheses would cut up to 0.625 x 28.1 = 17.6 mW. The
lanes would score the same hypotheses in the same order as long as the
queue never runs empty, but ``TRIPLE_COUNT``, ``EDGE_FAILS`` and
``SOLVED_COUNT`` would read lower, so this is a change of the specification
and of the architecture, to be reviewed before the RTL.

Conclusions
===========

* The queue's port 1 is never selected and its port 0 is selected in 2.3%
  of cycles, yet the five queue banks cost 16.0 mW, because the Liberty
  charges every clock edge. Stopping and gating their clocks (measures 1
  and 2) saves 15.8 mW, the most of any measure.
* The match banks are in use in 53% (port 0) and 83% (port 1) of cycles,
  so gating them saves 4.4 mW.
* Among register banks, the lanes' hypothesis input registers load in 0.15%
  of cycles but are clocked in every cycle, which costs 5.5 mW over four
  lanes. The free-running banks of the match input, register file,
  termination controller and pose output load in under 10% of cycles and
  gating them saves 5.6 mW. A free-running bank of 96 bits costs 0.6 to 0.8 mW
  with its share of the tree, while the gated banks of 156 bits (queue
  head and shadows, ``best_word``) cost 0.02 to 0.07 mW.
* The lanes are busy in 72% to 78% of cycles, ``u_lane3`` least, because
  the arbiter grants the lowest free lane first. Their datapath registers
  are already gated while they are idle, so an idle lane spends only on its
  input registers and the tree above its gate.
* The front end produces 2.7 times the hypotheses that the lanes score.

Not run and not checked
=======================

* The SRAM figures rest on the kit's typical Liberty, which has no state
  dependence, so the SRAM savings are savings of the sign-off figure. What
  a deselected cycle costs in the macro itself is not modelled, and the
  SRAM savings are estimates.
* The activity comes from runs without cell delays, so glitch power is left
  out, as in the sign-off figure.
* The unit shares of flat cells are an attribution by fan-out, not a
  measurement. The class totals and the bank figures of registers are exact
  sums of the instance table.
* No measure was built. Each needs RTL behind ``pcr_clock_gate``, new
  equivalence and sign-off runs, and for measures 5 and 6 a new lane. An
  SRAM clock gate adds insertion delay before the macro's clock pin, and
  gating ``u_match_in.in_data`` must keep the 0.35 ns early clock of the
  matcher's capture registers (run pcr_top-route-3).

Checks seen to fail
===================

The breakdown was run once on a copy of the release-2 tables whose
``report.json`` gave 1 mW more, and once with the lane's netlist in place of
the top's. Both failed:

.. code-block:: text

   power_breakdown: the breakdown misses the report's power by -1.000 mW
   power_breakdown: clock port reg_clk is not a port of pcr_lane

``make activity`` was run once on a copy of the RTL in which
``u_hyp_queue.u_bank4`` was selected on writes only. The bench hit its
watchdog and the probe reported the disagreement, so the target failed:

.. code-block:: text

   ACTIVITY ERROR the queue banks disagree on their selects
   FAIL  activity (build/power/activity.log)
