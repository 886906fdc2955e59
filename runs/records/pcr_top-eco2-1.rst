=================================================================
Run pcr_top-eco2-1: ECO 2 in metal on the spares of ECO 1's top
=================================================================

.. sectnum::

Run
===

ECO 2 fixes review finding D11, the owed steps that the bound unit still
takes after a stop, and raises the revision to 0x03. It is made on the final
top of ECO 1 (release 1.2), rebuilt by make from the unchanged base and ECO 1
files, and changes only metal. The RTL and test change is ``eco/eco2.patch``,
which ``make eco2-source`` applies after ``eco/eco1.patch`` to a copy of the
sources in ``build/eco2/src``. ``make eco2-gds`` runs ``flow/eco2/layout.tcl``
on ECO 1's final database, then the final stage and the GDS merge. The ECO
stage takes about 90 seconds at 8 threads. The figures below come from
commit 25d7638 and its working tree, on ECO 1's final DEF 8618cd5850a8 and ECO 2's
1929c010e958 (digests' first digits).

Test first
==========

The top testbench's run ``reload_busy`` times the drain after the stop at
the ports. Each pass is run twice, with ``CONFIDENCE`` at its value and at 0,
where the bound unit does no work, and the figure is the specification's
3-cycle tail plus the difference in the cycle at which the pose is offered.
The three earlier passes of the run show no tail on either release, because
the steps unit, which a new best or a rejection also starts, outlasts the
owed steps there. A fourth pass on the new generated frame ``owed_steps``
sets its new best at result 767, whose restart takes 93 cycles against 95 for
the steps that it starts, and counts two more results during the restart,
the second of which is the stop. The results of the specification are given
in the following table, as ``FIGURE stop_drain_cycles``.

=====================================  ===============  ===============
Pass pair                              ECO 1 sources    ECO 2 sources
=====================================  ===============  ===============
``reload_busy``, HYP_LIMIT 1, 2, 6     3, 3, 3          3, 3, 3
``owed_steps``, HYP_LIMIT 769          6                3
Run result                             BENCH FAIL       BENCH PASS
=====================================  ===============  ===============

``make eco2-drain-eco1`` runs the new testbench on ECO 1's RTL and passes
only where it fails with a tail above the limit, which it does at 6 cycles.
The margins are 3 cycles on each side: a change that moves the steps unit,
the restart or the solver's frame by about that much would hide the tail on
ECO 1 or show one on ECO 2. The difference of 3 cycles is far below the
156 cycles of the finding, because in this block's traffic the steps unit
covers most owed steps.

The change
==========

The owed count of the bound unit is used only while ``load_allow`` is high,
that is in ``RUN`` before a stop by bound or hypothesis limit, after which no
result is counted. The RTL gives the unit a new input ``owing`` and gates the
owed count with it in the unit's busy output and in its step condition. A
first version gated it with ``draw_enable``, which also falls at the triple
limit. The review of the changed specification (finding E1) showed that
results are still counted after a triple-limit stop, so that version could
delay a later stop by the bound and change the count and the pose. With
``load_allow`` the triple limit keeps release 1.2's behaviour.

In ECO 1's netlist the owed count's OR (``eco1_cell_117``, net
``eco_net28543``) fed two loads that step or stay busy, and its inverter
``eco1_cell_6`` fed two more. The netlist has ``load_allow`` only inverted,
on ``net15467``. The stage makes the following edit.

==================================  =====================  ====================
Pin                                 ECO 1 net              ECO 2 net
==================================  =====================  ====================
``spare_sprt_ctrl_4_inv_1/A``       island tie             ``net15467``
``spare_sprt_ctrl_4_inv_1/Y``       open                   ``eco2_load_allow``
``spare_sprt_ctrl_4_nand2_1/A``     island tie             ``eco_net28543``
``spare_sprt_ctrl_4_nand2_1/B``     island tie             ``eco2_load_allow``
``spare_sprt_ctrl_4_nand2_1/Y``     open                   ``eco2_owed_idle``
``eco1_cell_6/A``                   ``eco_net28543``       ``eco2_owed_idle``
``_42146_/B``, ``_70950_/B``        ``eco_net28544``       ``eco2_owed_idle``
``eco1_cell_42/A1``, ``eco1_cell_96/B``  ``eco_net28543``  ``eco_net28544``
Revision bit 0 tie cell             LO                     HI
==================================  =====================  ====================

The count's own decrement (``eco1_cell_101``) keeps the plain count. The
change needs an inverter, a NAND2 and a second inverter. The second is ECO
1's own, so two spares are used. The nets of the edit are checked against
their drivers by name before the edit, so that a rebuilt ECO 1 with other
names stops the stage. A variant with one spare NOR2 of the count's inverse
and ``net15467`` was routed first. Its NOR2, whose limit is 0.086 pF at ss,
had to drive 0.11 pF over about 500 um to the live loads and the inverter,
and its slew was 1.93 ns against the limit of 0.75 ns. No NOR2 in reach
stands nearer to both the live loads and ``net15467``.

Spares used
===========

Each spare is chosen by query as the unused spare of its type nearest to the
middle of the pins that it joins: the NAND2 first, 127.2 um from the middle
of its pins (the island's other NAND2 128.5 um, the next island's
329.4 um), then the inverter, 206.3 um from the middle of ``net15467``'s
driver and the NAND2's input. Distances from each spare's origin to the pins
that it joins, Manhattan, are given in the following table.

==============================  ==========  ==========  ===================================
Spare                           Cell        Island      To the pins that it joins
==============================  ==========  ==========  ===================================
``spare_sprt_ctrl_4_inv_1``     ``inv_2``   sprt_ctrl   416 um to its driver, 3 um to the NAND2
``spare_sprt_ctrl_4_nand2_1``   ``nand2_2`` sprt_ctrl   195 um to the count's driver, 179, 96 and 87 um to its loads
==============================  ==========  ==========  ===================================

ECO 1's inverter, which now drives the live count, stands 34 and 248 um from
its loads. Several of these distances are beyond the 150 um reach that the
ECO procedure gives, and the paths through the spares keep their slack, as
given below.

Route
=====

Only the seven nets whose pins changed were routed again. Three nets beside
them made way, and ten nets in all have new wiring, which is sign-off's
``nets_rerouted``. The router also redraws a clock trunk's met5 bridge
under its non-default rule on ECO 1's database when nothing at all changes
(a null run with no edit showed it), so the stage gives every net away from
the change whose wiring differs its old wiring back: here
``clknet_3_0_0_clk_trunk23698``. The router found one antenna violation
on a new wire and cured it with one metal bridge (``GRT-0012``,
``GRT-0302``: 1 jumper for 1 net). The detailed route ended with no
violation, the router's rule check of the whole top after the restore found
none, and the antenna check found none.

The routing layers and cuts whose wiring changed are given in the following
table, from ``make eco2-layers`` (``scripts/eco_layers.py`` against ECO 1's
final DEF).

=======  ==========================  ============================
Layer    Nets with wiring there      Nets whose wiring changed
=======  ==========================  ============================
li1      10                          0
mcon     10                          7
met1     10                          6
via      10                          7
met2     10                          9
via2     8                           7
met3     8                           8
via3     5                           4
met4     5                           4
via4     0                           0
met5     0                           0
=======  ==========================  ============================

The routed lengths of the changed nets are given in the following table.

==========================  ===========  ===========
Net                         ECO 1        ECO 2
==========================  ===========  ===========
``net15467``                557.7 um     688.4 um
``eco_net28543``            257.2 um     211.7 um
``eco_net28544``            140.5 um     253.3 um
``eco2_owed_idle``          --           203.6 um
``eco2_load_allow``         --           4.5 um
``spare_sprt_ctrl_4_lo``    55.7 um      56.2 um
``_06297_`` revision 0      3.5 um       3.8 um
==========================  ===========  ===========

Results
=======

ECO 2 against ECO 1 is given in the following table. The worst slacks are
the flow's on extracted parasitics and sign-off's, the paths through the
change are those of the flow's timer at ss (setup) and ff (hold), and flat
timing is the top with its four lanes.

=====================================  ===============  ===============
Figure                                 ECO 1            ECO 2
=====================================  ===============  ===============
Setup, worst, ss (sign-off)            +0.672 ns        +0.672 ns
Hold, worst, ff (sign-off)             +0.095 ns        +0.095 ns
Setup, worst, ss (flow)                +0.428 ns        +0.428 ns
Setup through the NAND2, ss            +3.37 ns         +2.49 ns
Setup through net15467, ss             +0.98 ns         +0.94 ns
Hold through the NAND2, ff             +0.72 ns         +0.95 ns
Hold through net15467, ff              +0.85 ns         +0.87 ns
Flat setup, ss                         +0.247 ns        +0.247 ns
Flat hold, ff                          +0.088 ns        +0.088 ns
Cells added, removed, moved, resized   --               0, 0, 0, 0
Spares used                            --               2 (inv_2, nand2_2)
Nets rerouted (sign-off)               --               10
Layers changed                         --               mcon to met4
Layers unchanged                       --               li1, via4, met5
Revision                               0x02             0x03 (bit 0)
Drain tail, owed_steps pass            6 cycles         3 cycles
=====================================  ===============  ===============

``make equiv-eco2`` proves ECO 2's final netlist equal to the twice-patched
RTL in 15 s (2,180 of 2,180 points, no point left). ``make equiv-eco2-bad``
moves the NAND2's input B onto the net of its input A and runs the same
proof, which fails: the checker names nine points of the bound unit and the
controller's state as different, but finds no trace from reset to them,
since the difference needs a run with steps owed, so it ends without an
answer (exit 2) rather than with a difference (exit 1). The target passes on
that failure and on the named points. ``make xprop-netlist-eco2`` (the reset
run reads 0x50435203 from the final netlist), ``make scan-shift-eco2``,
``make clock-check-eco2``, ``make flat-timing-eco2``, ``make eco2-bench``,
``make eco2-tests`` and ``make handoff-check`` pass.

The sign-off command, run on the working tree with ``--record`` after the
lane's own run (``signoff run signoff/pcr_top_eco2.toml -j 10 --record``),
gives SIGNOFF PASS pcr_top-eco2 with 31 checks passed. Its frozen check
finds 0 changes in each of base_layers, placement, ports, pins, pin_order
and outline with no exception listed, and its goals pass: the excerpt
follows.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        ...
           bench_stop_drain_cycles pass 3 (at most 3)
           cells_added pass 0 (at most 0)
           cells_removed pass 0 (at most 0)
           cells_moved pass 0 (at most 0)
           cells_resized pass 0 (at most 0)
           note: nets_rerouted = 10, with no bound
   setup/func/ss_100C_1v60  0.67183 ns, u_sprt_ctrl.pending[3] to u_sprt_ctrl.u_bound.owed[1]
   hold/func/ff_n40C_1v95   0.095319 ns, u_match_in.in_data[43] ...
   SIGNOFF PASS pcr_top-eco2: 31 passed; not applicable: rebuilt, faults, record

The release run's record repeats it from a clean checkout.

The picture ``runs/images/pcr_top_eco2.png`` shows the spare islands in
magenta and the changed nets in green over the final top, and
``runs/images/pcr_top_eco2_zoom.png`` the change around the used spare,
which are drawn in the highlight colour of their own.

Not checked
===========

Only an inverter and a NAND2 spare were used: the buffers, NOR2, a21oi, mux2,
XOR2 and flip-flops of the islands remain unexercised. At the triple limit
the owed steps are still taken before the run ends, as in release 1.2, so
review finding D11 stays open for a run that ends there. The drain's tail is shown
by one pass with 3 cycles of margin. No metal-only ECO was made on a lane.
The miswired netlist is caught by the proof without a decided difference.
