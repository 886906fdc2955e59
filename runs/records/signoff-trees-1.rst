==================================================================
Run signoff-trees-1: the designed-tree layout through sign-off
==================================================================

Cause
=====

Run clock-trees-1 left the top of the designed-tree layout without sign-off:
the workload on its final netlist failed in sign-off's gate-level run
(review J20), and the project's equivalence check gave no answer on the
netlists with split clock gates at either level (review J19). This run
finds and fixes both and takes both levels through sign-off at both
operating points with ``--record``. The layout is that of run clock-trees-1
up to the top's final stage; only the final stage and the GDS are made
again.

J20: the gate-level workload
============================

The activity run of sign-off's power check, repeated alone
(``signoff run signoff/pcr_top_100mhz.toml --only power``), failed in the
solver test in 8 s as well as in the workload: ``FLAGS`` read 0x10 and the
solver found no pose. The following was run and read.

* Sign-off's equiv check on the top passed in 86 s, so the final netlist
  equals the synthesized one in function.
* The project's simulator ran the solver test on the flow's netlists
  (``build/pcr_top/final.v`` with the lane's), with the kit's cell models,
  both with unit delays and with none: it passed, with 877 and 2,797 run
  cycles as the RTL gives; sign-off's run gave 917 and 2,837.
* Sign-off's flattened netlist, built again with the simulator of its
  gate-level run, with every copy of a split gate joined to its gate's
  output, failed the same way, so the split gates were not the cause.
* A probe printed the top's 7,454 registers of the edge check, solver,
  sampler, queue, registers, sequential test and ports at every cycle in
  both simulations. The first difference was at cycle 340, in
  ``u_edge_check.triple[175]``, whose data path selects its own value in
  that cycle in both.
* In sign-off's flattened netlist that register's output net also carried
  lane 0's ``scan_out`` and the port ``scan_out[3]``. In the DEF the port
  stands on net ``net158`` (after the output buffer), and a second net named
  ``scan_out[3]`` joins lane 0's scan output to the first register of its
  top segment: the scan stitching moved the port to the segment's end and
  left the lane on the net of the port's name. Read by that name, the port,
  the segment's last register (through its buffers) and the lane's output
  (tied low in the lane's RTL) became one net with two drivers. Chains 4 to
  6 had the same.

The final stage now renames a net that bears a port's name but is not on
that port, as the netlist writer names it (``net_scan_out_3_`` to
``net_scan_out_6_``), and ``scripts/def_port_nets.py`` fails on any such
net. That check failed on the routed top's DEF of run clock-trees-1 (four
nets) and fails on a lane DEF with one port moved off its net
(``make def-port-nets-bad``); it passes on both final DEFs of this run.
With the rename alone, the workload of sign-off's power check passes on
the final netlist (``--only power``); its figure of that run left out the
lanes' power and is not comparable (see Sign-off below).

J19: the equivalence check on split gates
=========================================

The checker pairs no copy of a clock gate with its gate, and gave no
answer within 900 s on either level. ``clock_gates: as_enables`` was tried
on the lane and gave no answer either (no relation between the registers
was found). Ahead of each proof, ``scripts/merge_gate_copies.py`` now
traces each copy's clock, enable and test enable through buffers, inverter
pairs and copies already merged, and where all three reach its gate's own
it replaces the copy by a clock buffer from the gate's output. A copy that
does not match stops the check without an answer; a lane netlist with one
copy's enable moved to another gate's is refused
(``make merge-gate-copies-bad``).

=====================  ============================  ===================
Check                  Result                        Time
=====================  ============================  ===================
equiv-lane             proved, 151 copies of 3       8 s
                       gates merged
equiv-top              proved, 1,629 copies of 49    67 s
                       gates merged; 2,180 compare
                       points, 1,858 macro pins
equiv-fault-lane       the changed gate found        --
equiv-fault-top        no answer (exit 2): FAIL      117 s
=====================  ============================  ===================

The top's fault case changes the middle ``nand2_1`` of the netlist, which
now lies in the edge check's area multiplier. The checker's diagnosis finds
13 failing points at ``u_edge_check.u_area_q.product[19]`` and beyond, with
values, but leaves them unchecked and finds no relation between the
registers, so it gives no answer. A job that adds the reset
(``rst_n`` and ``reg_rst_n`` low for 4 cycles) proves the good netlist in
37 s but gives no answer on the fault in 900 s either. The fault case
stays a listed miss; the draw of the changed gate was not changed.

Clock slew at the top
=====================

The top's first sign-off on this layout, after the rename, passed every
check that ended before it was stopped (lock, design, size, structure,
bench, coverage, grid, placement, crossings, antenna, slack, corners,
macros, power, exceptions, constrained, sdc, gatesim, ir, routing, equiv,
mutants, lvs) but failed ``clocks``: 750 of 8,090 register clock pins at
tt had more than 150 ps of slew, up to 198 ps at
``u_regs.cfg_residual_limit[27]``. Every one sat behind a clock gate copy of
the largest size (``sdlclkp_4``) driving its group of 9 to 15 registers
directly; the routed ECO stage had listed 147 such copies as having no
larger cell (review J6). The stage now gives each such copy a
``clkbuf_8`` at the centre of its group's clock pins. That run was stopped
before its DRC, rtl, levels and record checks, since the layout was to
change.

The first form of the edit named the new buffers and nets after their
gate, bus index and all; a name such as
``u_hyp_queue.g_shadow[0]...`` reached sign-off's parasitics with an
escape that its timer refused (STA-1670), which stopped every timing check
of the next run at once. The names now keep letters, digits, dots and
underscores only.

================================  ==============  ==============
Top, flow figures                 Before the      With buffered
                                  buffers         copies
================================  ==============  ==============
Worst register clock slew, ss     0.337 ns        0.219 ns
Register clock pins over          1,295           0
0.245 ns at ss
Setup, final stage, ss            +0.121 ns       +0.071 ns
Hold, final stage, ff             +0.105 ns       +0.105 ns
Cells added / resized by the ECO  --              363 / 767
================================  ==============  ==============

Sign-off
========

Both levels were run through sign-off with ``--record`` (``make
signoff-lanes`` and ``make signoff-tops``), the lanes on the layout of run
clock-trees-1, the top on the layout with the buffered gate copies and the
output delay cells (ECO stage of commit 307ac3c).

===========================  ============  ============  ==================
Configuration                Verdict       Checks        Figures
===========================  ============  ============  ==================
pcr_lane_100mhz              SIGNOFF PASS  28 passed     setup +0.224,
                                                         hold +0.097 ns;
                                                         11.361 mW
pcr_lane (83.33 MHz)         SIGNOFF PASS  28 passed     figures unchanged
                                                         from clock-trees-1
pcr_top_100mhz               SIGNOFF FAIL  29 passed,    setup +0.284,
                                           goals failed  hold +0.106 ns;
                                                         185.29 mW; clock
                                                         slew 131.5 ps at tt
pcr_top (83.33 MHz)          SIGNOFF FAIL  29 passed,    setup +1.130,
                                           goals failed  hold +0.106 ns;
                                                         154.97 mW
===========================  ============  ============  ==================

The top fails one item at each point: the power goal of the locked limits,
185.29 mW against at most 174 mW at 100 MHz and 154.97 mW against 145 mW at
83.33 MHz (release 1.5: 167.0 and 139.7 mW). Clock power at 100 MHz is
29.13 mW against release 1.5's 17.4 mW: the 1,684 gate copies and their
latches toggle with the clock every cycle where release 1.5 had 49 gates,
and the 147 buffers behind copies and the deeper leaves add to it. The
lanes add 4 x 1.35 mW. The power check alone, run earlier on the top
before the buffers (``--only power``), gave 139.22 mW, but it counted no
lane power, since the lanes' reports did not match their GDS of that
moment; that figure is not comparable. Everything else passes: function,
equiv and rtl, gatesim with the workload, crossings, DRC, LVS, antenna,
IR drop, slack and clocks in all three modes at all three corners, and
the levels check against the lanes' runs.

The figures are recorded in ``runs/signoff.csv``. Excerpts:
``runs/reports/pcr_lane/signoff-signoff-trees-1-100mhz.txt`` and
``-83mhz.txt``, ``runs/reports/pcr_top/signoff-signoff-trees-1-100mhz.txt``
and ``-83mhz.txt``; worst paths of every mode at 100 MHz:
``runs/reports/pcr_top/worst-paths-signoff-trees-1.txt``.

Other checks of this run
========================

Run on the same layout, from commit 307ac3c:

================================  ===========================================
Check                             Result
================================  ===========================================
flat-timing                       12 runs pass, every lane budget met; setup
                                  +0.041 ns (100 MHz func, capture), +0.741
                                  ns (83.33 MHz), +17.209 ns (shift); hold
                                  +0.099 ns at ff
flat-timing-bad-budget            fails as it must on the tightened scan_in
scan-shift                        7 chains, 2,001 or 2,002 flops on clk, 83
                                  on reg_clk
scan-capture-top                  64 patterns, 0 mismatches
check-floorplan-top               36,242 checks, 0 failed
spare-reach                       top 139.7 um, lane 130.2 um, within 150
matcher-paths                     setup +0.375 ns at ss (match_data), hold
                                  +0.176 ns at ff, up to 1.207 ns of hold
                                  cells at ss on match_data
clock-check-top                   register mean 4.877 / 2.635 / 1.726 ns at
                                  ss / tt / ff, spread 0.979 / 0.457 /
                                  0.282 ns; gates at most 0.983 ns ahead;
                                  port registers within 0.392 ns; macros and
                                  lanes within 0.5 ns
def-port-nets-top, -lane, -bad    pass, pass, fails as it must
equiv-top, equiv-lane             proved (37 s, 5 s)
equiv-fault-lane                  the changed gate found
equiv-fault-top                   FAIL: no answer (listed miss, above)
merge-gate-copies-bad             the copy with another enable refused
CI (``.ci/run``) of 37c8ce5       passed on a fresh clone, empty HOME,
                                  1,410 s; of 243b057, 1,261 s
================================  ===========================================

The top's spread at ss widened from 0.819 ns (run clock-trees-1) to
0.979 ns, since the buffered groups come later by a ``clkbuf_8``. Not run:
the release run from a clean checkout, ``make handoff``, the integration
tables and mutants (the RTL did not change).

Open
====

* The power goal at both operating points (clock power of the split gates).
  A smaller gate split, with fewer copies and the load limit of review J6,
  is the next attempt; it changes the gate stage and needs a new layout.
* The top's equivalence fault case (no answer).
* The insertion and spread targets of section 7.3 at both levels.
* Release 1.6 itself: the release run, hand-off and integration notes.
