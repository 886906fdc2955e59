==========================================================
Run pcr_top-route-4: gated clocks and the compact band
==========================================================

.. sectnum::

Run
===

The top ``pcr_top`` was rebuilt from synthesis to GDS (``make gds-top
views-top``, ``FLOW_THREADS=7``) on the RTL of release 1.1 and the lane of
run pcr_lane-route-3. The RTL clocks every SRAM port through a gate of its
own and gates the register banks that run power-1 found holding, and the
flow packs the band and builds the clock tree with larger leaves. The result
is layout F. Its outline is unchanged at 3,085.68 um by 1,928.48 um.

The stage results of layout F are given in the following table. Slack is in
ns from the flow's own timing, with the slow and fast corner in one session.
TNS is 0 at every stage and corner.

=======  ==========  ==========  =========  =========  ========  =======
Stage    Setup slow  Setup fast  Hold slow  Hold fast  Overflow  Cells
=======  ==========  ==========  =========  =========  ========  =======
place    +0.856      +0.313      --         --         --        97,290
cts      +0.506      +3.102      +0.257     +0.100     --        99,145
grt      +0.622      +2.821      +0.486     +0.118     0         101,105
route    +0.518      +2.873      +0.455     +0.105     --        101,173
final    +0.521      +2.875      +0.460     +0.106     --        101,195
=======  ==========  ==========  =========  =========  ========  =======

Layout F has 2,943 cells fewer than layout E (pcr_top-route-3), most of
them clock buffers and repair buffers that the packed band no longer needs.

Why the leaves drove five sinks
===============================

The tree of layout E had 2,017 buffers for 7,665 sinks, 1,477 of them
leaves, so a leaf drove 5.2 sinks on average although the builder was
allowed 20. Its insertion ran from 4.1 to 6.4 ns at ss over 11 to 21
levels. Tracing every leaf net of a tree built on the placement of the
first gated RTL gave the cause:

* 6,391 of the 7,797 sinks sit behind the RTL's clock gates, in 1,281 leaves
  of 5 sinks on average, against 1,406 free sinks in 226 leaves. The builder
  makes a subtree below each gate.
* The gated units' registers spread over the band. The edge check's gate
  drives 1,799 registers over 2,122 um by 1,183 um, the solver's 636 over
  1,073 um by 612 um, and the configuration copies 234 over 672 um by
  527 um, at the target density of 0.30 that filled the whole band. A
  subtree over such an area needs many small leaves under a leaf limit of
  80 um, and its depth sets the latency of every other branch.
* The lanes carry 1.9 ns of insertion inside, so their pins are reached
  early, and the free registers are padded with chains of single-fanout
  buffers to meet the deep gated subtrees (79 buffers of fanout 1 and 111 of
  fanout 2 in layout E).
* The matcher's registers, asked 0.35 ns early, are 99 of the 7,665 sinks
  and moved the tree by less than its own spread.

Experiments
===========

Each try below rebuilt only the clock tree on one saved placement and read
the builder's figures and a vectorless clock power at ss from ``report_power``
(all gates open, so only a comparison). The tries are given in the following
table.

=====  =========  ================================================  =======  ======  ============  =======  ========
Try    Density    Tree settings                                     Buffers  Leaves  Latency (ns)  Wire mm  Clock mW
=====  =========  ================================================  =======  ======  ============  =======  ========
e0     0.30       release 1.0: 4x and 8x, 20 sinks, 80 um           2,363    1,534   5.02 to 7.15  255      12.9
e1     0.30       e0 and clock-gate copies                          2,153    1,617   4.64 to 6.81  240      13.7
b1     0.30       e0 and the lanes fed from the trunk's mouth       2,012    1,491   3.46 to 5.74  248      12.2
b3     0.30       b1, 32 sinks, 120 um                              1,840    1,126   4.26 to 6.61  249      11.5
d0     0.50       e0                                                1,610    1,168   3.35 to 5.58  202      9.8
d2     0.50       8x and 16x, 32 sinks, 100 um                      1,189    943     2.76 to 4.99  187      10.1
d5     0.50       4x, 8x and 16x, 32 sinks, 100 um                  1,233    947     3.25 to 5.40  187      9.5
=====  =========  ================================================  =======  ======  ============  =======  ========

Packing the band moved the tree most: at 0.50 the same settings built 753
buffers fewer, with 53 mm less clock wire and 1.6 ns less insertion. Copies
of the gates and a separate feed of the lanes did not help, since the
builder balances the copies and rebuilt the feed as a delay chain. Larger
leaves with 16x buffers then took another 377 buffers out. The flow takes
d5's settings, whose slew at a register stays lowest among the larger
leaves.

At densities of 0.50 and 0.45 the global route left 3 to 10 gcell edges one
track over capacity in the solver's region, where the power straps close
met4. Layout F is placed at 0.40 with routability-driven placement, and the
top keeps 0.15 of met1 and 0.10 of met2 in reserve (0.20 and 0.15 before),
which routes clean.

Results
=======

Sign-off figures of layout F are given in run release-3. The tree of
layout F and that of layout E are compared in the following table.

===============================  ===============  ===============
Figure                           Layout E         Layout F
===============================  ===============  ===============
Clock buffers built (clk)        2,017            1,551
Leaf buffers                     1,477            1,115
Sinks a leaf, mean               5.2              6.9
Path depth                       11 to 21         10 to 19
Clock wire                       245.6 mm         224.6 mm
===============================  ===============  ===============

Not checked
===========

The tries above were judged on one placement each and with vectorless
power. The leaves average 6.9 sinks, not the 32 allowed, because gated
subtrees still cover wide areas. The clock gates were not moved or split
by the flow.
