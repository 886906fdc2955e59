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
commit 8387739 and its working tree, on ECO 1's final DEF 8618cd5850a8 and ECO 2's
a2ad9dc8a1b5 (digests' first digits).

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

The owed count of the bound unit is used only while ``draw_enable`` is high,
that is in ``RUN`` before the first stop. The RTL gives the unit a new input
``owing`` and gates the owed count with it in the unit's busy output and in
its step condition. In ECO 1's netlist the owed count's OR (``eco1_cell_117``,
net ``eco_net28543``) fed two loads that step or stay busy, and its inverter
``eco1_cell_6`` fed two more. The stage makes the following edit.

==================================  =====================  ====================
Pin                                 ECO 1 net              ECO 2 net
==================================  =====================  ====================
``spare_sprt_ctrl_4_nand2_1/A``     island tie             ``eco_net28543``
``spare_sprt_ctrl_4_nand2_1/B``     island tie             ``_00788_`` (draw_enable)
``spare_sprt_ctrl_4_nand2_1/Y``     open                   ``eco2_owed_idle``
``eco1_cell_6/A``                   ``eco_net28543``       ``eco2_owed_idle``
``_42146_/B``, ``_70950_/B``        ``eco_net28544``       ``eco2_owed_idle``
``eco1_cell_42/A1``, ``eco1_cell_96/B``  ``eco_net28543``  ``eco_net28544``
Revision bit 0 tie cell             LO                     HI
==================================  =====================  ====================

The count's own decrement (``eco1_cell_101``) keeps the plain count. The
change needs one NAND2 and one inverter. The inverter is ECO 1's own, so one
spare is used. The nets of the edit are checked against their drivers by
name before the edit, so that a rebuilt ECO 1 with other names stops the
stage.

Spares used
===========

The spare is chosen by query as the unused NAND2 nearest to the middle of
the pins that it joins: 204.9 um (Manhattan) from it, against 206.2 um for
the island's other NAND2 and 299.9 um for the next island. Distances from
the spare's origin to the pins that it reaches, also Manhattan, are given in
the following table.

==============================  ==================  =========  ==============
Spare                           Cell                Island     To its loads
==============================  ==================  =========  ==============
``spare_sprt_ctrl_4_nand2_1``   ``nand2_2``         sprt_ctrl  87, 96, 179 um
==============================  ==================  =========  ==============

Its inputs come from the owed count's OR (195 um) and from the driver of
``draw_enable`` (516 um). No island lies nearer to both. The gate is beyond
the 150 um reach that the ECO procedure gives for choosing the metal-only
path, and the paths through it keep their slack, as given below.

Route
=====

Only the six nets whose pins changed were routed again. Three nets beside
them made way, and nine nets in all have new wiring, which is sign-off's
``nets_rerouted`` of 9. The router also redraws a clock trunk's met5 bridge
under its non-default rule on ECO 1's database when nothing at all changes
(a null run with no edit showed it), so the stage gives every net away from
the change whose wiring differs its old wiring back: here
``clknet_3_0_0_clk_trunk23698``. The detailed route cured one antenna by a
metal bridge and ended with no violation, the router's rule check of the
whole top after the restore found none, and the antenna check found none.

The routing layers and cuts whose wiring changed are given in the following
table, from ``make eco2-layers`` (``scripts/eco_layers.py`` against ECO 1's
final DEF).

=======  ==========================  ============================
Layer    Nets with wiring there      Nets whose wiring changed
=======  ==========================  ============================
li1      9                           0
mcon     9                           7
met1     9                           6
via      9                           7
met2     9                           8
via2     6                           5
met3     6                           6
via3     5                           4
met4     5                           4
via4     0                           0
met5     0                           0
=======  ==========================  ============================

The routed lengths of the changed nets are given in the following table.

========================  ===========  ===========
Net                       ECO 1        ECO 2
========================  ===========  ===========
``_00788_`` draw_enable   352.1 um     840.7 um
``eco_net28543``          257.2 um     213.9 um
``eco_net28544``          140.5 um     254.7 um
``eco2_owed_idle``        --           205.5 um
``spare_sprt_ctrl_4_lo``  55.7 um      55.9 um
``_06297_`` revision 0    3.5 um       3.8 um
========================  ===========  ===========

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
Setup through the owed count, ss       +3.37 ns         +2.48 ns
Setup through draw_enable, ss          +1.01 ns         +0.58 ns
Hold through the owed count, ff        +0.72 ns         +0.84 ns
Hold through draw_enable, ff           +0.61 ns         +0.69 ns
Flat setup, ss                         +0.247 ns        +0.247 ns
Flat hold, ff                          +0.088 ns        +0.088 ns
Cells added, removed, moved, resized   --               0, 0, 0, 0
Spares used                            --               1 (nand2_2)
Nets rerouted (sign-off)               --               9
Layers changed                         --               mcon to met4
Layers unchanged                       --               li1, via4, met5
Revision                               0x02             0x03 (bit 0)
Drain tail, owed_steps pass            6 cycles         3 cycles
=====================================  ===============  ===============

``make equiv-eco2`` proves ECO 2's final netlist equal to the twice-patched
RTL in 8 s (2,180 of 2,180 points, no point left). ``make equiv-eco2-bad``
moves the spare's input B onto the net of its input A and runs the same
proof, which fails: the checker names nine points of the bound unit and the
controller's state as different, but finds no trace from reset to them,
since the difference needs a run with steps owed, so it ends without an
answer (exit 2) rather than with a difference (exit 1). The target passes on
that failure and on the named points. ``make xprop-netlist-eco2`` (the reset
run reads 0x50435203 from the final netlist), ``make scan-shift-eco2``,
``make clock-check-eco2``, ``make flat-timing-eco2``, ``make eco2-bench``,
``make eco2-tests`` and ``make handoff-check`` pass. Sign-off's frozen check
passes with no exception, with every cell of ECO 1 in its place and on its
master, fill included, and its goals pass (``bench_stop_drain_cycles`` 3,
no cell added, removed, moved or resized). The whole sign-off of the ECO is
in the release run's record.

The picture ``runs/images/pcr_top_eco2.png`` shows the spare islands in
magenta and the changed nets in green over the final top, and
``runs/images/pcr_top_eco2_zoom.png`` the change around the used spare,
which is drawn in the highlight colour of its own.

Not checked
===========

Only a NAND2 spare was used: the inverters, buffers, NOR2, a21oi, mux2, XOR2
and flip-flops of the islands remain unexercised. The drain's tail is shown
by one pass with 3 cycles of margin. No metal-only ECO was made on a lane.
The miswired netlist is caught by the proof without a decided difference.
