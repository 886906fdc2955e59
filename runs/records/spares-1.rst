=========================================================
Run spares-1: spare-cell islands at both levels
=========================================================

.. sectnum::

Run
===

Release 1.2 is to be made by metal-only changes, so the base layout of both
levels must carry spare cells. ``flow/spares.tcl`` now adds islands of 13
usable cells and one tie cell in the placement stage, after the scan chains
are stitched and before legalization. The usable spares make 1% of the
placed cells, shared over the top's 13 units and the lane's datapath and
control by their cells with at least one island each. Within a region the
islands stand at the centroids of the cells nearest a grid of sites, snapped
onto a cell of the region. Both levels were built with the islands on
commit d379ba6 (``make final-lane views-lane gds-lane final-top gds-top``,
4 layout threads). For comparison the lane was built there without them, and
the top without them on the same synthesized netlist and lane views, from an
export of d379ba6 beside the project.

The first attempt tied every input of an island to its ``conb_1``, flop
clocks included. The placement stage stopped at its constraint check, and
sign-off's early run failed the same way on the placed lane:

.. code-block:: text

   FAIL  constrained  16 of 19 items passed, 17 s
           fail clock/func: 14 register clock pins have no clock: spare_control_1_dfrtp_1/CLK, ...
           fail registers: 14 registers are clocked in no mode: spare_control_1_dfrtp_1/CLK, ...

Neither case analysis nor disabled arcs on those pins clear the check, so
each spare flop now takes the clock net of the nearest flop of its region,
with ``D`` and ``RESET_B`` still on the tie. A first build with the spare
flops on the root clock took 1,637 clock buffers at the top, against 1,398
without spares. On the nearest flop's net the top takes 1,524, and 29 of its
96 spare flops sit on a leaf net with no other sink. The gates, the tie cell
and its net are dont-touch and the flops are not. The database refuses to
rewire a pin of a dont-touch cell or net, which is why the tree builder stops
at a dont-touch flop.

The islands are given in the following table.

=========  ===========================  =======  =============  ===========================
Level      Placed cells at insertion    Islands  Usable spares  Nearest island
=========  ===========================  =======  =============  ===========================
pcr_top    56,370                       48       624 (1.10%)    40 to 551 um, median 138 um
pcr_lane   8,252                        7        91 (1.10%)     67 to 160 um, median 141 um
=========  ===========================  =======  =============  ===========================

At the top the share gives 44 islands, and rounding with one island for
each of the 13 units gives 48. Repair buffers count with the unit whose
registers they serve, so two of the solver's islands stand below the first
queue macro by its port 0, among 730 cells within 60 um.

Results
=======

The layout flow's figures without and with the spares are given in the
following table. Slacks are in ns from the flow's own timing, the setup at
ss and the hold at ff. Cells are those of the stage's report with taps, and
logic cells leave out taps, fill and diodes, with the spares added after the
plus sign. Cell area and utilization count standard cells and taps over the
core less the macros.

=========================  ===========  ============  ============  ===========
Figure                     Top without  Top with      Lane without  Lane with
=========================  ===========  ============  ============  ===========
Cells at placement         97,263       98,105        10,414        10,500
Logic cells at placement   56,490       56,660 + 672  8,264         8,252 + 98
Utilization at placement   17.5%        17.7%         55.3%         55.7%
Global route overflow      0 (first 0)  0 (first 0)   0 (first 1)   0 (first 1)
Setup, final               +0.492       +0.588        +0.674        +0.247
Hold, final                +0.105       +0.110        +0.094        +0.092
Cells, final               100,710      101,599       11,065        11,150
Logic cells, final         59,888       60,111 + 672  8,911         8,900 + 98
Cell area, final (um2)     625,561      639,906       95,002        95,111
Utilization, final         18.4%        18.8%         58.4%         58.5%
Clock buffers              1,398        1,524         228           229
DRC markers, antenna nets  0, 0         0, 0          0, 0          0, 0
=========================  ===========  ============  ============  ===========

An island takes 132.6 um2, so the spares add 6,366 um2 at the top and 928 um2
in the lane. The rest of the top's growth is clock buffers and the repair and
hold buffers of a new placement (1,163 narrow hold endpoints padded at global
route, against 1,056 without spares).

The checks run on the build with spares are given in the following table.

=================================  =======================================================
Check                              Result
=================================  =======================================================
check-floorplan-lane, -top         pass, 4,884 and 27,897 checks, spares 1.10% of placed cells
check-floorplan-bad-spares         pass, the three faults of one broken island reported
scan-shift                         SCAN PASS, all 7 chains
xprop-netlist                      XPROP PASS
early-lane, early-top              SIGNOFF PARTIAL, 4 of 4 checks passed on each level
equiv-lane, equiv-top              PROVEN, final netlists equal to the RTL, 0 points unproven
signoff pcr_lane                   SIGNOFF PASS, 27 checks passed (with --record)
signoff pcr_top                    SIGNOFF PASS, 29 checks passed (with --record)
=================================  =======================================================

The island checks of the placement check also pass on both final databases,
so every island keeps its cells, ties and open outputs through the clock
tree, repair, routing and fill.

The sign-off figures are given in the following table. The top without
spares was judged by ``--only power,placement``, which gives no slack.
Release-4's layout G, which predates the revision tie cells, gave +0.727 ns
of setup and +0.103 ns of hold at 131.0 mW. The lane without spares is the
lane of release-4.

==============================  ===========  ==========  ============  ==========
Figure                          Top without  Top with    Lane without  Lane with
==============================  ===========  ==========  ============  ==========
Setup slack (ns)                --           +0.830      +0.870        +0.538
Hold slack (ns)                 --           +0.095      +0.089        +0.094
Power on the workload (mW)      131.49       132.38      8.290         8.242
Clock power (mW)                10.33        10.86       1.245         1.252
Placed cells                    59,937       60,826      8,915         9,000
Cell area (um2)                 574,561      588,906     92,312        92,421
Utilization (%)                 52.92        53.16       58.38         58.45
IR drop, worst rail (%)         --           0.407       0.006         0.006
==============================  ===========  ==========  ============  ==========

The spares cost the top 0.89 mW on the workload, 0.52 mW of it in the clock
tree that now reaches the spare flops, which are held in reset.

The lane's setup slack fell by 0.33 ns with a new placement of its cells.
No timed path runs through a spare, whose inputs are tied and outputs open.

Not run
=======

The lock check was not applicable in the working copy that was signed off,
which has no lock folder beside it. ``make signoff`` as a whole, ``make test``
but for the placement checks, flat timing, the clock check, the matcher
paths and the hand-off read-back were not run. No ECO was tried on
the islands, and the top without spares was not signed off as a whole.
