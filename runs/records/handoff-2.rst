=======================================================
Run handoff-2: hand-off SDC against the working SDC
=======================================================

The stand-alone hand-off SDC of release 1.0 gave the top an input setup
slack of +1.333 ns at ss, where the working SDC gives +1.014 ns, so a parent
budgeting from it was promised 0.32 ns that the block does not have. The
generator and the read-back were changed, and the hand-off of layout E
(pcr_top final DEF 7e9d9499b93f, pcr_lane final DEF 01b94a220e50, the
layouts of release 1.0) was built again on 3 threads. No layout stage was
rebuilt.

The steps are given in the following table.

===============================  ======  ==========================================
Step                             Time    Result
===============================  ======  ==========================================
handoff-sdc                      22 s    12 SDC files written
handoff                          3 s     46 files gathered
handoff-check                    21 s    pass, 12 timing sessions and 2 GDS reads,
                                         no port slack above the working SDC's
handoff-check-bad-sdc            24 s    pass, the read-back failed on the edited
                                         file alone
handoff-check on the release     21 s    fail, 36 of 48 port slacks optimistic,
1.0 SDC                                  in all 12 sessions
integration-tables               3 s     Table 4 of the integration notes written
                                         again
===============================  ======  ==========================================

Cause
=====

The working SDC counts each port delay from the register that
``at_mean_arrival`` names, the one nearest the mean clock arrival. The timer
launches an input at that register's late arrival for setup and at its early
arrival for hold, each with the 5% derates. Every input path of the lane at
ss under the working SDC starts from that register's late arrival, for
example:

.. code-block:: text

   0.404    2.490 ^ clkbuf_leaf_15_clk/X (sky130_fd_sc_hd__clkbuf_4)
   0.001    2.491 ^ in_hyp[122]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   8.000   10.491 v input external delay

The generator wrote the mean arrival instead, 2.372 ns here, so the
hand-off figure was ``-max 10.372``. The difference of 0.119 ns is the
lane's input setup optimism in the table below, and at the top's 6.5 ns
insertion delay it grows to 0.32 ns. Input hold lost the same amount on the
early side. Outputs were nearly right by chance, because the timer captures
them at the early arrival and then adds the reconvergence credit of the tree
that the launching register shares with the reference register:

.. code-block:: text

  -0.360   13.893   clock uncertainty
   0.114   14.008   clock reconvergence pessimism
  -8.000    6.008   output external delay

The early arrival of 2.253 ns plus 0.114 ns lies within 0.005 ns of the mean,
so the lane's output slacks differed by only +0.004 ns. At the top the credit
is smaller against the spread, and output setup was 0.193 ns optimistic at ss.

Fix
===

``scripts/handoff_sdc.tcl`` now asks ``at_mean_arrival`` for the reference
register of each clock and reads its early and late arrival in the same
session. The late arrival is added to a maximum input delay and taken from a
minimum output delay, and the early arrival is added to a minimum input delay
and taken from a maximum output delay. Each figure is rounded to the
picosecond on the pessimistic side. The reference register and its arrivals
stand in the header of every file:

.. code-block:: text

   #   clock       early     late   register
   #   clk         6.173    6.823   u_edge_check.triple[129]$_DFFE_PP_/CLK
   #   reg_clk     1.869    2.065   u_reg_bridge.held_wdata[27]$_DFFE_PP_/CLK

The figures are measured on the layout that the generator reads, so a
rebuilt layout gets its own.

An ideal edge at the port shares no clock tree with the block, and neither
does a register of the parent, so the hand-off SDC cannot carry the
reconvergence credit of the outputs. Its output slacks are therefore lower
than the working SDC's by that credit. A one-off report of the working SDC's
worst path to every output at ss, not kept, gave a credit of 0.108 to
0.262 ns over the top's 164 outputs and 0.114 ns at each of the lane's 24.

Check
=====

``scripts/handoff_check.tcl`` compares the worst input and output slack for
setup and for hold under the hand-off SDC with those of the working SDC on
the routed layout, and fails when a hand-off slack is higher by more than
0.02 ns. Lower slacks pass. The read-back lines of this run are kept in
``runs/reports/handoff/readback-handoff-2.txt``, for example:

.. code-block:: text

   pcr_top func slow  slack setup 0.132 hold 0.288 ns; ports input_setup 1.013
                      (working 1.014, -0.001), input_hold 0.510 (working 0.510,
                      +0.000), output_setup 1.050 (working 1.188, -0.138),
                      output_hold 0.747 (working 0.886, -0.139)

``make handoff-check-bad-sdc`` copies the hand-off folder, moves every input
delay of ``pcr_top.func.slow.sdc`` by 0.05 ns in the block's favour (maximum
down, minimum up), writes the MANIFEST again and runs the read-back on the
copy. The read-back failed on that file and on no other:

.. code-block:: text

   pcr_top func slow  FAIL input_setup 1.063 ns under the hand-off SDC against
                      1.014 ns under the working SDC, 0.049 ns optimistic
   pcr_top func slow  FAIL input_hold 0.560 ns under the hand-off SDC against
                      0.510 ns under the working SDC, 0.050 ns optimistic
   handoff-check-bad-sdc: the read-back failed on the optimistic
                      pcr_top.func.slow.sdc alone

The SDC of release 1.0, written again on the same layout by the generator of
that release, failed the new read-back in every session, with 36 of the 48
port slacks more than 0.02 ns optimistic. Its lines are kept in
``runs/reports/handoff/release-1.0-sdc-handoff-2.txt``, and those of the
negative run in ``runs/reports/handoff/bad-sdc-handoff-2.txt``.

Port slacks
===========

The worst port slacks under the working SDC, the release 1.0 hand-off SDC and
the new hand-off SDC are given in the following table, in ns. A positive
difference is optimism of the hand-off SDC.

========  =====  ======  ============  =======  ============  ======  ========  ======
Level     Mode   Corner  Item          Working  Hand-off 1.0  Diff.   Hand-off  Diff.
========  =====  ======  ============  =======  ============  ======  ========  ======
pcr_top   func   ss      input_setup   1.014    1.333         +0.319  1.013     -0.001
pcr_top   func   ss      input_hold    0.510    0.609         +0.099  0.510     +0.000
pcr_top   func   ss      output_setup  1.188    1.381         +0.193  1.050     -0.138
pcr_top   func   ss      output_hold   0.886    0.969         +0.083  0.747     -0.139
pcr_top   func   tt      input_setup   2.509    2.682         +0.173  2.509     +0.000
pcr_top   func   tt      input_hold    0.215    0.267         +0.052  0.214     -0.001
pcr_top   func   tt      output_setup  2.537    2.635         +0.098  2.461     -0.076
pcr_top   func   tt      output_hold   0.447    0.448         +0.001  0.349     -0.098
pcr_top   func   ff      input_setup   2.988    3.101         +0.113  2.988     +0.000
pcr_top   func   ff      input_hold    0.105    0.141         +0.036  0.105     +0.000
pcr_top   func   ff      output_setup  2.970    3.032         +0.062  2.919     -0.051
pcr_top   func   ff      output_hold   0.265    0.267         +0.002  0.200     -0.065
pcr_top   shift  ss      input_setup   20.306   20.625        +0.319  20.305    -0.001
pcr_top   shift  ss      input_hold    0.438    0.536         +0.098  0.437     -0.001
pcr_top   shift  ss      output_setup  25.896   25.965        +0.069  25.634    -0.262
pcr_top   shift  ss      output_hold   0.886    0.969         +0.083  0.747     -0.139
pcr_top   shift  tt      input_setup   24.646   24.819        +0.173  24.646    +0.000
pcr_top   shift  tt      input_hold    0.215    0.267         +0.052  0.214     -0.001
pcr_top   shift  tt      output_setup  27.600   27.698        +0.098  27.524    -0.076
pcr_top   shift  tt      output_hold   0.447    0.448         +0.001  0.349     -0.098
pcr_top   shift  ff      input_setup   26.363   26.476        +0.113  26.363    +0.000
pcr_top   shift  ff      input_hold    0.105    0.141         +0.036  0.105     +0.000
pcr_top   shift  ff      output_setup  28.290   28.353        +0.063  28.240    -0.050
pcr_top   shift  ff      output_hold   0.265    0.267         +0.002  0.200     -0.065
pcr_lane  func   ss      input_setup   1.350    1.469         +0.119  1.350     +0.000
pcr_lane  func   ss      input_hold    0.441    0.559         +0.118  0.440     -0.001
pcr_lane  func   ss      output_setup  1.908    1.912         +0.004  1.793     -0.115
pcr_lane  func   ss      output_hold   0.913    0.917         +0.004  0.798     -0.115
pcr_lane  func   tt      input_setup   2.405    2.469         +0.064  2.405     +0.000
pcr_lane  func   tt      input_hold    0.196    0.259         +0.063  0.195     -0.001
pcr_lane  func   tt      output_setup  2.699    2.725         +0.026  2.661     -0.038
pcr_lane  func   tt      output_hold   0.388    0.415         +0.027  0.351     -0.037
pcr_lane  func   ff      input_setup   2.790    2.832         +0.042  2.790     +0.000
pcr_lane  func   ff      input_hold    0.109    0.151         +0.042  0.108     -0.001
pcr_lane  func   ff      output_setup  3.036    3.054         +0.018  3.011     -0.025
pcr_lane  func   ff      output_hold   0.224    0.241         +0.017  0.199     -0.025
pcr_lane  shift  ss      input_setup   25.350   25.469        +0.119  25.350    +0.000
pcr_lane  shift  ss      input_hold    0.441    0.559         +0.118  0.440     -0.001
pcr_lane  shift  ss      output_setup  25.734   25.738        +0.004  25.619    -0.115
pcr_lane  shift  ss      output_hold   0.913    0.917         +0.004  0.798     -0.115
pcr_lane  shift  tt      input_setup   26.405   26.469        +0.064  26.405    +0.000
pcr_lane  shift  tt      input_hold    0.196    0.259         +0.063  0.195     -0.001
pcr_lane  shift  tt      output_setup  26.654   26.680        +0.026  26.616    -0.038
pcr_lane  shift  tt      output_hold   0.388    0.415         +0.027  0.351     -0.037
pcr_lane  shift  ff      input_setup   26.790   26.832        +0.042  26.790    +0.000
pcr_lane  shift  ff      input_hold    0.109    0.151         +0.042  0.108     -0.001
pcr_lane  shift  ff      output_setup  27.020   27.038        +0.018  26.995    -0.025
pcr_lane  shift  ff      output_hold   0.224    0.241         +0.017  0.199     -0.025
========  =====  ======  ============  =======  ============  ======  ========  ======

The release 1.0 column is the read-back of run release-2, which this run
repeated on the same layouts with identical figures. Every hand-off slack is
now at or below the working SDC's within 1 ps of rounding. The worst slack
of a session changes only where a port path sets it. The top's stays at
+0.132 ns setup at ss and +0.071 ns hold at ff, both inside the block, and
the lane's hold at ss falls from +0.559 to +0.440 ns with its input hold.

Not run
=======

No layout was rebuilt and no sign-off run was made. The release 1.1 layout
will change every figure above, and the read-back must be run on it again.
The hand-off SDC was read back only by the timer that wrote it. The
reconvergence credit was measured once at ss and is not checked by any
target.
