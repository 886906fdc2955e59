==================================
Atemoya-PCR Integration Notes
==================================

.. sectnum::

Block
=====

``pcr_top`` is a hard block for the camera processor's registration path. It
takes matched point pairs from the feature matcher on its west edge and sends
the registered pose to the pose-fusion block from its east edge. The control
processor reaches its registers over a request/acknowledge port on the
camera's 50 MHz control clock. The block is 3,085.68 um by 1,928.48 um in the
sky130 PDK and holds eight SRAM macros and four instances of the hardened
scoring lane ``pcr_lane``. Ports, registers and data formats are given in the
Atemoya-PCR Interface Description, and behaviour in the Atemoya-PCR
Specification.

The hand-off is the 100 MHz speed grade, release 1.5, with a core clock of
10.0 ns. It is a new layout of release 1.3's function, and its pins, outline
and macro places are those of release 1.3, so it takes release 1.3's slot
in the parent. Release 1.5 constrains the scan test in three modes, and the
same layout can also be clocked at 83.33 MHz with release 1.3's port delays
(section 5.1). What changes for the parent at 100 MHz is given in Table 1.

**Table 1.** Release 1.5 against release 1.3

=================================  ======================  ==========================================
Figure                             Release 1.3             Release 1.5 at 100 MHz
=================================  ======================  ==========================================
``clk`` period, functional         12.0 ns (83.33 MHz)     10.0 ns (100 MHz)
``reg_clk`` period, functional     20.0 ns                 20.0 ns
Both clocks, scan shift            40.0 ns                 40.0 ns
Matcher port delays                7.8 ns                  6.5 ns
Pose port delays                   5.4 ns                  4.5 ns
Register port delays               10.0 ns                 10.0 ns
Scan pin delays, functional        6.0 ns                  5.0 ns
Crossings and resets, max delay    12.0 ns                 10.0 ns
Each SRAM in power and IR drop     6 mW                    7.2 mW
Spare islands                      48 at the top, 7 in     Placed by reach, 176 at the top and
                                   each lane               10 in each lane
Scan test modes                    func and shift,         func, shift and capture, ``scan_en``
                                   ``scan_en`` untimed     timed in shift (section 8)
Scan chains                        Release 1.3's           Stitched anew, lengths in Table 11
``ID``                             0x50435203              0x50435203
Pins, outline, macro places        Release 1.3's           The same, held by ``make pin-check`` and
                                                           ``make macro-check``
=================================  ======================  ==========================================

The figures of the layout in Tables 3 to 5 and 7 to 11 are written by
``make integration-tables`` from the routed layouts, their sign-off reports
and the hand-off timing sessions, and the spare tables of section 10 by
``make spare-tables``. Each table names the layout that made it by the first
digits of the SHA-256 of its final DEF.

Views
=====

``make handoff`` builds the views of both levels and gathers them in
``build/handoff``, with a ``MANIFEST`` of their SHA-256 sums. None of them is
committed. The files are given in Table 2.

**Table 2.** Hand-off files

==========================================  ====================================================
File                                        Contents
==========================================  ====================================================
``pcr_top.gds``                             Merged layout of the top with the lanes and SRAMs
``pcr_top.lef``                             Abstract for placement and routing in the parent
``pcr_top_{slow,typical,fast}.lib``         Timing views, one per corner
``pcr_top.{slow,typical,fast}.spef``        Extracted parasitics of the routed top
``pcr_top.v``                               Routed netlist, lanes as ``pcr_lane`` instances
``pcr_top.{func,shift}.CORNER.sdc``         Constraints by mode, port delays resolved per corner
``pcr_lane.gds``, ``.lef``, ``.lib``        Layout, abstract and timing views of the lane
``pcr_lane.{slow,typical,fast}.spef``       Extracted parasitics of the routed lane
``pcr_lane.v``                              Routed netlist of the lane
``pcr_lane.{func,shift}.CORNER.sdc``        Port budgets that all four instances meet
``flat/{slow,fast}/``                       Flat timing of the top with its four lanes, with
                                            the budget table ``lane_budgets.txt``
``pcr_top.f``, ``pcr_lane.f``               RTL file list of each level, from the repository
                                            root with ``+incdir+rtl``
==========================================  ====================================================

The timing views are written one corner to a session from the constraints
without their driving cells, so that each view carries its own corner's
delays. The SRAMs are the kit's macros (``sky130_sram_2kbyte_1rw1r_32x512_8``
and ``sky130_sram_1kbyte_1rw1r_32x256_8``) and their views come from the PDK.

``make handoff-check`` reads every view back once and fails if any read
fails. The abstracts and timing views of both levels are read into fresh
timing sessions, with the routed netlist, SPEF and hand-off SDC of each level
in each mode at each corner, and ``report_checks`` must give a slack that is
not negative. The worst setup and hold slack of the inputs and of the
outputs must also stand no more than 0.02 ns above that of the working SDC
on the routed layout, so that the hand-off SDC never promises a parent more
than the block has (section 5.1). Pin counts of the abstract, the timing
view and the netlist must agree, and every driver with a load must have
parasitics. The GDS of both levels is read into KLayout, and its top cell
and bounding box must match the abstract. ``make handoff-check-bad-sdc``
runs the read-back on a copy whose top SDC has its input delays moved
0.05 ns in the block's favour, and passes only if the read-back fails on
that file alone.

Placement and pins
==================

The abstract blocks li1 to met5 over the whole outline, so the parent routes
no wire across the block. The lanes are
routed on met1 to met4 and the top on met1 to met5. The pins are given in
Table 3, in order along each edge.

**Table 3.** Pin plan of ``pcr_top``

.. include:: generated/pins.rst

The matcher interface lies on the west edge and the pose and register ports
on the east edge, on met3. Clocks, resets and scan pins lie on the south
edge, on met2. Sign-off's electrical check finds a buffer at every port that
switches. ``make pin-check`` holds the edge, order, centre, size and layer of
every pin of both levels, and the outline, to committed lists of release
1.3, and ``make macro-check`` holds the places of the top's SRAMs and lanes
to release 1.3's.

Clocks
======

Insertion delay
---------------

``clk`` (100 MHz, or 83.33 MHz) and ``reg_clk`` (50 MHz) are asynchronous
and enter on the south edge. In scan shift both run at 25 MHz. The port
budgets count from the mean clock arrival at the block's registers, so a
parent register that talks to the block must be clocked with that insertion
delay, or the parent must move its own budget by the difference. The arrivals are given in
Table 4, midway between early and late arrival with the specification's 5%
derates. The port registers are those that take a data port or drive one.
The skew is the spread of arrival over every register of the clock, which is
what the block's own tree leaves.

**Table 4.** Clock arrival at the registers, in ns from the clock pin

.. include:: generated/clocks.rst

The core clock's insertion delay at the top is long, as Table 4 gives,
because the trunk runs from the south edge to the centre of the band and on
to the macros and lanes. The matcher's capture registers are clocked 0.25 ns
ahead of the rest, so that the matcher inputs need little hold delay at
their 0.0 ns minimum input delay. They are the earliest port registers of
Table 4, and sign-off holds every port register within 0.5 ns of the mean.
Each lane instance meets its own budgets from the mean arrival at its own
registers, which the flat timing of section 5.3 measures.

Parent requirements
-------------------

The parent must meet the following for the clocks:

* Deliver ``clk`` to its matcher and pose-fusion registers, and ``reg_clk``
  to its control registers, with the block's mean arrival of Table 4 at each
  corner, or tighten the block's port budgets by the difference.
* Treat the two clocks as asynchronous. The block's SDC bounds every
  crossing between them, and every path from ``rst_n`` and ``reg_rst_n``,
  to one core period, 10.0 ns at 100 MHz and 12.0 ns at 83.33 MHz.
* Drive both clocks at 25 MHz on one common tester edge in scan shift, with
  their rising edges together at the pins within the clock uncertainty, and
  pulse one clock at a time in capture. Every pulse is high for half its
  period (section 8.2).

Timing constraints
==================

Hand-off SDC
------------

The constraints in ``constraints/`` take the port delays from the mean clock
arrival at the block's registers through the SDC procedures of the sign-off
command (``at_mean_arrival``), which measure it in the session that reads
them. The procedures name the register nearest the mean as the reference of
every port delay of its clock, and they are not part of the hand-off. The
hand-off SDC is therefore generated by ``scripts/handoff_sdc.tcl``, one
timing session for each level, mode and corner on the routed database with
the views' SPEF of that corner. The session reads the working SDC and writes
it again with plain figures. The clocks are set propagated unconditionally,
and the file fails to write if any call of those procedures is left in it.

The timer launches an input of the working SDC at the reference register's
late arrival for setup and at its early arrival for hold, and captures an
output at the early arrival for setup and at the late arrival for hold, each
with the specification's 5% derates. The plain figures carry the same
arrivals. The late arrival is added to a maximum input delay and taken from
a minimum output delay, and the early arrival is added to a minimum input
delay and taken from a maximum output delay. Each figure is rounded to the
picosecond on the pessimistic side. The arrivals are given in Table 5.

**Table 5.** Reference register arrival in each hand-off SDC

.. include:: generated/sdc.rst

Under both SDCs the worst input slacks agree within 1 ps. The worst output
slacks are lower under the hand-off SDC, because the timer credits the
working SDC with the clock reconvergence pessimism of the tree that the
launching register shares with the reference register. An ideal edge at the
port shares no tree with the block, and neither does a register of the
parent, so the hand-off SDC carries no such credit. On release 1.1's layout
(run release-4) the worst output slacks at ss were 0.09 to 0.18 ns lower at
the top and 0.20 ns lower at the lane, and 0.02 to 0.07 ns lower at ff. No
such figure is given for the grade, where ``make handoff-check`` holds only
that the hand-off SDC never promises more than the working SDC. The
parent's own tree derates belong to the parent's analysis.

The layout, abstracts, netlists, SPEF and timing views are the same at both
operating points. The lane's timing views are written from the flow's
merged constraint set, which leaves ``scan_en`` and ``test_mode`` free, so
they carry the lane's scan enable and scan input arcs in every mode. A
parent that clocks ``clk`` at 100 MHz takes the grade's constraints, and
one at 83.33 MHz takes the 83.33 MHz files for func and capture and the
same shift file, as Table 6 gives. The lane is signed off at each point
with the files of the same names.

**Table 6.** Working constraints of the top by operating point

=======  ====================================  ========================================
Mode     100 MHz (``pcr_top_100mhz``)          83.33 MHz (``pcr_top``)
=======  ====================================  ========================================
func     ``constraints/pcr_top.func.sdc``      ``constraints/pcr_top_83mhz.func.sdc``
shift    ``constraints/pcr_top.shift.sdc``     ``constraints/pcr_top.shift.sdc``
capture  ``constraints/pcr_top.capture.sdc``   ``constraints/pcr_top_83mhz.capture.sdc``
=======  ====================================  ========================================

``make handoff`` resolves every file of Table 6 into a stand-alone SDC for
each corner, named by level, operating point, mode and corner
(``pcr_top.capture.slow.sdc``, ``pcr_top_83mhz.func.fast.sdc``). The shift
files of the 83.33 MHz point are made from the same working file as the
grade's.

Budgets of the lane
-------------------

Each lane pin has a budget in every mode at both operating points, set by
the lane's SDCs (``constraints/pcr_lane*.sdc``) and given in the
Atemoya-PCR Specification, section 6.2. The
top's share is the input or output delay of the pin, counted from the mean
clock arrival at the lane's registers. The lane's share is the period less
the top's share and the setup uncertainty, so the two shares and the
uncertainty add up to the period at every pin. Every input goes straight
into a flop, and every output leaves from one. The scan output leads to
the top segment of its chain, which ends at the top's own ``scan_out`` pin,
and its top share of 7.5 ns also covers that pin's budget (5.0 ns, 6.0 ns
at 83.33 MHz) with 2.5 ns across the top. The lane's
sign-off closes the lane inside its share, and flat timing holds the top to
its share at all four instances. The sign-off configurations take the
budgets from the SDCs through ``signoff/pcr_lane*.budgets.toml``, which
``make lane-budget-tomls`` writes and ``make flat-timing`` compares with the
SDCs. The layout's merged set gives every pin a lane share no larger than
any mode's, which flat timing also checks, except ``scan_en``, whose tree
closes at 5.0 ns at the functional period in the layout.

A pin without a timed path in a mode is held constant there, and the
specification's table names the value. ``scan_en`` and ``test_mode`` are held by case analysis in
func and capture, and ``test_mode`` also in shift, because the lane has no
reset bypass. In capture the top holds ``rst_n`` high, so the lane pin is
constant at the top, while the lane's own capture mode still times it as in
func. The scan input is timed in every mode, because the scan flops' scan
data input keeps its setup and hold arcs while ``scan_en`` is low.

The ``pcr_lane.*.sdc`` files of the hand-off state these budgets with the
arrival of the lane's reference register resolved for each corner.

Flat timing
-----------

The top with its four lanes is timed flat at ss and ff by
``make flat-timing``, in func, shift and capture at both operating points,
with both routed netlists, the top's SPEF and the lane's SPEF read at each
instance. Each run reads the lane's budgets from the lane's SDC of its mode
and judges every pin of every instance that has a timed path, at the lane's
own clock. For an input, the top's figure is the latest arrival at the pin
less the mean of the late clock arrivals at the instance's registers, no
larger than the top's share, and the earliest arrival less the mean of the
early arrivals, no smaller than the minimum delay. For an output, the
top's figure is the early mean plus the period, less the setup
uncertainty and the latest time at which the top can still take the
output, no larger than the top's share. Its hold figure is the late mean
plus the hold uncertainty less the time up to which the top needs the
output held, no smaller than the minimum delay. A pin without a timed path
must be constant, or the run fails. The worst figure of each pin at each
run is given in Table 7, setup at ss and hold at ff, and the same runs'
worst slacks over the whole flat design stand under it.

**Table 7.** Lane pins in flat timing

.. include:: generated/budgets.rst

``make flat-timing-bad-budget`` gives the pin with the least margin in func
at ss a budget 0.1 ns below the top's figure there, in a copy of the lane's
func SDC, and passes only if the flat check then fails on that pin alone.

Power
=====

Supply feeds
------------

The block has one supply pair, VPWR and VGND at 1.8 V, on met5 straps that
run across the whole width and carry the block's supply pins. The parent must
feed every strap from its ring at both ends. The feed points at which
sign-off held each supply ideal are given in Table 8.

**Table 8.** Supply feed points of ``pcr_top``

.. include:: generated/supply.rst

IR drop
-------

The static IR-drop limit of 3% per rail is shared as 2% for the top level
and 1% for each lane, because the drops of the two levels add. The drops
measured by sign-off are given in Table 9. Each SRAM macro is counted at
7.2 mW, the 83.33 MHz grade's 6 mW scaled with the clock, and the SRAMs
carry most of the top's power, so the figures are estimates. The drop from the
parent's supply to the feed points comes on top of these figures and is not
part of the block's 3%.

**Table 9.** Static IR drop by level and rail

.. include:: generated/ir.rst

Metal density and fill
======================

The flow places metal fill from the platform's fill rules, on met2 to met4 of
the lane and on met1 to met5 of the top. The density of the merged GDS was
measured by ``scripts/metal_density.py`` against two sets of the kit's rules.
The KLayout density deck bounds the whole area at 60% on li1 and met1 to
met4, and at 76% on met5. The kit's tiled density check takes 700 um windows
stepped by 70 um and asks for 35% to 60% on li1 and met1 to met4 and 45% to
76% on met5. Windows at the north and east edges are clipped to the outline.
The results are given in Table 10.

**Table 10.** Metal density of ``pcr_top``

.. include:: generated/density.rst

Table 10 gives the windows below the tiled minimum and above the maximum on
each layer. The KLayout deck leaves the minimum rules uncoded, so sign-off's
DRC does not see them. Before tape-out, fill must be added over the block's
area on li1 and met1 to met5 until the tiled minimum is met, keeping the
kit's spacing to the block's own shapes. The block's timing views do not
include the coupling of that fill. The margin for it is the flat setup slack
at ss and hold slack at ff given under Table 7.

Test
====

Scan chains
-----------

Full scan uses two chains on the core clock and one on the control clock in
the top, and four more on the core clock, each of which runs through a
lane's own chain and then through a segment of the top's registers placed
next to that lane. The segments bring the six chains on the core clock to
within three flops of each other, by the rule of the Atemoya-PCR
Specification, section 7.6. The chains are stitched anew on each layout's
placement, so their lengths and order differ between releases, and test
patterns of one release do not apply to another. The chains are given in
Table 11, from the chain reports of the hand-off's layouts. The longest
chain sets the number of shift cycles of a load.

**Table 11.** Scan chains

.. include:: generated/scan.rst

Test pins
---------

``scan_en`` selects the scan input of every scan flop and opens every clock
gate, those of the SRAM ports included, so the SRAMs are clocked in every
shift cycle and their contents are lost in a scan session. ``test_mode``
takes both resets straight from the ``rst_n`` and ``reg_rst_n`` pins, so the
tester controls them during the whole scan session, and has no other
effect. The lane has a ``test_mode`` pin that it does not read, kept for the
common pin plan. In operation both pins must be held low. The block is
constrained in the three modes of Table 12.

**Table 12.** Test pins by mode

=======  ============  =============  ==============  ======================  =================================
Mode     ``scan_en``   ``test_mode``  Resets          Clocks                  Port timing
=======  ============  =============  ==============  ======================  =================================
func     0             0              Asynchronous    Functional              Budgets of func, scan pins at
                                                                              5.0 ns of their clock
shift    1, timed      1              1, timed from   40.0 ns, one edge       Every port at 10.0 ns of 40.0 ns
                                      the pin
capture  0             1              1               Functional, one clock   Budgets of func
                                                      per pattern
=======  ============  =============  ==============  ======================  =================================

The parent's test program drives a scan session in the following steps,
with each time counted from the mean clock arrival of Table 4:

1. With both resets low, raise ``test_mode``. Then raise both resets and
   hold them and ``test_mode`` high for the whole session. Raise the resets
   within 10.0 ns after a shift edge with the clocks running at 40.0 ns, or
   at least one shift period before the first shift edge.
2. Load with ``scan_en`` high, pulsing ``clk`` and ``reg_clk`` on one common
   tester edge at 40.0 ns, each pulse high for 20.0 ns. Refer ``scan_en``
   and every other input to that edge. Change each input within 10.0 ns
   after a shift edge, and take each output no earlier than 10.0 ns before
   the next edge.
3. Lower ``scan_en`` within 10.0 ns after the last shift edge, and let at
   least one shift period pass before the first capture pulse.
4. Capture on ``clk`` or on ``reg_clk`` while the other clock stays idle,
   with one capture pulse (stuck-at) or with a launch pulse and a capture
   pulse one functional period apart (launch-off-capture). That period is
   10.0 ns on ``clk``, 12.0 ns on ``clk`` at 83.33 MHz and 20.0 ns on
   ``reg_clk``, and each pulse is high for half of it. Hold the functional
   inputs at the pattern's values from before the first pulse to after the
   capture edge, within the budgets of func.
5. Raise ``scan_en`` no earlier than the capture edge and within 10.0 ns
   after it, and let at least one shift period pass before the first unload
   edge. The unload of one pattern is the load of the next.
6. At the end, lower both resets before ``test_mode``, and write the
   configuration again after the resets rise.

A pattern captures on one clock only, because the paths between ``clk`` and
``reg_clk`` are asynchronous in operation and only bounded by a maximum
delay. ``scan_en`` has 29.64 ns from its pin to every scan enable, counted
from the mean clock arrival, of which the top spends up to 10.0 ns reaching
the lanes (section 5.2). A clock gate has that less the advance of its own
clock, up to about 3.3 ns at the top. The Atemoya-PCR Specification, section
7.6, derives these figures.

``make scan-shift`` simulates every chain at its full length, and
``make scan-capture`` applies random stuck-at and launch-off-capture
patterns to each level's routed netlist. ATPG patterns and fault coverage
are not part of this release.

Resets
======

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer in its own domain, so its clock must run for the release. The
requirements are given in Table 13.

**Table 13.** Reset requirements

=============  ====================  ==================================================
Reset          Minimum low time      Behaviour at the ports
=============  ====================  ==================================================
``rst_n``      4 ``clk`` cycles      ``match_ready`` and ``pose_valid`` low during reset;
                                     ``match_ready`` rises no earlier than 3 cycles
                                     after release; a register request waits; a
                                     request still high after its ``reg_ack`` may be
                                     served again after release, so a write may take
                                     effect over the reset value
``reg_rst_n``  4 ``reg_clk`` cycles  ``reg_ack`` low; the core keeps its state
=============  ====================  ==================================================

Both resets together return the whole block to its reset state. What each
reset alone does to a transfer in flight is given in the Atemoya-PCR
Specification, section Clocks, resets and modes. In functional mode both
resets are bounded by a maximum delay of one core period from their pins,
as asynchronous inputs, and take no input delay. In shift they reach every
reset pin through the bypass of ``test_mode`` and are timed for recovery and
removal, and in capture they are held high.

Spare cells and revision
========================

``ID`` reads 0x50435203, as in release 1.3, so software cannot tell the two
grades apart, and the parent must know the grade from its own
configuration. The revision byte comes from eight tie cells
(``u_regs.u_revision.g_bit[0..7].u_cell``), which a metal change can rewire.
Spare-cell islands stand over the logic of both levels, with every input
tied low through the island's tie cell and every output open. They are
placed so that every logic cell of the final layout has a spare of each type
within 150 um, which the final layouts meet with 176 islands at the top and
10 in each lane (run spares-2), and ``make spare-reach`` measures it.
No spare is used in this release. The islands of the top and then those of
the lane are given below.

.. include:: generated/spares_pcr_top.rst

.. include:: generated/spares_pcr_lane.rst

Known weaknesses
================

The following weaknesses are known:

* ``ID`` is the same in both grades, so the grade is known only from the
  parent's configuration.
* The tiled metal density is below the kit's minimum, as section 7 gives.
  Fill must be added before tape-out.
* Timing through the SRAMs rests on their typical-only views with a 10%
  derate, so those paths and the IR and power figures are estimates.
* ATPG patterns and fault coverage are not part of this release. The scan
  checks shift every chain and apply random patterns in capture.
* The hand-off SDC carries no clock reconvergence credit on its outputs, so
  their slacks lie below sign-off's (section 5.1).
* The core clock's insertion delay of Table 4 must be matched by the
  parent's tree at the matcher and pose-fusion registers, or the parent
  budgets change by the difference.
