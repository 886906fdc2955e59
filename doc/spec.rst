=================================
Atemoya-PCR Specification
=================================

.. sectnum::

Design
======

Atemoya-PCR registers a part model to a scene for a 3D bin-picking camera
processor. Matched point pairs from the feature matcher are stored on chip,
random triples are drawn from them, each triple that passes an edge-length
check is solved in closed form for a rigid pose, and the poses are scored
against every stored match by four scoring lanes. Each lane rejects a bad
hypothesis early by a sequential probability ratio test (SPRT). The search
stops once enough hypotheses have been scored for the best inlier ratio seen,
and the best pose leaves for the pose-fusion block with its inlier count.

The block is built in the sky130 PDK (sky130_fd_sc_hd) for a core clock of
100 MHz. This speed grade, release 1.4, keeps the function, outline and pin
plan of the 83.33 MHz grade of release 1.3, from which section 8 derives its
figures. The top level ``pcr_top`` holds the interfaces, eight SRAM macros,
the sampler, edge check, solver, hypothesis queue, termination controller and
register file. The scoring partition ``pcr_lane`` is hardened once and placed
four times as ``u_lane0`` to ``u_lane3``. Ports, registers and data formats are
given in the Atemoya-PCR Interface Description.

Release 1.5 constrains the scan test in three modes (section 7.6) and
operates the grade's layout at 83.33 MHz as well (section 8.8).

Frame operation
===============

Phases
------

A frame runs in four phases, reported in ``STATUS.PHASE``.

1. Load. Matches are accepted on the match port and written to the match store
   until the match flagged last. N is the number of stored matches, at most
   512.
2. Run. The match store is read as a circular stream of addresses 0 to N - 1
   that is broadcast to the four lanes. The sampler, edge check and solver fill
   the hypothesis queue, and the queue loads every idle lane. The termination
   controller counts lane results and keeps the best hypothesis.
3. Drain. Drawing has stopped. The stream keeps circulating until every lane
   is idle, and the sampler, edge check, solver and queue are emptied.
4. Output. The best rotation is converted to a quaternion and the pose is
   offered on the pose port. After the transfer the block returns to the load
   phase.

A frame with N below 3 spends one cycle in PHASE 1 (``RUN_CYCLES`` reads 1),
skips the drain phase and leaves with the identity pose.

Stopping
--------

The termination controller ends drawing at the first of the following events
and records it in ``STATUS.STOP``.

* Bound. The number of lane results k in the frame satisfies
  (1 - e^3)^k <= 1 - p, where e is the best inlier ratio (best count / N) and
  1 - p is the ``CONFIDENCE`` register. This is the bound k_max of RANSAC for
  confidence p. The controller evaluates the left side in fixed point as given
  in section 4.8, and the stop may come up to 1% of k_max (at least 1 result)
  early or late against the exact real-valued bound. After ECO 1 it may come
  up to 52 more results late, counted from the result that set the final
  best, as the termination controller's section gives. ECO 2 does not
  change this.
* Hypothesis limit. k reaches ``HYP_LIMIT``.
* Triple limit. The number of triple attempts reaches ``TRIPLE_LIMIT``. A
  triple attempt is a triple that completes the edge check, or one that is
  abandoned after 8 consecutive edge failures (section 4.4).

At the bound or the hypothesis limit, results reported after the stop are
discarded. At the triple limit the hypotheses already drawn are still solved
and scored, and their results count and can change the best, until the queue
is empty and every lane is idle. A stop by the bound or the hypothesis limit
during that time ends the counting as it does before the triple limit. Only results of hypotheses that completed
scoring against all N matches can become the best hypothesis.

Scoring
=======

Residual
--------

For a match (p, q) and a hypothesis (R, t), with R in Q1.10 and all other
values in point LSB, each lane computes for each axis i

    s_i = r_i0 * p_x + r_i1 * p_y + r_i2 * p_z

    d_i = ((s_i + 512) >>> 10) + t_i - q_i

where >>> is an arithmetic right shift, so R p is rounded half up to whole
LSB. The residual is e = d_x^2 + d_y^2 + d_z^2 in LSB^2, saturated to
2^32 - 1. The match is an inlier when e does not exceed ``RESIDUAL_LIMIT``
(unsigned compare). No other rounding or saturation takes place, so every
value is exact.

Sequential test
---------------

At load, each lane takes three signed 16-bit values from the controller: the
inlier step, the outlier step and the limit, all in units of 1/256 bit of
log-likelihood ratio. The lane holds a signed accumulator that starts at 0 and
adds the inlier step for each inlier and the outlier step for each outlier.
The accumulator is wide enough that 512 steps cannot overflow it. The
hypothesis is rejected after the first match at which the accumulator exceeds
the limit. The add and the compare take place in one cycle.

A lane completes when it has tested exactly N matches without a rejection. It
then reports its inlier count and N tested matches. A rejected hypothesis
reports the inliers and matches tested up to and including the rejecting one.

Lane behaviour
--------------

A lane is idle after reset and after it reports a result. A hypothesis load
(``hyp_load`` high) makes it active. The lane tests the broadcast matches that
reach its input register after the hypothesis has reached its hypothesis
register, one match per broadcast, starting wherever the stream stands. Since
the stream visits the N addresses in turn, the lane tests every match exactly
once. A load to an active lane replaces its hypothesis, and no result is
reported for the replaced one.

The stream advances one match every ceil(9 / LANE_MULTS) cycles, so that a
lane with LANE_MULTS multipliers (3 to 9) finishes each match before the next
arrives.

Units
=====

.. include:: spec/units.rst

Memories
========

Macros
------

The block contains eight SRAM macros of the PDK's ``sky130_sram_macros``
library, each with a read-write port 0 and a read-only port 1. They are
reached only through the wrappers ``pcr_sram_512x32`` and ``pcr_sram_256x32``,
which clock each port in use through its own clock gate and enable all four
bytes of the write mask. The instances are given in the following table.

========================================  =====================================  =======================
Instance                                  Macro                                  Ports in use
========================================  =====================================  =======================
``u_match_store.u_bank0`` to ``u_bank2``  ``sky130_sram_2kbyte_1rw1r_32x512_8``  0 read and write, 1 read
``u_hyp_queue.u_bank0`` to ``u_bank4``    ``sky130_sram_1kbyte_1rw1r_32x256_8``  0 read and write
========================================  =====================================  =======================

Port timing
-----------

Each port registers its chip select, write enable, write mask, address and
write data at a rising edge of its clock. A write stores the selected bytes at
the following falling edge. A read takes the word at that falling edge and
drives it on the port's output. For requests registered at a rising edge R,
with a clock period T, the output of each port is given in the following
table.

======================  ============================  ============================
Time after R            Read on this port             Write on port 0, or no access
======================  ============================  ============================
0 to 1 ns               Result of the previous cycle  Result of the previous cycle
1 ns to T/2 + 3 ns      Unknown                       Unknown
T/2 + 3 ns to T + 1 ns  Read data                     Unknown
======================  ============================  ============================

Read data is therefore valid only around the rising edge at R + T, and every
reader takes it into a register at that edge. It is not held into later
cycles, and a write does not pass its data to the output of port 0. A capture
register that loads in every cycle holds an unknown value after a cycle
without a read, and the design uses it only after a read. The 3 ns and 1 ns
are the values of the PDK's behavioural model. The macro's timing views give
the real clock-to-output time, and timing analysis holds it to the capture
register at R + T.

Port clocks
-----------

The macro's views charge the same energy for every clock edge of a port,
whether the port is selected or not. Each port in use is therefore clocked
through a ``pcr_clock_gate`` (a ``sky130_fd_sc_hd__sdlclkp_4``) in its
wrapper. Its clock pulses in the cycles in which it reads or writes and in
the cycle after each, so that the port registers a deselect before its clock
stops and never rests with a row selected. Port 1 of the queue
macros is never selected. It shares port 0's gated clock, which keeps its
pins on a clock for timing at the cost of port 0's few access cycles. The
gates are given in the following table.

========================================  ============  ==========================================
Gate                                      Port          Select, the inverted chip select
========================================  ============  ==========================================
``u_match_store.u_bank*.u_port0_gate``    Match port 0  ``run ? rd_enable : wr_enable``
``u_match_store.u_bank*.u_port1_gate``    Match port 1  ``p1_enable`` from the stream
``u_hyp_queue.u_bank*.u_port0_gate``      Queue port 0  ``write_now | read_now``
========================================  ============  ==========================================

Each gate's enable is the select OR the select of the previous cycle, held
in a register of the wrapper that the core reset clears.

The gate's latch is transparent while ``clk`` is low, so the enable must
meet the gate's setup before the rising edge at the gate and hold after it.
Timing analysis checks this as a clock-gating check at the gate, in addition
to the chip select's own setup and hold at the macro. The match selects come
from registers through a multiplexer, and the queue's from the solver's
valid, the queue's ready, its count compare and the refill logic, a few
levels of AND-OR logic. Sign-off timing measures the slack of every enable
in its clock-gating checks. The gate adds its delay to the port's clock, and
the clock tree balances the macro's clock pin to the mean arrival at the
registers as before.

A stopped port keeps its last registered request, which is always a
deselect, and its output keeps its last value. Readers take read data only at R + T after a read, as the table
of port timing gives, so the gates change no cycle of the design. The stream
read address still reaches the lane input registers in 4 cycles and a lane
is still reloaded in 3, against the limits of 5 and 7.

While ``scan_en`` is high every gate is open, so in scan shift each port is
clocked in every cycle as before, and the SRAM contents are lost in a scan
session (section 7.6). An asserted reset clears the registers
that drive the enables, so every port is idle from the next clock edge. A
reset that asserts while ``clk`` is high leaves that cycle's pulse to end at
the falling edge, and an access registered at that rising edge completes
as it would on an ungated clock. Because the reset also clears the
previous-cycle select, a port accessed in the cycle of the reset may rest
with that request registered until its next access, which only a write
followed by a port 1 read of the same word could observe, and the design
starts every frame with writes on port 0.

Undefined cases
---------------

The outcome of the following cases is undefined, and the design avoids both.

1. A read on port 1 of the word that port 0 writes in the same cycle. The
   match store never does this, because port 1 reads only in the run and
   drain phases, when port 0 does not write. The queue never selects port 1.
2. A read of a word that has not been written since power-up. The content is
   unknown at power-up and no reset clears it. The stream and the sampler
   read only addresses below N, which the load phase of the frame has
   written, and the queue reads only the words between its pointers.

Simulation models
-----------------

The testbenches use the project's own models of the two macros, which follow
this section and print nothing. In what the design can see, they differ from
the PDK's behavioural models in two cases. In case 1 they give an unknown
word, where the PDK's models give old or new data by the simulator's order of
events. They also test case 1 against port 0's last registered request,
where the PDK's models test the pins at port 1's edge. Because every port
registers a deselect before its clock stops, port 0's last registered
request is never a write when port 1 reads, and the two tests agree. The
stream's testbench, which leaves port 0 idle through the run, shows it on
both sets of models. The top-level
testbench also runs on the PDK's models as installed
(``make bench-kit-sram``), and fails where those models report case 1.
The stream's testbench also runs on them (``make test-stream-kit``).

Floorplan and budgets
=====================

Floorplan
---------

The data flow runs from the matcher pins on the west edge through the match
store, south into the lanes and east to the pose and register pins. The
floorplan follows it, and every macro and pin is placed by the layout scripts
from a query of the netlist. The regions are given in the following table.

================  ==============================================================
Region            Contents
================  ==============================================================
West channel      70 um wide, the full height: match input stage and the matcher
                  pins
West column       The three 512x32 match macros, R0, 60 um apart
North row         The five 256x32 queue macros, R0, 60 um apart, starting at the
                  west column's x, 20 um from the north edge
South row         The four lanes, R0, with plain 30 um channels, 40 um from the
                  south edge, pins on their north edges and scan and test pins
                  on their south edges
South margin      Rows below a 10 um keep-out under the lanes for the clock
                  trunk's entry, the south port buffers and the scan and test
                  repeaters of the lanes
Band              Between the lanes and the north row: stream registers, sampler,
                  edge check, solver, queue controller, termination controller,
                  pose output and register bridge
================  ==============================================================

The height is set by the west column and the north row: 40 um of south margin,
three 416.54 um macros with two 60 um gaps, a gap of about 100 um for the
port 0 pins of the first queue macro, one 397.5 um macro and 20 um of north
margin give about 1,927 um, which snaps to whole rows as 1,928.5 um. The width
is 1.6 times the height, 3,085.7 um.

The lane holds 7,898 cells after synthesis (76,349 um2). Scan flops, repair
buffers and the clock tree add about 18% of cell area, and at the
specification's 50% starting utilization the lane is 367.5 um by 478.7 um. This is smaller than the
plan's first estimate, so the south row is centred in the width east of the
west column and the outline is still set by the macros.

The plan's first size estimates are corrected by the synthesized and placed
design, as the following table gives. Nothing was added or removed for
size: the lane is smaller than estimated, and the top's own logic larger,
mostly in the solver's datapath and the queue and stream registers.

===========================  ==============  =============================
Figure                       First estimate  Measured on the frozen RTL
===========================  ==============  =============================
Lane, after synthesis        16,000 cells    about 7,900 cells
Top's own, after synthesis   17,000 cells    about 42,000 cells
Whole block, placed          81,000 cells    about 100,000 cells, no taps
===========================  ==============  =============================

Timing budgets
--------------

The core period of 10.0 ns leaves the logic of one stage about 7.8 ns: a scan
flop with reset at ss_100C_1v60 takes up to 0.74 ns from clock to output and
0.65 ns of setup, the setup uncertainty is 0.36 ns, and 5% of on-chip
variation takes the rest. SRAM read data is valid after the falling edge, so a
capture register beside the macros has about 3.2 ns, an estimate on the
macro's typical-only view. Section 8.2 gives the arithmetic.

The budgets of the ports in functional mode are given in the following
table. Each counts from the mean clock arrival at the block's registers, so
the clock insertion delay belongs to the parent.

============================  ==============  ====================================================
Interface                     External delay  Left inside the block (after uncertainty)
============================  ==============  ====================================================
Matcher inputs                6.5 ns          3.14 ns, pin to the first flop only;
                                              ``match_valid`` and ``match_last`` also
                                              pass one gate to the ``match_ready`` flop
match_ready                   6.5 ns          3.14 ns, from a flop beside the pins
Pose ports                    4.5 ns          5.14 ns, to and from flops beside the pins
Register port                 10.0 ns         9.64 ns of the 20.0 ns control period
Scan pins on ``clk``          5.0 ns          4.64 ns at each level
Scan chain 2, on ``reg_clk``  5.0 ns          14.64 ns of the 20.0 ns control period
``scan_en``, ``test_mode``    5.0 ns          None, held at 0 by case analysis
``rst_n``, ``reg_rst_n``      --              Maximum delay of 10.0 ns from the pin
Lane inputs, ``scan_in``      6.5 ns          3.14 ns inside the lane, pin to flop
Lane outputs                  6.5 ns          3.14 ns inside the lane, flop to pin
Lane ``scan_out``             7.5 ns          2.14 ns inside the lane, flop to pin
============================  ==============  ====================================================

Each scan input pin feeds only the scan data input of the first flop of its
chain, and each scan output leaves from the last flop. The scan flops keep
the setup and hold arcs of their scan data input while ``scan_en`` is low,
so a scan input is timed in every mode. For chains 3 to 6 the path runs
from the top's pin through the top to the lane's first flop, and from the
lane's last flop to the first flop of the top's segment that follows the
lane (section 7.6). The lane's ``scan_out`` keeps the top share of 7.5 ns
that it had when the chain left the lane for the top's own pin, although
the first register of the segment now stands beside the lane, and
``scan_in`` has the 6.5 ns of the other lane inputs. ``scan_en`` and
``test_mode`` are held by case analysis in functional mode and in capture,
so their delays time no path there. The scan enable tree and the resets
through the bypass of ``test_mode`` are timed in shift (section 7.5).
Capture keeps the budgets of this table at the functional periods, because
the parent's own scan registers launch and capture at speed.

Every lane pin has a budget in every mode at both operating points. The
top's share is the pin's input or output delay in the lane's constraints,
and the lane's share is the period less that and the setup uncertainty, so
the two shares and the uncertainty add up to the period. The budgets of
every pin are given in the following table, with the pins that have no
timed path at the top in a mode and the value at which they are held. The
lane's sign-off closes the lane inside its share, and flat timing holds the
top to its share at all four instances (section 8.3).

.. include:: generated/lane_budgets.rst

In scan shift, where the scan paths are real, every port of the top has
10.0 ns and every port of the lane 20.0 ns of the 40.0 ns period, and the
two levels add up. Between a top pin and a lane pin the top keeps 10.0 ns,
on ``scan_en`` and, with ``test_mode`` high, on ``rst_n`` to the four lanes.
Chains 3 to 6 reach their lane from a register of the top, and that path
must arrive within the lane's 20.0 ns. Section 7.6 derives both figures from
the test protocol.
The top's shift timing runs through the lane's timing view as in functional
mode.

The matcher's capture registers are clocked with the rest of the tree, and
the hold delay that the inputs' minimum delay of 0.0 ns asks at ff is taken
from the 3.14 ns (section 7.3). Releases 1.3 to 1.5
clocked them 0.35, 0.25 and 0.20 ns early instead. On the layout of run
grade-timing-1, with the advance of 0.35 ns, the tree put 26 of these
registers up to 0.503 ns from the mean at ss, which failed the 0.5 ns limit
on port registers.

The lane budget leaves the top 6.5 ns to bring the broadcast and hypothesis
buses from their repeater registers at the centre of the band to the farthest
lane pin, about 1.2 mm away, and to take the results back. Every lane input
goes straight into a flop and every output leaves from one, so the lane needs
only a short pin-to-flop path. ``hyp_load`` also enables the clock gate of
the lane's hypothesis input registers, which closes at the gate's own clock
edge, about 0.5 ns ahead of the registers', and is well inside the 3.14 ns.
All four instances see the same budget, which section 8.3 derives from the
flat timing of release 1.3.

Power
-----

The power on the workload at tt_025C_1v80 has a goal of 174 mW. The static
IR-drop limit of 3% per rail is shared as 2% for the top level and 1% for
each lane, because the drops of the two levels add. In both figures each
SRAM macro is counted at 7.2 mW. Section 8.5 derives them from the 83.33 MHz
grade.

Clocks, resets and modes
========================

Clocks
------

The clocks are given in the following table.

=========  =========  ===================  ===================  ====================
Clock      Port       Period, functional   Period, scan shift   Domain
=========  =========  ===================  ===================  ====================
clk        clk        10.0 ns              40.0 ns              Core, lanes, macros
reg_clk    reg_clk    20.0 ns              40.0 ns              Register port
=========  =========  ===================  ===================  ====================

The two clocks are asynchronous. The only paths between them are the register
bridge's request and acknowledge, each through a two-flop synchronizer, and
the held address, data and read-data registers that are sampled only after a
synchronized edge. Every path between the two clocks is bounded to one
functional core period, 10.0 ns, in functional mode and in capture, and so
is every path from an asynchronous reset input in functional mode. Capture
runs each clock at its functional period. In scan shift the tester pulses
both clocks on one edge, so the paths between them are timed for setup at
the shift period (section 7.5).

Clock gating
------------

Every clock gate is a ``pcr_clock_gate`` with its latch open while ``clk`` is
low, so its enable is timed like a flop's input at the gate's clock pin. The
gates and their enables are given in the following table. The workload
fractions are those of run power-1.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Gate
     - Clocks
     - Enable
   * - ``u_match_store.u_bank*.u_port0_gate``
     - Match macro port 0
     - Port 0 select, 53% of cycles
   * - ``u_match_store.u_bank*.u_port1_gate``
     - Match macro port 1
     - Stream read, 83% of cycles
   * - ``u_hyp_queue.u_bank*.u_port0_gate``
     - Queue macro ports 0 and 1
     - Queue read or write, 2.3% of cycles
   * - ``u_hyp_queue`` head, load and shadow gates
     - Queue head, repeater stage and shadow copies
     - Refill, grant
   * - ``u_match_in.u_skid_gate``, ``u_write_gate``
     - Skid entry, write stage
     - Skid load, ``take``
   * - ``u_regs.u_write_gate``, ``u_serve_gate``, ``u_copy_gate``
     - Live configuration, served read data, run copies
     - Register write, ``serve``, ``cfg_copy``
   * - Gates of ``u_sampler``, ``u_edge_check`` and ``u_solver``
     - The unit's registers and datapath groups
     - Unit busy, about 75% of cycles
   * - Gates of ``u_sprt_ctrl``
     - Steps, bound, best word, lane result counts
     - Unit busy, best changed, lane result
   * - ``u_pose_out.u_clock_gate``, ``u_pose_gate``
     - Conversion, pose fields
     - Conversion busy, field write
   * - ``u_lane*.u_clock_gate``
     - Lane pipeline, accumulator, counters and match register
     - Lane active or loading, 72% to 78% of cycles
   * - ``u_lane*.u_hyp_gate``, ``u_input_gate``
     - Lane hypothesis and its input registers
     - ``in_load``, ``hyp_load``, 0.2% of cycles

Clock distribution
------------------

Both levels build their clock trees by script from the placement. The tree
of each level has three parts: the clock gates, split by placement, the
leaf drivers of the registers, and levels of 16x clock buffers above them
that reach the clock pin.

**Floor.** The floor of each tree follows from the floorplan and from the
delays of the kit's clock cells at ss. A 16x clock buffer takes 0.19 to
0.41 ns at ss as its load grows from 1 to 180 fF, and one that drives about
800 um of wire takes about 0.45 ns. A clock gate (``sdlclkp_4``) takes
0.30 ns into 7 fF and 0.45 ns into the 40 to 50 fF of 16 registers within
60 um. The floor estimate of each level is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pcr_top``
     - ``pcr_lane``
   * - Clock pin
     - South edge, x = 1,910 um
     - North-west corner
   * - Farthest register from the pin (Manhattan)
     - 3,463 um
     - 717 um
   * - Lane clock pins from the top's pin
     - 626 to 1,185 um
     - --
   * - Repeated stages to cover the distance, at 800 um
     - 4 to 5 (1.8 to 2.3 ns)
     - 1 (0.3 ns)
   * - Leaf drivers (gate groups and free groups)
     - About 1,500
     - About 160
   * - Levels of fanout 8 above them
     - 3 to 4, partly shared with the stages above
     - 2 to 3 (0.7 to 1.0 ns)
   * - Gate or leaf driver
     - 0.45 ns
     - 0.45 ns
   * - Pin, input buffer
     - 0.35 ns
     - 0.35 ns
   * - Estimated floor of the register mean at ss
     - 3.1 to 3.6 ns
     - 1.4 to 1.8 ns

The lane's target of 1.5 ns for the register mean at ss lies inside its
estimated floor, because its clock pin stands at the north-west corner
(the pin plan of release 1.3) and the farthest register is 717 um away. Its
spread target of 0.10 ns is below the steps that sizing the leaf drivers
gives (about 0.03 to 0.10 ns). Both are targets that the estimate shows at
or beyond reach, and the results are given in section 9.8.

**Clock gates.** After placement every clock gate is split by its sinks'
places. The sinks are halved across the longer side of their bounding box at
the median until each group holds at most 16 sinks within 60 um on either
side, which is one leaf cluster. The gate keeps the first group, and each
other group gets a copy of the gate on the same enable and test enable,
placed at the centre of its sinks. Gates that drive other gates are split
first from the inner ones, so that an outer gate's groups count the copies
of the inner gate at their new places. The enables are then repaired for
the added load.

**Leaves.** Every register and macro clock pin sits one driver below the
tree. The driver is either a copy of its clock gate or, for registers
without a gate, a leaf buffer over a group formed by the same rule. A gate
that drives other gates stands one level higher, and its own registers get
a leaf buffer, so that both paths have the same depth.

**Levels and trunk.** The drivers are grouped by halving again, at most 8 a
group within 150 um, and the span doubles at each level (at the top the
fanout falls to 4 from the third level). Each group gets a 16x clock buffer
at the centre of its loads. Where the farthest load of a buffer lies more
than 800 um away (400 um in the lane), every load of that buffer gets the
same number of repeaters, so that the branches stay matched. The last
group's buffer is the root, and it is reached from an input buffer at the
clock pin by the trunk, on repeaters at the same spacing. No coordinate is
typed in: the root, the level buffers and the trunk follow from the
placement and the pin.

**Lanes.** The lane clock pins branch off at the top's clock pin through a
buffer of their own, each on its own repeaters. Delay cells in front of each
pin then bring the lane's registers to the top's register mean at ss, with
the insertion delay that the lane's timing view gives.

**Balance.** The levels are balanced from the root down, and then the leaf
drivers. At each level the drivers are sized, and gates and level buffers
may take a delay cell in front, towards a target arrival at their loads.
Leaf buffers choose among clock buffers and clock delay cells of their own
sizes. The target is a percentile of the level's arrivals, given in the
following table, with the clock slew at the sinks within 0.20 ns at ss. A
higher percentile lowers the spread for some insertion, since a driver that
is early can be delayed but one that is late can only be sized up.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - ``pcr_top``
     - ``pcr_lane``
   * - Levels, at placement
     - 50th percentile
     - 90th percentile
   * - Leaf drivers, at placement
     - 70th percentile
     - 90th percentile
   * - Leaf drivers again, on the extracted routes
     - 80th percentile, by size alone
     - --

At the top the routes spread the register arrivals beyond the estimate at
placement, so the routed ECO stage balances the leaf drivers again on the
extracted routes by size alone, since a delay cell in front would change
the driver's input net, and then repairs setup and hold with 0.05 ns of
margin each. A leaf whose registers then see more than 0.22 ns of slew at
ss (about 135 ps at tt) takes the next larger size; a gate copy that is
already of the largest size (``sdlclkp_4``) drives its group through a
``clkbuf_8`` placed at the centre of the group's clock pins, and the
group's registers come later by that buffer's delay. The clock slew at a
register pin must stay within the specification's 150 ps at tt, which
sign-off's clock check measures. The same stage gives an output pin with
less than 0.25 ns of hold slack in its session a delay cell ahead of its
pin-side buffer, since flat timing reads those outputs up to 0.16 ns worse
(record signoff-trees-1).

**Matcher registers.** Release 1.5 asked the matcher's capture registers
0.20 ns ahead of the tree, because the inputs' minimum delay of 0.0 ns from
the mean arrival, with the derates on both clock paths, asked for hold delay
that cost the setup side several times as much at ss. The designed tree
clocks them with the other registers, with no advance. A register at the
mean then needs about 0.1 ns of hold delay at ff, about 0.2 ns with the
flow's hold margin, and a delay cell costs 2.3 to 2.7 times its ff delay at
ss, about 0.5 to 0.6 ns of the 3.14 ns inside the block. That fits, and it
keeps the matcher registers at the mean for the parent, where an advance
would count against the 0.5 ns by which a port register may stand from it.
``make matcher-paths`` reports the hold cells on the matcher inputs and the
setup and hold slack of those paths (section 9.8 gives them for the designed
tree).

Resets
------

Each reset is asserted asynchronously and released synchronously through a
two-flop reset synchronizer in its own domain. The minimum lengths and the
effect of each reset alone are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Core and lanes return to their reset state. A frame in any phase is
       abandoned, ``match_ready`` and ``pose_valid`` go low, and configuration
       registers return to their reset values. A register request in flight
       stays pending and is served after the reset ends. A request still held
       high after its ``reg_ack`` may be served again after the reset ends, so
       a write may take effect over the reset value. ``match_ready`` rises
       no earlier than 3 cycles after ``rst_n`` rises.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The register bridge's control side returns to idle and ``reg_ack`` goes
       low. A write that has crossed to the core may still take effect. Core
       registers keep their values, and frames in progress are not affected.

Both resets together return the whole block to its reset state. The minimum
lengths cover the two synchronizer stages of each domain and the four-phase
handshake between them.
In scan test ``test_mode`` takes both resets past their synchronizers
(section 7.6).

Modes
-----

The block is constrained in the three modes of the following table, at
every corner of section 8.1. The constant values in the table are held by
case analysis.

=======  ================  ===============  ======================  =================  ==========================
Mode     ``scan_en``       ``test_mode``    ``rst_n``,              Clocks             Use
                                            ``reg_rst_n``
=======  ================  ===============  ======================  =================  ==========================
func     0                 0                Asynchronous, each      Functional         Normal operation
                                            through its own
                                            synchronizer
shift    Timed from the    1                Timed from the pin      40.0 ns, one       Scan load and unload
         pin                                through the bypass      tester edge
capture  0                 1                1                       Functional         Launch and capture, one
                                                                                       clock at a time
=======  ================  ===============  ======================  =================  ==========================

Clock gates of the type ``sky130_fd_sc_hd__sdlclkp`` switch off lanes, idle
units, SRAM ports and register banks that hold most of the time, and open
while ``scan_en`` is high.

In func the scan flops take their data inputs, the clock gates follow their
enables and each reset reaches its domain through its own two-flop reset
synchronizer. Both resets are bounded by a maximum delay of one core period
from the pin, with no hold check, and the ports have the budgets of section
6.2.

In shift ``test_mode`` is a static pin, high for the whole scan session.
``scan_en`` is not held. It is timed from its pin through its buffer tree to
the scan enable (``SCE``) of every scan flop and the test enable (``SCE``) of
every ``sky130_fd_sc_hd__sdlclkp``, for setup and hold at every corner, with
an input delay on each clock. Both clocks shift on one tester edge, so the
paths between them are timed for setup at the shift period. Hold between the
clocks is not checked. In shift every register takes its scan input, no
chain changes clock, every clock gate is open, so that no gate's enable is
used, and no SRAM pin takes data from the other clock. Capture pulses one
clock at a time. Nothing therefore holds data that the other clock launched
on a shared edge. ``rst_n`` and ``reg_rst_n`` reach every reset pin straight
through the bypass of ``test_mode``, and are timed there for recovery and
removal. The ports have the shift budgets of section 6.2.

The endpoints of the hold paths between the clocks were queried on release
1.4's routed top (run release-7) at ff, under the shift constraints without
the hold exception between the clocks. Every such path ends at a register's
data or scan enable pin or at a clock gate's enable, and none at an SRAM pin,
as the following table gives. The paths to scan enable pins are those of
``scan_en``'s input delay on the other clock.

=======================  ==================  ==================  =========
Launch to capture clock  Register data pins  Clock gate enables  SRAM pins
=======================  ==================  ==================  =========
``reg_clk`` to ``clk``   271                 1                   0
``clk`` to ``reg_clk``   34                  0                   0
=======================  ==================  ==================  =========

In capture ``scan_en`` is held at 0 and ``test_mode`` at 1, and both resets
are held inactive, because the test protocol keeps them high for the whole
session (section 7.6). ``clk`` and ``reg_clk`` run at
their functional periods with the functional uncertainty, the crossings are
bounded as in func, and the ports keep the budgets of func. The lane's
capture mode keeps its ``rst_n`` timed as in func.

The lane has the same three modes, with the test pins held as at the top.

The layout flow closes one merged constraint set on each level in place of
the three modes. It runs the functional clocks with ``scan_en`` and
``test_mode`` free. At the top ``scan_en`` has 2.5 ns from the mean clock
arrival on each clock, less than the 5.0 ns of the scan pins because the
clock gates are clocked ahead of the mean by a level of the tree (section
7.3). Each clock's
registers and gates take it by their own clock's delay, and the paths
through it between the clocks are false. ``test_mode`` has no input delay
and is bounded like the resets by a maximum delay of 10.0 ns from the pin.
Both resets are bounded by one core period and given a minimum input delay
of 0, so that removal is repaired. Scan chain 2 has 6.0 ns, the figure of
the 83.33 MHz operating point, at which ``reg_clk`` keeps its period
(section 8.8). The lane's flow set gives ``scan_en`` the 5.0 ns of its scan
pins. Every path of the three modes is therefore timed in the flow at the
functional period, which is at least as strict as each sign-off mode at
both operating points. The lane's timing views are written from this set,
so they carry the arcs of its scan enable and scan input.

Scan test
---------

The block is tested by full scan, with the tester driving both clocks, the
test pins and both resets. A scan session runs in the following steps. Times
at the pins count from the mean clock arrival at the block's registers, as
the port budgets of section 6.2 do.

1. Set-up. With both resets low, ``test_mode`` rises. Both resets then rise
   and stay high for the whole session, and so does ``test_mode``. Both
   inputs of each reset's bypass are low while ``test_mode`` changes, so
   every reset pin stays asserted and ``test_mode`` needs no timing. The
   resets rise within 10.0 ns after a shift edge, as every input does in
   shift, with the clocks running at the shift period. A tester that holds
   the clocks instead lets at least one shift period pass between the rise
   and the first shift edge, which is equivalent.
2. Load. ``scan_en`` is high, and ``clk`` and ``reg_clk`` pulse together at
   25 MHz (40.0 ns) on one common tester edge, so their rising edges
   coincide at the pins within the clock uncertainty. ``scan_en`` and every
   other input are referenced to that edge. Each input changes within
   10.0 ns after a shift edge, which is the shift port budget, and each
   output is valid 10.0 ns before the next edge. The longest chain sets the
   number of shift cycles.
3. ``scan_en`` falls within 10.0 ns after the last shift edge. At least one
   whole shift period passes between the last shift edge and the first
   capture pulse.
4. Capture, on ``clk`` or on ``reg_clk`` while the other clock stays idle
   with no edge. A pattern has either one capture pulse (stuck-at) or a
   launch pulse and a capture pulse one functional period apart
   (launch-off-capture). That period is 10.0 ns on ``clk`` in the grade,
   12.0 ns at the 83.33 MHz operating point, and 20.0 ns on ``reg_clk``.
   The functional inputs hold the pattern's values from before the first
   pulse to after the capture edge, within the budgets of func.
5. ``scan_en`` rises no earlier than the capture edge and within 10.0 ns
   after it, and at least one shift period passes before the first unload
   edge. The unload of one pattern is the load of the next.

The session ends as it began. Both resets fall before ``test_mode`` falls,
and the block then leaves reset through its synchronizers as at power-up.

Every clock pulse is high for half its period. A shift pulse is high for
20.0 ns, and a launch or capture pulse for half the functional period,
5.0 ns on ``clk`` in the grade, 6.0 ns at 83.33 MHz and 10.0 ns on
``reg_clk``. The constraints' clock waveforms assume this duty of 50%, and a
wider pulse would take time from the paths that start at the falling edge,
because the SRAMs give read data after it (section 8.2).

Each pattern captures on one clock only. The paths between ``clk`` and
``reg_clk`` are asynchronous in operation and only bounded by a maximum
delay, so a capture on both clocks at once would not be repeatable.

The test pins act in each mode as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - Pin
     - Function
     - func
     - shift
     - capture
   * - ``scan_en``
     - Selects the scan input of every scan flop and opens every clock gate
     - 0
     - 1, falling and rising as steps 3 and 5 give
     - 0
   * - ``test_mode``
     - Takes both resets past their synchronizers, ``rst_out_n =
       test_mode ? pin : synchronized``, and does nothing else. The lane's
       ``test_mode`` pin is read by no cell and is kept for the common pin
       plan
     - 0
     - 1
     - 1
   * - ``rst_n``
     - Reset of the core and the lanes
     - Asserted asynchronously, released through its synchronizer on ``clk``
     - 1, straight from the pin to every reset pin
     - 1
   * - ``reg_rst_n``
     - Reset of the register bridge's control side
     - Asserted asynchronously, released through its synchronizer on
       ``reg_clk``
     - 1, straight from the pin to every reset pin
     - 1
   * - Test enable of each clock gate (``SCE``)
     - Driven by ``scan_en``
     - Gate follows its enable
     - Gate open
     - Gate follows its enable

``scan_en`` also opens the gates of the SRAM ports, so the SRAMs are clocked
in every shift cycle and read and write at the addresses that the shifted
state gives. Their contents are not kept through a scan session, and neither
are the registers. After the session the configuration is written again and
a frame starts from the load phase.

The block has seven scan chains: chains 0 and 1 on ``clk``, chain 2 on
``reg_clk``, and chains 3 to 6 on ``clk``. Each of chains 3 to 6 runs from
its pin through the lane's own chain (lanes 0 to 3 in turn), then through a
segment of the top's registers placed next to that lane to its scan output.
The segments are stitched by the layout flow. The RTL joins the lane's scan
output to the pin, and the flow moves that inserted output to the
segment's end, so every lane pin keeps the connection of the RTL. The net
that joins the lane's scan output to the segment keeps the port's name from
synthesis, so the final stage renames it (``net_scan_out_3_`` for chain 3):
no net of a final DEF bears a port's name unless it is that port's net, since
a reader that joins a port to the net of its name would give the net a
second driver (``make def-port-nets``). A segment
ahead of the lane would drive the lane's scan input from a register, which
differs from the RTL at a partition pin, and sign-off accepts inserted
connections at the top's own ports only. They balance the six chains on ``clk`` by the
following rule, in which N is the number of the top's scan flops on
``clk``, L the length of the lane's chain and T the target length.

* T = ceil((N + 4L) / 6).
* Each lane's segment holds T - L flops. These are the top's ``clk``
  registers nearest the lane by placement, measured from the register to
  the lane's outline, with pairs of register and lane taken nearest first
  until each segment is full. A segment runs in the serpentine order of the
  placement, in the direction that starts nearer the lane's scan output.
* Chains 0 and 1 share the remaining ``clk`` registers in the same order,
  the second taking the extra flop of an odd count.
* Chain 2 holds the registers on ``reg_clk``.
* No chain and no segment ends on the first stage of a synchronizer.

Lengths and order come from the chain reports of the layout, which the
integration notes give. The figures of the layout of run chains-1 are given
in the following table, against those of release 1.5 (run release-9). A
load takes one shift cycle for each flop of the longest chain.

=====================================  ============  ============
Figure                                 Release 1.5   chains-1
=====================================  ============  ============
Top scan flops on ``clk`` (N)          7,663         7,663
Lane chain (L)                         1,087         1,087
Chains 0 and 1                         3,831, 3,832  2,001, 2,002
Top segment of each of chains 3 to 6   0             915
Chains 3 to 6                          1,087         2,002
Chain 2, on ``reg_clk``                83            83
Longest chain                          3,832         2,002
Load at 25 MHz                         153.28 us     80.08 us
=====================================  ============  ============

The crossing from each lane's last flop into its segment's first register
must hold at every corner in shift, both in the top's timing through the
lane's view and in flat timing of the top with its lanes.

The time that ``scan_en`` has from its pin to every scan enable and test
enable follows from step 3, as the following table gives. Step 5 gives the
same time to the first unload edge.

=================================================  ========
Step                                               Time
=================================================  ========
Last shift edge to first capture pulse, at least   40.00 ns
Less 10.0 ns for the change of ``scan_en``         30.00 ns
Less the setup uncertainty of 0.36 ns              29.64 ns
=================================================  ========

The 29.64 ns runs from the pin to every scan enable and test enable, less
the setup time of the pin that it reaches, and counts from the mean clock
arrival. A clock gate's test enable is timed against the gate's own clock
pin, and the gates are clocked ahead of the mean by their advance, so a gate
has that much less (section 9.8 gives the advance at each level). The shift
constraints include this advance, because they time each gate's enable at
the gate's clock pin. On the hold side ``scan_en`` changes no earlier than
the clock edge (minimum input delay 0.0 ns), and every scan flop and clock
gate must hold against that change at every corner. The shift constraints
time ``scan_en`` against each clock at that clock's own registers and gates,
for setup and for hold.

The top spends up to 10.0 ns of the 29.64 ns bringing ``scan_en`` from its
south pin to the farthest lane. Each lane port therefore has 20.0 ns of the
40.0 ns period in shift, which is the top's quarter period at its own pins
and up to another quarter across the top. The lane keeps 40.0 - 20.0 - 0.36 =
19.64 ns inside for its scan enable tree, its chain and its other ports,
counted from the lane's mean clock arrival, and a lane gate has that less
the advance of its clock (section 6.2).

With ``test_mode`` high each reset pin drives its domain's reset pins
through the bypass of its reset synchronizer. Shift times both resets from
their pins for recovery and removal at every reset pin, which covers their
rise in step 1, and capture holds them inactive. The lane's ``rst_n`` comes
from the top's bypass in shift and capture, and the lane times it in each of
its modes.

ATPG patterns and fault coverage are not part of this release. The checks
of section 8.7 shift every chain at its full length (``make scan-shift``)
and apply random patterns in capture to each routed netlist
(``make scan-capture``).

Speed grades
============

The block is built in the two speed grades of the following table, with one
function. The 100 MHz grade serves a depth sensor with a 50 MHz pixel clock,
with the core at twice the pixel clock as before.

=========  ============  ==============  ===============================================
Grade      Releases      ``clk`` period  Implementation
=========  ============  ==============  ===============================================
83.33 MHz  1.0 to 1.3    12.0 ns         Release 1.3 is ECO 2 on ECO 1 on the base
                                         layout of release 1.2 (section 9)
100 MHz    1.4 and 1.5   10.0 ns         A new full-layer implementation of release
                                         1.3's function. Release 1.5 also operates
                                         it at 12.0 ns (section 8.8)
=========  ============  ==============  ===============================================

Release 1.3 met setup with +0.538 ns in the lane and +0.672 ns at the top at
12.0 ns (run release-6), less than the 2.0 ns by which the period shortens,
so the 100 MHz grade is synthesized, placed and routed anew rather than
changed on release 1.3's layout. Its RTL is release 1.3's with both ECO
patches folded in (run fold-1) and with the pose output's search for the
largest quaternion term made of six compares side by side (commit 9a5efd5).
``make equiv-fold`` proves the grade's own top netlist, synthesized for
10 ns, equal to release 1.3's twice-patched RTL of commit 910b4c3 in
functional mode, as section 8.1 gives, and ``make signoff`` repeats the
proof on every release run (release-7 for this grade). The grade keeps
release 1.3's outline, macro places and pin plan, so it drops into the
parent's slot of release 1.3 unchanged. Each figure of the grade is derived
below from the 83.33 MHz grade, and the check that measures it on the
grade's layout is named in section 8.7.

What stays the same
-------------------

Release 1.4 keeps the features of release 1.3 that the following table
gives.

=======================  =============================================================
Feature                  Releases 1.3 and 1.4
=======================  =============================================================
Function                 Release 1.3's at every port and register in functional
                         mode (``scan_en`` and ``test_mode`` low), proved by
                         ``make equiv-fold`` and judged by the locked top testbench
Cycle schedule           Unchanged, so every cycle figure of section 8.4 holds in both
``ID``                   0x50435203, revision 0x03 from the tie cells of section 9.1,
                         so software cannot tell the grades apart
Registers                The register map and reset values of the Atemoya-PCR
                         Interface Description, section 2
Outline, top             3,085.7 um by 1,928.5 um, goal 5,951,000 um2
Outline, lane            367.5 um by 478.7 um, goal 176,000 um2
Macro places             The regions and macro places of section 6.1
Pin plan                 Release 1.3's edge, order, position and layer of every pin
Spare cells              The island mix of section 9.2
``reg_clk``              20.0 ns (50 MHz) in functional mode
Scan shift               40.0 ns (25 MHz) on both clocks
Corners                  Setup at ss_100C_1v60, hold at ss_100C_1v60 and ff_n40C_1v95
On-chip variation        5% early and late on cells and nets, 10% on the SRAMs
Clock uncertainty        0.36 ns for setup, 0.05 ns for hold
Static IR drop           3% per rail, shared as 2% at the top and 1% in each lane
Cell ceilings            32,000 for the lane and 34,000 for the top's own logic,
                         synthesized cells at most 1.5 times these
=======================  =============================================================

The proof of ``make equiv-fold`` covers functional mode alone. It holds
``scan_en`` and ``test_mode`` at 0, compares the SRAMs and the lanes at their
pins, and leaves the registers free rather than paired one to one. The
reference may power up in any state, and glitches on clocks and resets are
not looked for. On the grade's netlist after commit 9a5efd5 it proved 157 of
157 outputs, 1,858 input pins of the macros and lanes, and 2,180 of 2,180
compare points. The netlist holds 7,801 registers against the RTL's 7,806,
because synthesis removes five that nothing reads
(``u_pose_out.quotient[15]``, ``u_pose_out.remainder[17]``,
``u_pose_out.remainder[18]``, ``u_sprt_ctrl.u_bound.remainder[28]`` and
``u_sprt_ctrl.u_steps.quotient[16]``). Release-7 gives the figures of the
released netlist.

The scan chains are not part of the function that the grades share. They are
stitched anew on the grade's placement, so their lengths and order differ
from release 1.3's, and release 1.3's test patterns do not apply. The
grade's chains are those of its hand-off chain reports. The two grades also
read the same ``ID``, which is a known weakness: a parent that must tell them
apart does so from its own configuration.

Clocks and stage time
---------------------

Only the core clock and the bound on the crossings, which is one core period,
change with the grade, as the following table gives.

==============================================  =========  =========
Figure                                          83.33 MHz  100 MHz
==============================================  =========  =========
``clk`` period, functional                      12.0 ns    10.0 ns
``reg_clk`` period, functional                  20.0 ns    20.0 ns
Both clocks, scan shift                         40.0 ns    40.0 ns
Crossings and asynchronous inputs, max delay    12.0 ns    10.0 ns
==============================================  =========  =========

The logic of one stage has the period less the setup time of the capturing
flop and the setup uncertainty, after the 5% late derate on the launching
flop's clock-to-output time and on the logic. For a scan flop with reset at
ss_100C_1v60, with up to 0.74 ns from clock to output and 0.65 ns of setup,
the arithmetic is given in the following table.

==============================================  =========  =========
Step                                            83.33 MHz  100 MHz
==============================================  =========  =========
Period T                                        12.00 ns   10.00 ns
Less setup 0.65 ns and uncertainty 0.36 ns      10.99 ns   8.99 ns
Divided by the late derate of 1.05              10.47 ns   8.56 ns
Less clock to output 0.74 ns                    9.73 ns    7.82 ns
Logic of one stage                              9.7 ns     7.8 ns
==============================================  =========  =========

SRAM read data leaves the macro after the falling edge at T/2, so the capture
register beside the macros has only the second half of the cycle. The macro
has a typical view only, which gives up to 0.53 ns from the falling edge to
read data, 0.58 ns with its 10% derate. The same arithmetic then gives the
time for the wire to the capture register, as the following table gives.
Because the read time at ss is not known, the figures are estimates.

============================================================  =========  =========
Step                                                          83.33 MHz  100 MHz
============================================================  =========  =========
Half period T/2                                               6.00 ns    5.00 ns
Less read data 0.58 ns, setup 0.65 ns, uncertainty 0.36 ns    4.41 ns    3.41 ns
Divided by the late derate of 1.05                            4.20 ns    3.25 ns
Time at the capture register, estimate                        4.2 ns     3.2 ns
============================================================  =========  =========

Every deduction is a fixed time, so a stage loses 2.0 / 1.05 = 1.9 ns and the
SRAM capture 1.0 / 1.05 = 0.95 ns.

Port budgets
------------

The port budgets of the functional mode are scaled with the period, at the
share of the period that release 1.3 gave each interface, except the
lane's, which is derived again below. They are given in the following
table. Each counts from the mean clock arrival at the registers of its
level, and the time left inside is after the 0.36 ns setup uncertainty.
Capture keeps the functional budgets, and section 8.8 gives those of the
83.33 MHz operating point.

================================  ===========  =========  =========  ================
Ports                             Release 1.3  100 MHz    Share      Left inside at
                                                                     100 MHz
================================  ===========  =========  =========  ================
Matcher inputs, ``match_ready``   7.8 ns       6.5 ns     65%        3.14 ns
Pose ports                        5.4 ns       4.5 ns     45%        5.14 ns
Register port, on ``reg_clk``     10.0 ns      10.0 ns    50%        9.64 ns
Scan pins on ``clk``, top         6.0 ns       5.0 ns     50%        4.64 ns
Scan chain 2, on ``reg_clk``      6.0 ns       5.0 ns     30%, 25%   14.64 ns
Lane inputs and outputs           8.0 ns       6.5 ns     67%, 65%   3.14 ns
Scan pins, lane                   6.0 ns       5.0 ns     50%        4.64 ns
Every top port, scan shift        10.0 ns      10.0 ns    25%        29.64 ns
Every lane port, scan shift       12.0 ns      20.0 ns    50%        19.64 ns
================================  ===========  =========  =========  ================

The shares of the scan pins are of the core period. The specification's
limits give every scan pin of the top one figure of 5.0 ns in functional
mode, so scan chain 2 takes 5.0 ns of its 20.0 ns ``reg_clk`` period
although that clock is unchanged. Release 1.3 gave it 6.0 ns. The lane's
shift budget rises from release 1.3's 12.0 ns to 20.0 ns because
``scan_en`` is timed in shift and needs up to a quarter of the period
across the top to reach the farthest lane (section 7.6).

The resets and the test pins are constrained in each mode as the following
table gives, and take no port budget in functional mode. The
specification's limits match ``reg_rst_n`` by the pattern of the register
port in func and capture, but the constraints give it no input delay in
either. In func they bound both resets as asynchronous inputs, and in
capture they hold both at 1. Sign-off's check of the constraints passes.

=========================  ===========================  ================================  ===========
Ports                      Functional mode              Scan shift                        Capture
=========================  ===========================  ================================  ===========
``rst_n``, ``reg_rst_n``   Maximum delay of 10.0 ns     Input delay of 10.0 ns, recovery  Held at 1
                           from the pin, no hold check  and removal through the bypass
``scan_en``                Held at 0                    Input delay of 10.0 ns on each    Held at 0
                                                        clock, setup and hold at every
                                                        scan enable and test enable
``test_mode``              Held at 0                    Held at 1                         Held at 1
=========================  ===========================  ================================  ===========

For the crossings of chains 3 to 6 into the lanes and, in shift, for
``scan_en`` and ``rst_n`` to the lanes, the top's timing runs through the
lane's timing view to the lane's own flops, so the top checks the whole
path and not only its own share (section 6.2). The lane's ``rst_n`` has the 6.5 ns of the broadcast
inputs in func and capture. It reaches the reset pins of the lane's flops
and is timed there for recovery and removal, as sign-off's slack check
reports. At the top a copy of the core reset's bypass multiplexer drives
the four lane pins alone, apart from the reset tree of the top's own flops.
Through that tree the reset had reached lane 0 at 7.46 ns after the mean
clock arrival on release 1.5's layout, and the branch brings it there at
2.45 ns (run budgets-1).

The matcher's path from its pins through the handshake to the write ports of
the match macros has 10.0 - 6.5 = 3.5 ns inside the block before the
uncertainty, against 12.0 - 7.8 = 4.2 ns in release 1.3. Every matcher input
goes into a flop beside the west pins, ``match_valid`` and ``match_last``
through one AND gate into the ``match_ready`` flop as well, and the macros
are written a cycle later (section 4.1), so the 3.5 ns serves only the paths
from pin to flop, less the hold delay at the inputs (section 6.2).

The lane budgets are derived again for 10 ns from release 1.3's flat timing at
ss (run release-6), not scaled. There the top brought the lane inputs to
their pins 3.39 to 4.08 ns after the mean clock arrival at the instance's
registers, against the 8.0 ns budget. The lane outputs reached their pins
1.70 to 1.83 ns after that arrival, against the 4.0 ns (12.0 - 8.0) left to
the lane. Every lane input goes straight into a flop and every output leaves
from one, so the lane needs little time of its own. At 6.5 ns in and out,
which is 65% of the period where 8.0 ns was 66.7% of 12.0 ns, the lane keeps
10.0 - 6.5 - 0.36 = 3.14 ns for its paths from pin to flop and from flop to
pin. The top keeps 6.5 ns for the buses, 2.42 ns above the 4.08 ns that
release 1.3 used.

``make flat-timing`` times the top with its four lanes flat in func, shift
and capture at both operating points, setup at ss and hold at ff over the
whole design, in 12 runs. At each instance it also holds the lane's pins,
by group, to the lane's budgets after the mean clock arrival at that
instance's registers, as the following table gives for the grade. Each
rule judges the top's side of the pin: the latest arrival at a lane input,
and for a lane output the time that the top takes from the pin to its own
capture register, with that register's setup. The earliest arrival at an
input and the hold asked of an output are held to the lane's minimum of
0.0 ns.

===========================================  =========================  ======================
Pins                                         func and capture           shift
===========================================  =========================  ======================
``bc_*``, ``hyp_*``, ``cfg_*``, ``rst_n``,   Input within 6.5 ns        Input within 20.0 ns
``scan_in``
``scan_en``                                  Held at 0 at the top       Input within 20.0 ns
``test_mode``                                Held at 0 or 1 at the top  Held at 1 at the top
``res_*``                                    Top's path within 6.5 ns   Within 20.0 ns
``scan_out``                                 Top's path within 7.5 ns   Within 20.0 ns
===========================================  =========================  ======================

At 83.33 MHz the same rules take the lane's budgets of section 8.8. In
capture the lane's ``rst_n`` is a constant, since the top holds both resets
inactive, and the table of section 6.2 says so for every pin that has no
timed path at the top in a mode. The lane's ``scan_in`` is fed from the
top's scan pin through the top and is timed into the lane's first flop in
every mode, as its scan data input keeps its arcs while ``scan_en`` is low.
The lane's ``scan_out`` reaches the first register of the top segment that
follows the lane in chains 3 to 6 (section 7.6), beside the lane, so the
top uses little of its 7.5 ns there. Flat setup and hold time the whole path
with the uncertainty, and ``make flat-timing`` fails where a pin that has a
timed path is not judged, or where one pin of a copy of the budget table
made 0.1 ns tighter is missed (``make flat-timing-bad-budget``).

Function and cycles
-------------------

The grade has release 1.3's function at every port and register in
functional mode, ``ID`` included, and its cycle schedule is unchanged. Its
cycle limits are therefore those of the 83.33 MHz grade, as the following
table gives with release 1.3's figures. The locked top testbench judges them
at the grade's 10 ns period. The lane's locked unit testbench runs at its
own 12 ns period, because what it checks is the lane's cycle schedule
against the model's vectors, which does not depend on the period. The lane's
timing at 10 ns is sign-off timing's. A time in seconds, such as the length
of a frame, falls to 10/12 of its value at 83.33 MHz. The scoring limit
depends on the lane's step STEP = ceil(9 / ``LANE_MULTS``) of section 4.3,
and the layout is built at ``LANE_MULTS`` 9.

=============================================  ========================  ===========  ===============================
Figure                                         Limit                     Release 1.3  Measured by
=============================================  ========================  ===========  ===============================
Scoring, four hypotheses against 512 matches   512 x STEP + 32 cycles    520 cycles   Testbench run ``throughput``
                                               (544 at LANE_MULTS 9)
Solver, per hypothesis                         40 cycles                 40 cycles    Testbench run ``solver``
SRAM read address to lane input register       5 cycles                  4 cycles     ``make latency``
Lane reject to next hypothesis, no contention  7 cycles                  3 cycles     ``make latency``
The same, behind a busy bound unit             7 cycles                  3 cycles     Testbench run ``reload_busy``
Drain tail after a stop with steps owed        3 cycles                  3 cycles     Testbench run ``reload_busy``,
                                                                                      pass ``owed_steps``
=============================================  ========================  ===========  ===============================

Power and IR drop
-----------------

The power figures scale with the clock by 100 / 83.33 = 1.2, as the following
table gives.

=======================================  =========  =========  ====================================
Figure                                   83.33 MHz  100 MHz    Derivation
=======================================  =========  =========  ====================================
Each SRAM macro at tt_025C_1v80          6.0 mW     7.2 mW     6.0 x 1.2
Power on the workload at tt, goal        145 mW     174 mW     145 x 100 / 83.33, from release
                                                               1.1's budget
Static IR drop per rail, top             2%         2%         Share of 3%, with the SRAMs at the
                                                               grade's figure
Static IR drop per rail, each lane       1%         1%         The rest of the 3%
=======================================  =========  =========  ====================================

Release 1.3 drew 132.6 mW on the workload (run release-6), which scales to
about 159 mW. Sign-off measured 161.7 mW on the workload at tt on the
grade's layout of run grade-timing-1, with each SRAM counted at 7.2 mW, and
10.09 mW in each lane. That layout is not the final one, and sign-off's IR
check passed on it. Release-7 gives the final power and IR figures. The
SRAM figure is an estimate, so every power and IR figure that counts it is
one too.

Size
----

The specification's cell ceilings do not change with the grade. They are
32,000 cells for the lane and 34,000 for the top's own logic, each twice the
first estimate, and sign-off holds the synthesized cells of a level to 1.5
times its ceiling, 48,000 for the lane and 51,000 for the top. Section 6.1
gives the first estimates against the sizes measured on the frozen RTL.
Release 1.3 synthesized to 7,598 lane cells and 42,726 top cells of its own
(run release-6), so the top stood above 34,000 and 8,274 cells (16%) below
51,000. Synthesis for 10.0 ns may add cells on the longest paths, and
sign-off's size check measures the grade's count.

Checks
------

The grade's figures are measured on its layout by the checks of the
following table. ``make signoff`` runs the sign-off command on all four
configurations, ``pcr_lane_100mhz`` and ``pcr_top_100mhz`` for the grade and
``pcr_lane`` and ``pcr_top`` for the 83.33 MHz operating point (section
8.8), and every other check of the table, and fails if any fails.

==============================  ===========================================================
Check                           Figures
==============================  ===========================================================
Sign-off timing                 Setup and hold of both levels in func, shift and capture
                                at each corner and at both operating points, port
                                budgets, crossings, recovery and removal, clock slew,
                                port registers and clock-gating checks
Sign-off power and IR drop      Power on the workload, static IR drop per rail, at each
                                operating point
Sign-off size and outline       Synthesized cells, outline goals of both levels
``make equiv-fold``             The grade's top netlist against release 1.3's
                                twice-patched RTL in functional mode (section 8.1)
``make flat-timing``            Flat setup at ss and hold at ff of the top with its four
                                lanes in the three modes at both operating points (12
                                runs), and the lane budgets by pin group at every
                                instance (section 8.3)
``make matcher-paths``          Setup and hold of the matcher inputs at both corners
``make pin-check``              Pins of both levels against a committed pin list of
                                release 1.3
``make macro-check``            Places of the top's SRAMs and lanes against release 1.3's
``make spare-reach``            Distance from every logic cell to a spare of each type of
                                the island mix, centre to centre, against 150 um
                                (section 9.2)
``make scan-shift``             Shift through every chain at the length of the layout's
                                chain reports
``make scan-capture``           At least 64 random patterns on each level's routed
                                netlist, stuck-at and launch-off-capture, compared bit by
                                bit and at every output against the synthesized netlist
                                before scan insertion
Top testbench                   Function and cycle figures at 10 ns, and at 12 ns in the
                                83.33 MHz configuration
==============================  ===========================================================

Operating point of 83.33 MHz
----------------------------

A parent that keeps release 1.3's core clock of 83.33 MHz can clock the
grade's layout at 12.0 ns. The sign-off configurations
``signoff/pcr_lane.toml`` and ``signoff/pcr_top.toml`` take the same DEF and
GDS as ``pcr_lane_100mhz`` and ``pcr_top_100mhz`` and sign them off at
12.0 ns, with the design files ``designs/pcr_lane_83mhz.json`` and
``designs/pcr_top_83mhz.json``, whose clock target is 12.0 ns. The budgets
are release 1.3's in func and capture and the grade's in shift, as the
following table gives.

===========================================  ==========  ===========
Figure                                       83.33 MHz   As in
===========================================  ==========  ===========
``clk`` period, func and capture             12.0 ns     Release 1.3
``reg_clk`` period, func and capture         20.0 ns     Both
Both clocks, scan shift                      40.0 ns     Both
Matcher inputs, ``match_ready``              7.8 ns      Release 1.3
Pose ports                                   5.4 ns      Release 1.3
Register port                                10.0 ns     Both
Top scan and test pins, func and capture     6.0 ns      Release 1.3
Crossings and resets, maximum delay          12.0 ns     Release 1.3
Lane inputs and outputs                      8.0 ns      Release 1.3
Lane scan and test pins, func and capture    6.0 ns      Release 1.3
Every top port, scan shift                   10.0 ns     The grade
Every lane port, scan shift                  20.0 ns     The grade
Each SRAM macro in power and IR drop         6.0 mW      Release 1.3
Power on the workload at tt, goal            145 mW      Release 1.3
Locked top testbench, clock period           12.0 ns     Release 1.3
===========================================  ==========  ===========

The core period grows by 2.0 ns and no external delay by more than 1.5 ns
(the lane's), so in func and capture the block keeps at least the grade's
time inside at every port but those of scan chain 2. That chain is timed on
``reg_clk``, which keeps 20.0 ns, while its delay grows from 5.0 to 6.0 ns,
so it has 20.0 - 6.0 - 0.36 = 13.64 ns inside at 83.33 MHz against 14.64 ns
in the grade. The flow's merged constraint set gives ``scan_in[2]`` and
``scan_out[2]`` the 6.0 ns, the stricter of the two points, so the layout is
closed for chain 2 at both (section 7.5). The stage time is that of the
83.33 MHz column of section 8.2, so the grade's setup repair serves the
longer period. Hold does not depend on the period, and the shift constraints
are the grade's. Release 1.5 draws 139.7 mW on the workload at 83.33 MHz
with each SRAM at 6.0 mW, against the goal of 145 mW, and 167.0 mW at
100 MHz (run release-9, section 9.7).

The lane's timing views are the same at both points, because they are
written from the flow's merged constraint set (section 7.5). The integration
notes give the constraint files that a parent takes at each point. ``ID``
does not tell the points apart, any more than the grades.

Revisions and ECOs
==================

The block is built so that a later fix can be made on the layout of a
released revision. The released layout is the base. A fix that changes the
function is written as a patch to the base's RTL and tests, and is made on the
base's routed database by a scripted stage, so that the base itself is
rebuilt unchanged from its own files.

Revision field
--------------

Bits 7:0 of ``ID`` hold the revision. Each bit comes from a tie cell of its
own (``sky130_fd_sc_hd__conb_1``) in the wrapper ``pcr_revision``, which
connects the bit to the cell's high or low output. The cells are kept through
synthesis and are set dont-touch in the layout, so that no repair merges,
moves or shares them. A change of one wire and its vias between the two
outputs of one cell flips one bit. The revisions are given in the following
table.

========  ==============  ====================================================
Revision  ``ID``          Layout
========  ==============  ====================================================
0x01      ``0x50435201``  Releases 1.0 and 1.1, and the base layout of 1.2
0x02      ``0x50435202``  ECO 1 on the base, release 1.2
0x03      ``0x50435203``  ECO 2 on the layout of ECO 1, release 1.3, and the
                          new layout of release 1.4
========  ==============  ====================================================

The base layout of release 1.2 adds the spare cells and the revision's tie
cells to the function of release 1.1, and is signed off on its own. It reads
the same ``ID`` as release 1.1, and is told apart by its release commit. The
tie cells are instances of a library cell held by a keep attribute, so
synthesis treats their outputs as opaque and the read multiplexer takes each
bit from a tie output.

Spare cells
-----------

Spare cells stand in small islands over every region that holds logic, so
that a fix finds gates near the logic that it changes. An island holds the
mix of the following table, which covers an inversion, a buffer, the two
basic gates, an and-or, a multiplexer, a parity bit and two registers.

================================  =====  =====================================
Cell                              Count  Use
================================  =====  =====================================
``sky130_fd_sc_hd__inv_2``        2      Inversion, polarity of a pin
``sky130_fd_sc_hd__buf_2``        2      Buffer on a moved net
``sky130_fd_sc_hd__nand2_2``      2      Basic gate
``sky130_fd_sc_hd__nor2_2``       2      Basic gate
``sky130_fd_sc_hd__a21oi_2``      1      And-or, an enable on a next state
``sky130_fd_sc_hd__mux2_2``       1      Select of a register's next value
``sky130_fd_sc_hd__xor2_2``       1      Count or compare bit
``sky130_fd_sc_hd__dfrtp_1``      2      Register with the core reset
``sky130_fd_sc_hd__conb_1``       1      Tie of every island input
================================  =====  =====================================

Every input of an island is held low by the tie cell's low output and every
output is open, so each gate rests at a known level and each flip-flop is
held in reset with its output low. The flip-flops' clock pins are the
exception. Each takes the clock net of the nearest flip-flop of its region,
gated or not, and is a sink of that clock's tree, because a register with a
tied clock pin is one that no clock reaches. The spares then draw leakage and
the clock power of their flip-flops, 0.5 mW at the top at 83.33 MHz (run
spares-1). The gates, the tie cell and its net are dont-touch, and an ECO releases a cell
and its island's tie net before it rewires them. The flip-flops are not
dont-touch, because the clock tree builder stops on a dont-touch register.
The spares serve the function of later ECOs and no logic of the present
one. Their registers are plain reset flip-flops off the scan chains, so an
ECO register that must be scanned is a new scan flip-flop.

In the 100 MHz grade the islands are placed by logic density, so that every
logic cell of the final layout has a spare of each type of the island mix
within 150 um, by Manhattan distance between cell centres. They are planned
on the legalized placement at 125 um: every placed cell, every signal pin of
the level and of its macros, and every free site within 100 um of a placed
cell must lie within 125 um of an island. The 25 um left is for the
island's own size, its legalization and the clock and repair buffers of
later stages. At the top the routed ECO stage then adds an island beside any
logic cell whose nearest island centre lies more than 135 um away, built as
above and serving every such cell within 125 um of it, since the tree and
the later repairs place buffers where no cell stood at placement. The
150 um is therefore met as measured on the final layout and not by
construction. Sites are taken from a diamond lattice first and a
greedy cover for the rest, and an island that others make redundant is
dropped. An island may stand in a channel that a soft blockage keeps clear,
but not within 60 um of the open band, where it crowds the channel's mouth.
Each island keeps the mix, the tie and the naming above, and takes the unit
that holds most of the cells that it serves.

The reaches of this section and the next are given in the following
table, with what holds each.

===========================  ==================================  ==========================
Reach                        Measured                            Held by
===========================  ==================================  ==========================
Island plan, 125 um          From a placed cell, a signal pin    The placement script
                             or a free site to an island, on
                             the legalized placement
Island top-up, 135 um        From a logic cell of the routed     The top's routed ECO
                             top to an island's centre           stage
Spare cover, 150 um          From the centre of every logic      ``make spare-reach`` on
                             cell to the centre of a spare of    the final layout of each
                             each type                           level
New gate, 150 um             From the centre of a new gate's     Each ECO's stage
                             place to the centre of an unused
                             spare of its type (section 9.3)
Metal-only spare, 150 um     From the spare's origin to every    Each ECO's record, with
                             pin that it joins, drivers          exceptions and reasons
                             included (section 9.3)
===========================  ==================================  ==========================

``make spare-reach`` measures cell centres only. Spares, ties, fillers, taps,
diodes and decaps are left out, and so are the signal pins of the level and
of its macros, which only the plan covers. It fails on any cell beyond
150 um, and ``make signoff`` then fails. A metal-only ECO joins a driver and
its loads, which may lie farther apart than twice the reach, so the cover
does not bound the metal-only reach, and each ECO judges that one for
itself.

The islands' count follows from the reach, not from a share of the cells:
the grade's final layouts have 176 islands at the top and 10 in each lane,
3.55% and 1.44% of the placed cells, where release 1.3 had 1% (48
islands at the top, 7 in the lane). On release 1.3's layout the 1% share
left logic cells up to 852 um from a spare at the top and 175 um in the
lane. A reach of 250 um would have kept the share near 1.3% (about 63
islands at the top). Run spares-2 gives the island counts, the share and
the worst reach measured on each level of the grade, and the integration
notes list the islands of the final layout.

ECO procedure
-------------

An ECO is made in the following steps, each by ``make``.

1. The patch under ``eco/`` is applied to a copy of the base's RTL, testbench,
   tests and model. The patched copy is what the ECO's sign-off simulates.
2. The patched RTL is synthesized with the base's script and settings. Its
   flip-flops become scan flip-flops and are stitched in the base's chain
   order. Flip-flops that the base lacks join the first chain of their clock
   ahead of its last flip-flop. The base's spare cells are added as they
   stand.
3. The ECO stage reads the base's final database and its extracted
   parasitics. Metal fill and filler cells are taken out. Revision bits are
   rewired between the outputs of their tie cells. Every placed base cell is
   locked, and the router takes on the new netlist, keeping every cell and
   wire that still serves. The router pairs registers, blocks and ports by
   name and proves the other nets of the new netlist equal to nets of the
   base, so the base's clock tree, repair buffers and gates are kept wherever
   their function is unchanged, and only the cones whose function changed get
   new gates. A change is within reach of the spares when each of its new
   gates finds an unused spare of its type within 150 um (Manhattan, centre to
   centre) of the gate's place. Such a change is made on those spares, in
   metal alone. Otherwise the new cells are placed in free sites between the
   locked cells, and base cells that the new netlist no longer needs stay
   where they stood, with each input on the net that it had and an output
   only on a net that has no other driver, so no dead cell drives live logic. Timing is
   repaired on the new cells only, with the base's setup and hold margins,
   and the changed nets are routed again with antenna repair.
4. Fill, the final checks, extraction and the GDS follow as for the base.
5. The ECO has its own sign-off configuration with the same limits, which
   holds the final layout to the base's cells, places, ports, pins and
   outline. The allowed differences are the cells that the ECO adds (its
   gates, repair buffers and antenna diodes, named ``eco1_cell_*``, and its
   new registers, under the RTL's names) and the filler cells, which the fill
   stage places anew around them. No base cell may move, change or go. The
   equivalence checker proves the ECO's final netlist equal to the patched
   RTL.

A metal-only ECO on the spares follows steps 1 and 5 but replaces steps 2 to
4. Its patch applies after those of the earlier ECOs and sets the RTL's
revision constant to the ECO's revision. The patched RTL is synthesized only
as the reference of the sign-off equivalence check. The ECO stage reads the
final database of the layout that it changes and edits its netlist directly.
The revision bits are rewired between the outputs of their tie cells. Each
new gate is mapped by hand onto a spare of the island mix, chosen as the
nearest unused spare of its type to the middle of the pins that it joins.
The spare's inputs leave the island's tie net, its output takes the new net,
and the loads of the changed logic move onto it. Only the nets whose pins
changed are routed again, with the nets beside them that must make way, and
an antenna that the new wires break is cured by metal bridges on the wires'
own layers, so no diode or other cell is added. The router also redraws
some wiring that it finds out of rule although nothing near it changed, such
as a clock trunk's bridge under its non-default rule, and such a net takes
its old wiring back. Filler cells and metal fill stay as they are.

The reach of the metal-only path is measured from each spare's origin to
every pin that the spare joins, drivers included, by Manhattan distance, and
is at most 150 um. Every path through the changed nets must keep a slack no
lower than the worst slack of the layout before the ECO, setup at ss and
hold at ff on the extracted layout, and no changed net may break a slew or
capacitance limit. A spare beyond 150 um from a pin is an exception, which
the ECO's section records with its reason and its slack.

The ECO's sign-off holds the final layout to the earlier one's base layers,
placement, ports, pins, pin order and outline with no exception, and its
goals allow no cell added, removed, moved or resized. The base layers are
taken here as those that the cells and filler cells draw, from the wells up
to li1, which stay as they are when every cell keeps its master and place
and the router draws no li1 wire. A metal-only ECO changes only the wiring
from mcon to met5 with their vias, and lists the nets whose wiring changed.
The sign-off command's own definition of its base_layers check is not
restated here.

ECO 1
-----

ECO 1 corrects the reload of a lane behind a busy bound unit (review finding
C5). In the base, a lane result waits while the bound unit works on a new
best, for up to about 140 cycles, and its lane stays idle. After ECO 1 every
result is applied in the cycle after its capture, whatever the bound unit
does, and the bound unit catches up with the results that it missed. The
behaviour is given in the termination controller's section, and revision
0x02 is read from ``ID``.

ECO 2
-----

ECO 2 drops the steps that the bound unit still owes at a stop by bound or
hypothesis limit (review finding D11). After ECO 1 the unit takes them after
such a stop, and the drain waits for up to about 156 cycles of them after the
end of any restart in progress, although no result is counted after the stop.
After ECO 2 the owed count keeps the unit busy and starts its steps only
while ``load_allow`` is high, that is in ``RUN`` until a stop by bound or
hypothesis limit. A stop at the triple limit behaves as in release 1.2,
because results are still counted after it, and the run still ends only
after every owed step. For every frame the pose and every register read the
same as in release 1.2, and only the output phase can begin earlier. The
worst-case tail after the last lane result stays 164 cycles, set by a steps
computation that the stopping result starts, as the termination
controller's section gives with the other tails.

In the RTL the change is one new input of the bound unit, ``owing``, driven
by ``load_allow``, which gates the owed count in the unit's busy and step
terms, and the revision constant of the register file, which goes from 0x02
to 0x03. The layout (run pcr_top-eco2-1) uses two spares of island
``spare_sprt_ctrl_4`` of the termination controller, and no cell is added,
moved or resized. The spare inverter ``spare_sprt_ctrl_4_inv_1``
(``sky130_fd_sc_hd__inv_2``) makes ``load_allow`` on the new net
``eco2_load_allow`` from the design's inverse of it (``net15467``, driven by
a ``sky130_fd_sc_hd__buf_6``). The spare NAND2 ``spare_sprt_ctrl_4_nand2_1``
(``sky130_fd_sc_hd__nand2_2``) forms NOT((owed != 0) AND ``load_allow``) on
the new net ``eco2_owed_idle``. That net feeds the two loads that read the
count as a reason to stay idle (``_42146_/B`` and ``_70950_/B``) and ECO 1's
inverter ``eco1_cell_6``, whose output ``eco_net28544`` now carries the live
count to its two loads (``eco1_cell_42/A1`` and ``eco1_cell_96/B``). Bit 0 of
the revision moves from the low to the high output of
``u_regs.u_revision.g_bit[0].u_cell``, in the register file.

The Manhattan distances from each spare's origin to the pins that it joins
are given in the following table, against the 150 um reach of the ECO
procedure.

=============================  ==============================  =========  =========
Spare                          Pin joined                      Distance   Reach
=============================  ==============================  =========  =========
``spare_sprt_ctrl_4_inv_1``    Driver of ``net15467``          416 um     Exception
``spare_sprt_ctrl_4_inv_1``    Input B of the NAND2            3 um       Within
``spare_sprt_ctrl_4_nand2_1``  Driver of the owed count        195 um     Exception
``spare_sprt_ctrl_4_nand2_1``  Input A of ``eco1_cell_6``      179 um     Exception
``spare_sprt_ctrl_4_nand2_1``  ``_42146_/B``, ``_70950_/B``    87, 96 um  Within
=============================  ==============================  =========  =========

ECO 1's inverter ``eco1_cell_6`` stands 34 and 248 um from its live loads.
The pins that each spare joins lie farther apart than 300 um, so no spare can
stand within 150 um of all of them. Each spare is the unused spare of its type
nearest to the middle of its pins (the NAND2 127 um from it, the inverter
206 um), and the slack through both meets the ECO procedure's rule, so the
distances beyond 150 um stand as exceptions for that reason. A first
variant with one spare NOR2 of the count's inverse and the inverse of
``load_allow`` broke the slew limit on its long output net (1.93 ns against
0.75 ns) and was dropped.

Ten nets have new wiring: the seven whose pins changed (``eco_net28543``,
``eco_net28544``, ``net15467``, ``eco2_load_allow``, ``eco2_owed_idle``,
``spare_sprt_ctrl_4_lo`` and the revision net ``_06297_``) and three beside
them that made way. The wiring changed on mcon to met4, and li1, via4 and met5
are unchanged. The routed lengths change as given in the following table.

===================  ======  ======
Net                  ECO 1   ECO 2
===================  ======  ======
``net15467``         558 um  688 um
``eco_net28543``     257 um  212 um
``eco_net28544``     141 um  253 um
``eco2_owed_idle``   --      204 um
``eco2_load_allow``  --      4.5 um
===================  ======  ======

The slack of the paths through the change, from the flow's timer on the
extracted layout, is given in the following table. No slew or capacitance
limit is broken on the changed nets, and the worst slack of the top is
unchanged (+0.672 ns setup at ss, +0.095 ns hold at ff).

=========================================  ===========  ===========
Path                                       ECO 1        ECO 2
=========================================  ===========  ===========
Through the NAND2 (owed count), setup ss   +3.37 ns     +2.49 ns
Through the NAND2 (owed count), hold ff    +0.72 ns     +0.95 ns
Through ``net15467``, setup ss             +0.98 ns     +0.94 ns
Through ``net15467``, hold ff              +0.85 ns     +0.87 ns
=========================================  ===========  ===========

The behaviour is given in the termination controller's section, and the
revision is 0x03.

Release 1.4
-----------

Release 1.4 is the 100 MHz grade of section 8, a new full-layer
implementation of release 1.3's function and not an ECO. Both ECO patches of
release 1.3 are folded into the RTL, testbench, model and tests (run
fold-1), and the pose output's largest-term search was then changed for
speed. ``make equiv-fold`` proves the grade's top netlist equal to release
1.3's twice-patched RTL in functional mode (section 8.1, release-7). The
layout is built from that RTL in full, with spare islands of the same mix
and the revision's tie cells, in release 1.3's outline with its macro places
and pin plan. Its scan chains are stitched anew. The revision constant stays
0x03, so ``ID`` reads 0x50435203 as in release 1.3, and the two are told
apart only by their release commits, which is a known weakness.

Release 1.5
-----------

Release 1.5 keeps the RTL, function, outline, macro places and pin plan of
release 1.4. Both levels are laid out again with the flow's merged
constraint set of section 7.5, so that the scan enable tree and the resets
through the bypass are repaired with the functional paths. The release
constrains the scan test in func, shift and capture (sections 7.5 and 7.6),
and signs off the one layout both at 100 MHz and at the 83.33 MHz operating
point of section 8.8. The scan chains are stitched anew on the new
placement, so release 1.4's chain lengths and order do not apply. ``ID``
still reads 0x50435203. The layout of release 1.5 is the base of any later
ECO of the grade.

The release's figures are given in the following table, from the sign-off
run of the release commit (run release-9). The routed ECO stage of the top
adds a spare island beside any logic cell that the tree and the later
repairs put beyond the 150 um reach (section 9.2). On this layout it added
one, east of the lanes, after run release-8 found a repair buffer there
161.6 um from the nearest island.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 100 MHz
     - 83.33 MHz
   * - Setup slack at ss_100C_1v60, lane and top, worst of func and capture
     - +0.400 ns and +0.297 ns
     - +1.171 ns and +1.329 ns
   * - Hold slack at the worst corner, lane and top, worst of the three modes
     - +0.078 ns and +0.097 ns, at ff
     - +0.078 ns and +0.097 ns, at ff
   * - Setup and hold slack in shift, lane and top, ``scan_en`` and resets
       included
     - Setup +16.484 ns and +16.833 ns at ss, hold +0.078 ns and +0.097 ns at ff
     - The same configuration of shift
   * - Flat timing, setup at ss and hold at ff, worst of the three modes
     - Setup +0.099 ns (func and capture; +16.800 ns in shift), hold +0.084 ns
     - Setup +1.292 ns (func and capture), hold +0.084 ns
   * - Power on the workload at tt
     - 167.0 mW, lane 10.01 mW (goal 174 mW)
     - 139.7 mW, lane 8.38 mW (goal 145 mW)
   * - Static IR drop, top and lane
     - 0.507% and 0.007%
     - 0.425% and 0.006%
   * - Cells after synthesis and placed cells, lane and top
     - 8,123 and 46,740 after synthesis, 9,564 and 71,258 placed (sign-off's counts)
     - The same layout
   * - Longest chain at the top, and the lane's chain
     - 3,832 flops (chain 1), and 1,087 in each lane
     - The same layout
   * - Scan capture, patterns and mismatches on each level
     - 64 patterns on each level (16 of the top's on ``reg_clk``), 1,548,032 and 139,136 chain bits compared, no mismatch
     - The same netlists

Release 1.6
-----------

Release 1.6 keeps the RTL, function, outline, macro places and pin plan of
release 1.5, and changes the clock trees of both levels (section 7.3), the
lane budgets (sections 6.2 and 8.3) and the order of chains 3 to 6 (section
7.6). It has not been released, and release 1.5 stays the grade's signed
off layout. The designed trees give the figures of the following table at
ss_100C_1v60 (lane from run clock-trees-1, top from run signoff-trees-1,
after the routed ECO stage buffers the gate copies of the largest size),
against release 1.5 (run release-9).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Designed trees
   * - Top, register mean and spread at ss
     - 5.858 ns, 0.551 ns
     - 4.877 ns, 0.979 ns
   * - Top, register mean at tt and ff
     - --, 2.123 ns
     - 2.635 ns, 1.726 ns
   * - Top, clock gates ahead of the register mean at ss
     - up to 3.3 ns
     - up to 0.983 ns
   * - Lane, register mean and spread at ss
     - 2.393 ns, 0.102 ns
     - 2.005 ns, 0.326 ns
   * - Lane, clock gates ahead of the register mean at ss
     - --
     - up to 0.580 ns
   * - Top, power and clock power on the workload at tt, 100 MHz
     - 167.0 mW, 17.4 mW
     - 185.29 mW, 29.13 mW
   * - Lane power on the workload at tt
     - 10.01 mW
     - 11.36 mW
   * - Matcher inputs, setup at ss and hold at ff
     - +0.59 ns, +0.14 ns
     - +0.375 ns, +0.176 ns

The gate advance meets its target of 1.5 ns at both levels. The means and
spreads miss their targets of section 7.3, and the lane's spread and the
top's spread are wider than release 1.5's. The top's power exceeds the
specification's goals of 174 mW at 100 MHz and 145 mW at 83.33 MHz
(154.97 mW there), as the 1,684 gate copies raise the clock power, so the
top does not sign off; every other sign-off check passes at both points.
The records of runs clock-trees-1 and signoff-trees-1 give the attempts and
what limits each figure.
