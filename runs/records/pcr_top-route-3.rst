===========================================================
Run pcr_top-route-3: lane pin buffers and the matcher clock
===========================================================

.. sectnum::

Run
===

The top ``pcr_top`` was rebuilt from its floorplan on the frozen RTL and on
the lane of run pcr_lane-route-2, whose inputs and outputs now meet one
buffer next to their pins. Three changes answer what the hand-off of layout
D' (pcr_top-route-2) still left open: the flow's own antenna check on nets
into lane pins, the hold delay on the matcher inputs, and an antenna at an
SRAM pin that the flow's check did not see. The result is layout E. The run
took the stages ``floorplan`` to ``final`` and the GDS (``make gds-top``) at
``FLOW_THREADS=8`` in 2 min 12 s, and its outline is unchanged at
3,085.68 um by 1,928.48 um (5,950,670 um2 against the goal of 5,951,000 um2).

The stage results of layout E are given in the following table. Slack is in
ns from the flow's own timing, with the slow and fast corner in one session.
TNS is 0 at every stage and corner.

=======  ==========  ==========  =========  =========  ========  ===  =======
Stage    Setup slow  Setup fast  Hold slow  Hold fast  Overflow  DRC  Cells
=======  ==========  ==========  =========  =========  ========  ===  =======
place    +0.839      +0.288      --         --         --        --   99,426
cts      +0.465      +2.983      +0.276     +0.100     --        --   102,110
grt      +0.270      +2.877      +0.497     +0.104     0         --   103,995
route    +0.109      +2.922      +0.252     +0.065     --        0    104,109
eco      +0.109      +2.965      +0.252     +0.065     --        0    104,138
final    +0.132      +2.927      +0.288     +0.071     --        0    104,138
=======  ==========  ==========  =========  =========  ========  ===  =======

Cell counts include the taps and leave out fillers. Layout E has 1,472 cells
fewer than D', most of them hold cells. The design area is 3,152,986 um2.

Antennas into lane pins
=======================

On layout D' the flow's own antenna check reported four nets into lane pins
(``reports/final.antenna.rpt`` of that run):

.. code-block:: text

   Net: net2714
     Pin:   u_lane0/bc_data[31] (pcr_lane)
       Layer: met2
         Partial area ratio:  492.71
         Required ratio:  400.00 (Side area) (VIOLATED)

The met2 lay inside the lane, between its pin and an input buffer about
140 um away. The lane now places a buffer next to every pin (run
pcr_lane-route-2), so its abstract gives ``bc_data[31]`` 1.3 um2 of met2
where it gave 20.7 um2. On layout E the flow's own antenna check reports no
net at the lane or the top, and sign-off's antenna check passes.

Antenna at an SRAM pin
======================

A first sign-off run of layout E (antenna, timing and clocks only) failed
one net that the flow's own check had passed:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net8309 on met3 at
   u_hyp_queue.u_bank4.u_macro/web0 (ratio 1572.27, at most 400.00)

The net runs up to met5 and back down to the two write enables of queue
banks 3 and 4, so a 56 um piece of met3 at bank 4's pin reaches its driver
only through met4. The router's own check credits the driver's diffusion to
that piece (required ratio 3436), and OpenROAD's check, which sign-off runs,
does not (400). The routed DEF is now also checked in OpenROAD before the ECO
stage (``flow/antenna_check.tcl``), which reads both reports. It found this
net and one more on route.def. A net that breaks the rule on met3 or via3
at a block pin is kept to met3 and below, so that the driver joins it before
via3 is cut. The ECO kept ``net8309`` to met1-met3 and ``net9764`` to
met1-met4, and OpenROAD's check finds no net on the final DEF.

Matcher inputs
==============

Cause
-----

The matcher inputs have a minimum input delay of 0.0 ns from the mean clock
arrival at the core registers. The working SDC takes that arrival from a
register next to the mean, and the timer times an input against that
register's early arrival for hold and its late arrival for setup, with the
5% derates on both clock paths and no reconvergence credit, since the input
path has no launch clock of its own. On layout D' the mean arrival was
2.55 ns at ff and 7.3 ns at ss. At ff the reference register was timed at
2.424 ns and the capture register ``u_match_in.in_valid`` at 2.679 ns,
although both stood at 2.55 ns without derates, so the hold of every
matcher input asked for about 0.27 ns more than its buffer gave. The delay
cells that hold repair chose for it (``clkdlybuf4s50_1`` and
``dlygate4sd3_1``) are two to three times slower at ss, and took 1.5 to
2.0 ns of the setup budget there.

Fix
---

The clock tree now builds the matcher's 99 capture registers (``in_data``,
``in_valid``, ``in_last`` and ``match_ready``, found from the fanout of the
matcher ports) 0.35 ns ahead of the rest (``flow/pcr_top/clock.tcl``). The
specification holds port registers to 0.5 ns of the mean at ss, so the
advance stays below that. The minimum input delay stays at 0.0 ns. With the
change the tree's mean arrival also fell from 7.37 to 6.44 ns at ss.

The matcher paths before and after are given in the following table, from
``make matcher-paths`` (flow timing on the final database, one corner a
session, both modes alike). The hold-cell column is the delay of hold cells
on the worst setup path. The reports are in
``runs/reports/pcr_top/matcher-paths.txt``.

============  ======  ========  ========  ========  ========  ==========  ==========
Inputs        Corner  Setup D'  Setup E   Hold D'   Hold E    Cells D'    Cells E
============  ======  ========  ========  ========  ========  ==========  ==========
match_valid   ss      +0.531    +0.926    +1.285    +0.968    1.536       0.527
match_last    ss      +0.588    +0.947    +1.213    +0.939    1.517       0.519
match_data    ss      +0.368    +0.990    +1.098    +0.859    1.959       0.744
match_valid   ff      +2.709    +2.981    +0.321    +0.216    0.675       0.155
match_last    ff      +2.725    +2.983    +0.300    +0.214    0.581       0.154
match_data    ff      +2.704    +2.925    +0.354    +0.180    0.668       0.285
============  ======  ========  ========  ========  ========  ==========  ==========

The worst matcher input path at ss now has +0.99 ns of setup, against
+0.464 ns for the block's worst path at sign-off. Some hold cells remain,
because the flow repairs hold to a margin of 0.1 ns and the advance leaves
about +0.06 ns at ff without them.

At ss the matcher registers stand 0.43 to 0.45 ns before the mean, close to
the 0.5 ns limit (sign-off's ``port_skew/func/ss_100C_1v60/clk``: 0.449 ns,
``u_match_in.in_data[57]``). A later change to the tree must keep that
margin in view.

Flow against sign-off
=====================

The flow's final slack and sign-off's on layout E are given in the
following table, in ns. Sign-off times one corner a session with its own
extraction; the flow's final stage times the slow and fast corner in one
session on the router's extraction.

======  ===========  ===============  ==========  ==============
Corner  Setup, flow  Setup, sign-off  Hold, flow  Hold, sign-off
======  ===========  ===============  ==========  ==============
ss      +0.132       +0.464           +0.288      +0.309
tt      --           +2.504           --          +0.188
ff      +2.927       +2.984           +0.071      +0.091
======  ===========  ===============  ==========  ==============

The worst setup path is the same in both
(``u_sprt_ctrl.u_bound.met`` to ``u_sprt_ctrl.triple_stop``), and so is the
worst hold path (``u_pose_out.pose_data[108]`` to
``u_sprt_ctrl.u_bound.part_high[37]``). The setup difference of 0.33 ns
lies in the data path (10.44 ns in the flow, 10.12 ns at sign-off); the
clock arrivals differ by under 0.1 ns in the same direction at launch and
capture. The cause is the extraction: timed in the flow's own tool on the
same database with sign-off's SPEF of ss, the path gives +0.463 ns, and with
the flow's own SPEF +0.132 ns. Sign-off extracts in OpenROAD with the kit's
via resistances set per cut, the flow in the router with the technology
LEF's. The flow is the more pessimistic of the two by about 3% of a path's
delay at ss, and by 0.02 ns on hold at ff.

Sign-off
========

The whole sign-off of layout E in the working tree passed 29 checks,
DRC, LVS, antennas, timing, clocks, IR drop, mutants and gate-level
simulation among them, and failed two. Its ``levels`` check found no
passing run of the lane on the lane's present GDS, and its power left the
lanes out (122.8 mW against 163.6 mW), because the lane's new run was put
under ``build/signoff`` only after the top's run had started. ``record``
then failed on that power figure. A second run of the timing, power, IR and
layout checks with ``--record`` (163.6 mW with the lanes) wrote the top's
figures to ``runs/signoff.csv``. The verdicts of both levels come from
``make signoff`` in a clean checkout (run clean-2).

The main sign-off figures of layout E against D' are given in the
following table.

=====================================  ============  ============
Figure                                 Layout D'     Layout E
=====================================  ============  ============
Worst setup, ss (ns)                   +0.317        +0.464
Worst hold, ff (ns)                    +0.077        +0.091
Clock-pin slew, tt (ps)                126.8         128.3
Port registers from the mean, ss (ns)  0.222         0.449
Mean clock arrival, ss (ns)            7.367         6.435
IR drop, VPWR / VGND (%)               0.48 / 0.46   0.489 / 0.459
Power on the workload (mW)             161.4         163.6
Mutants caught, all / control (%)      93 / 90       93 / 90
=====================================  ============  ============

Unchecked and open
==================

* The matcher registers' distance from the mean at ss (0.449 ns against
  0.5 ns) is the smallest margin of the clock checks.
* Lane 0's registers, reached through its clock pin and the lane's own
  1.91 ns, stand 0.48 ns before the top's register mean at ss in the flow's
  clock report, against that report's limit of 0.5 ns.
* The flow's extraction is about 3% slower than sign-off's at ss. The flow
  closes to its own figures, so this is margin, not risk.
