=========================================================
Run pcr_top-eco1-1: ECO 1 on the base's final top
=========================================================

.. sectnum::

Run
===

ECO 1 corrects the reload of a lane behind a busy bound unit (review finding
C5) and raises the revision to 0x02. The RTL and test change is the patch
``eco/eco1.patch``, which ``make eco-source`` applies to a copy of the base's
sources in ``build/eco1/src``. The base is the layout of run spares-1,
rebuilt by make from the unchanged base files (top final DEF
74a44ec15782). ``make eco1-gds`` synthesizes the patched copy with the base's
script, stitches its flops in the base's chain order with the base's spares
added (``flow/eco1/netlist.tcl``), and runs ``flow/eco1/layout.tcl`` on the
base's final database, then the base's fill and final stages and the GDS
merge. The ECO stage takes about 2 minutes at 8 threads.

The router took on the new netlist with every placed base cell locked. It
proved 8,061 nets of the new netlist equal to nets of the base, so that the
base's clock tree, repair buffers and unchanged gates stayed, and 136
register, block and port inputs took another signal. The new logic is 84
gates and 7 registers (``owed[5:0]`` and the registered ``restart``). With
repair, hold buffers, the new registers' clock buffer, new tie cells and one
antenna diode, 190 cells stand in the final layout under ``eco1_cell_*`` and
the RTL's register names. 27 base cells that the new netlist no longer needs
stay where they stood as dead cells, with their inputs on their old nets.
Revision bits 0 and 1 were moved between the outputs of their tie cells.
The 190 are the instance names of the final layout that the base lacks,
filler cells aside, from the stage's list ``eco1.cells.txt``. Sign-off's
frozen check reads ``cells_added`` 189 and ``cells_removed`` 1 for the same
two layouts (``signoff run signoff/pcr_top_eco1.toml --only frozen``, run
on the rebuilt layouts of release 1.3's working tree), although no base
instance name is missing from ECO 1's layout. How the sign-off command
counts is its own, so both figures are given with their source.

Spares within reach
===================

The change does not fit the spares. Its 84 gates and 7 scan registers, of
some 30 cell types, face 163 spare cells of 9 types within 150 um of the
ECO's cells (``make eco-reach``), and the spare registers have no scan pins.
The gates' types, a21oi to o2111a and 4x drives, mostly have no spare of
their type, and mapping them onto the spare mix would take several spares a
gate. ECO 1 is therefore made as an all-layer functional ECO that moves no
base cell, as the ECO procedure allows. The spares within reach are given in
the following table, from ``build/eco1/reports/eco1.reach.txt``.

========================  =======  =========================================
Spare                     Within   ECO cells of the same function
========================  =======  =========================================
inv_2, buf_2              24 each  45 inv_2 and 14 buf_2, mostly repair
nand2_2, nor2_2           24 each  16 nand2_1, 6 nor2_1
a21oi_2, mux2_2, xor2_2   11 each  3 a21oi_1, no mux2, 2 xnor2_1
dfrtp_1                   22       none, the 7 new registers are scan flops
conb_1 (island ties)      12       8 new tie cells
========================  =======  =========================================

Early attempts
==============

The first layout of the patched RTL missed setup by 0.795 ns at ss. The
restart of the bound unit took priority over every register of the unit,
so a result's compare with the best count reached the enable of the
divider's remainder. Restarting only the registers that a restart loads
gave -0.420 ns, then the path from the bound unit's state to the sampler
through the run start, which now also waited for owed steps, gave -0.104
ns. The run start waits for the computation alone (no step is owed before
the run), and the restart is registered and reads the best count and the
hypothesis count from the controller's registers, which took the compare off
the unit's paths. The flow's setup at ss went to +0.428 ns.

Sign-off's first run on that layout failed four checks: the 96 spare flops
had lost their clock leaves (the new netlist names no leaf net), 30 pins of
a base net with new loads were over the 0.75 ns slew limit, the 7 new
registers raised their leaf's clock slew to 151.6 ps at tt, and the new
``restart`` register was not excepted from the frozen base. The ECO stage
now puts the spare flops back on their leaves, repairs slew and load on the
ECO's nets, drives the new registers from a clock buffer of their own, and
the configuration excepts the register.

Results
=======

The ECO's layout against the base's is given in the following table. Setup
and hold are sign-off's on extracted parasitics (spares-1 for the base,
this run's sign-off checks for the ECO), and flat timing is the top with its
four lanes.

================================  ===============  ===============
Figure                            Base (spares-1)  ECO 1
================================  ===============  ===============
Setup, ss_100C_1v60, func         +0.830 ns        +0.672 ns
Setup, ff_n40C_1v95, func         +2.881 ns        +2.881 ns
Hold, ss_100C_1v60, func          +0.485 ns        +0.485 ns
Hold, ff_n40C_1v95, func          +0.095 ns        +0.095 ns
Flat setup, ss                    +0.247 ns        +0.247 ns
Flat hold, ff                     +0.107 ns        +0.088 ns
Flow setup, ss (final stage)      +0.588 ns        +0.428 ns
Cells added (stage's list)        --               190
Base cells moved or removed       --               0
Dead cells kept in place          --               27
Nets rerouted (frozen check)      --               463
Nets with changed wiring          --               478
Layers changed                    --               li1 to met4 with their cuts
Layers unchanged                  --               via4, met5
DRC markers, antenna nets         0, 0             0, 0
================================  ===============  ===============

Sign-off's structure, frozen, electrical, slack, constrained and clocks
checks pass on the final layout (``signoff run signoff/pcr_top_eco1.toml
--only ...``), and ``make equiv-eco1``, ``make flat-timing-eco1``,
``make scan-shift-eco1``, ``make xprop-netlist-eco1`` and
``make clock-check-eco1`` pass. The whole sign-off of the ECO is in the
release run's record.

Not checked
===========

The dead cells are not simulated apart from the netlist runs that hold
them. No metal-only change on the spares was made, so the spares' own
rewiring is untested.
