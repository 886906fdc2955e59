=================================
Atemoya-PCR Interface Description
=================================

.. sectnum::

Ports
=====

The top level ``pcr_top`` has the ports given in the following table. Widths
are in bits. Every data port of a clocked interface is sampled and driven on
the rising edge of the clock named in the table.

================  ===  =========  ========  ===================================================
Port              Dir  Width      Clock     Function
================  ===  =========  ========  ===================================================
``clk``           in   1          --        Core clock, 100 MHz, or 83.33 MHz
``rst_n``         in   1          --        Core reset, active low, asynchronous assert
``reg_clk``       in   1          --        Control clock, 50 MHz, asynchronous to ``clk``
``reg_rst_n``     in   1          --        Control reset, active low, asynchronous assert
``match_valid``   in   1          clk       Match transfer request
``match_ready``   out  1          clk       Match transfer accept
``match_data``    in   96         clk       Match word, format in section 1.1
``match_last``    in   1          clk       Last match of a frame
``pose_valid``    out  1          clk       Pose transfer request
``pose_ready``    in   1          clk       Pose transfer accept
``pose_data``     out  112        clk       Quaternion and translation, section 1.1
``pose_inliers``  out  10         clk       Inlier count of the pose
``reg_req``       in   1          reg_clk   Register request, four-phase
``reg_ack``       out  1          reg_clk   Register acknowledge, four-phase
``reg_write``     in   1          reg_clk   1 for a write, 0 for a read
``reg_addr``      in   8          reg_clk   Byte address; bits 1:0 are ignored
``reg_wdata``     in   32         reg_clk   Write data
``reg_rdata``     out  32         reg_clk   Read data, valid while ``reg_ack`` is high
``scan_en``       in   1          --        Scan enable, section 1.5
``test_mode``     in   1          --        Scan test mode, section 1.5
``scan_in``       in   7          --        Scan chain inputs, section 1.5
``scan_out``      out  7          --        Scan chain outputs, section 1.5
================  ===  =========  ========  ===================================================

Data formats
------------

All fields are two's complement and packed with the first named field in the
least significant bits, as given in the following table.

===============  =====  ==================================================================
Item             Width  Fields
===============  =====  ==================================================================
Point            48     x in 15:0, y in 31:16, z in 47:32; 1 LSB = 1/8 mm
Match            96     model point p in 47:0, scene point q in 95:48
Hypothesis       156    r00, r01, r02, r10, r11, r12, r20, r21, r22 in 107:0, each 12 bits
                        in Q1.10 (r00 in 11:0); then tx in 123:108, ty in 139:124,
                        tz in 155:140, each 16 bits in point LSB
Pose             112    qw in 15:0, qx in 31:16, qy in 47:32, qz in 63:48, each in Q1.14
                        with qw not negative; then tx in 79:64, ty in 95:80, tz in 111:96
Inlier count     10     0 to 512
===============  =====  ==================================================================

The translation of the pose equals the translation of the best hypothesis bit
for bit.

Match port
----------

A match is transferred in each cycle in which ``match_valid`` and
``match_ready`` are both high. ``match_valid``, ``match_data`` and
``match_last`` must be held while ``match_valid`` is high and ``match_ready``
is low. ``match_ready`` is driven from a flip-flop and may fall in any cycle
without a transfer.

A frame is the sequence of matches up to and including the one with
``match_last`` high. Matches are accepted only in the load phase (section 2 of
the specification). The first 512 matches of a frame are stored at addresses 0
to 511. Further matches are accepted and dropped up to the last flag, the match
count N stays 512 and the sticky bit ``FLAGS.OVERFLOW`` is set.

``match_ready`` is low while the core reset is asserted, and stays low for at
least 3 ``clk`` cycles after ``rst_n`` rises. ``match_ready`` is also low
while ``CONTROL.ENABLE`` is 0 and no frame has started loading. Clearing
``CONTROL.ENABLE`` during a load does not stop the load.

Pose port
---------

One pose leaves for each frame. ``pose_valid`` rises once the run phase has
ended, and ``pose_data`` and ``pose_inliers`` are held until the cycle in which
``pose_valid`` and ``pose_ready`` are both high. ``pose_valid`` is then low for
at least one cycle. The next frame is accepted on the match port only after the
pose has been transferred, so a stalled pose port stalls the matcher.

A frame with fewer than 3 matches, or whose best inlier count is below
``MIN_INLIERS``, leaves with the identity pose (qw = 16384, all other fields 0)
and ``pose_inliers`` = 0.

Otherwise ``pose_inliers`` is the inlier count of the best hypothesis, which
equals the number of matches of the frame that the best hypothesis word
(``BEST_HYP0`` to ``BEST_HYP4``) marks as inliers under the residual rule of
section 3 of the specification. The quaternion q = (qw, qx, qy, qz) / 16384
meets both of the following, where R is the rotation of the best hypothesis
word with its entries divided by 1024:

* abs(qw^2 + qx^2 + qy^2 + qz^2 - 1) is at most 2^-9.
* Every entry of the rotation matrix of q / abs(q) differs from the entry of R
  by at most 4 / 1024.

``pose_valid`` is low while the core reset is asserted.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` is high. The block raises ``reg_ack`` once the
access is done; for a read, ``reg_rdata`` is valid from that cycle until
``reg_ack`` falls. The requester then lowers ``reg_req``, and the block lowers
``reg_ack``. A new request may be raised in the cycle after ``reg_ack`` is seen
low. An access takes at most 12 ``reg_clk`` cycles from ``reg_req`` high to
``reg_ack`` high when neither reset is asserted.

The request crosses into the core domain through two-flop synchronizers. The
address, write flag and write data are captured into control-domain registers
without reset when a request is taken, and the read data into a core-domain
register without reset, so that neither reset alone changes them while the
other domain samples them.

``reg_ack`` is low while ``reg_rst_n`` is asserted. A request is not
acknowledged while the core reset is asserted; it stays pending and is served
after the core reset ends.

``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both low; the core
is not affected, and the next access is served once the clock runs again.

Scan test
---------

The block has full scan. Both test pins are low in operation, and the test
pins act as follows:

* ``scan_en`` selects the scan input of every scan flop and opens every
  clock gate, those of the SRAM ports included. The SRAMs are then clocked
  in every cycle at the addresses that the shifted state gives, so neither
  their contents nor the register values are kept through a scan session.
* ``test_mode`` takes both resets past their synchronizers, straight from
  the ``rst_n`` and ``reg_rst_n`` pins, and has no other effect.

A scan session follows the protocol of the Atemoya-PCR Specification,
section 7.6 (Scan test), which gives its timing. ``test_mode`` rises while
both resets are low, and both resets then stay high until the session ends.
The chains are loaded and unloaded with ``scan_en`` high and both clocks
pulsing on one common tester edge at the shift period. ``scan_en`` falls
after the last shift edge, and each pattern then captures on one clock only,
with either one capture pulse or a launch pulse and a capture pulse one
functional period apart. ``scan_en`` rises again after the capture edge, and
the unload of one pattern is the load of the next. The session ends with
both resets low before ``test_mode`` falls. After it the configuration
registers must be written again.

The scan chains are given in the following table. Each chain shifts on the
rising edge of its clock while ``scan_en`` is high.

==========  ==========  ==========================================
Chain       Clock       Contents
==========  ==========  ==========================================
0           clk         Top-level core registers, first part
1           clk         Top-level core registers, second part
2           reg_clk     Register bridge control-side registers
3 to 6      clk         Top-level registers next to lane 0 to lane 3,
                        then the lane's own chain
==========  ==========  ==========================================

The chains are stitched by placement, so their lengths and the order of
their flops belong to one layout. Each release's are given by the chain
reports of its hand-off and the scan chain table of the Atemoya-PCR
Integration Notes. Test patterns of one release do not apply to another.

Registers
=========

Registers are 32 bits wide at byte addresses that are multiples of 4. Unused
bits read 0 and writes to them are ignored. An address that is not in the
following table reads 0 and ignores writes. Configuration registers (RW) are
copied into the core at the start of each run phase, so a write during a run
takes effect from the next frame. The access types are RO (read only), RW
(read and write) and W1C (read, and write 1 to clear). The reset value of
``ID`` in the table is that of releases 1.3 and 1.4. The revision in its
bits 7:0 for each layout is given in the Atemoya-PCR Specification, section
Revisions and ECOs.

=======  ===============  ====  ==========  =========================================================
Offset   Name             Type  Reset       Function
=======  ===============  ====  ==========  =========================================================
0x00     ID               RO    0x50435203  Block identifier, bits 7:0 the revision
0x04     CONTROL          RW    0x00000001  Bit 0 ENABLE: frames are accepted while 1
0x08     STATUS           RO    0x00000000  Bits 1:0 PHASE, bits 4:2 STOP, bit 5 BEST_VALID
0x0C     FLAGS            W1C   0x00000000  Bit 0 OVERFLOW, bit 1 TRANSLATION_SATURATED
0x10     RESIDUAL_LIMIT   RW    0x00000400  Residual limit in LSB^2, 32 bits
0x14     EDGE_TOLERANCE   RW    0x00000010  Relative edge tolerance, bits 7:0, Q0.8
0x18     EDGE_MIN         RW    0x00010000  Minimum squared edge length in LSB^2
0x1C     AREA_MIN         RW    0x00000800  Area test factor s, bits 15:0, Q0.16
0x20     HYP_LIMIT        RW    0x000007D0  Hypothesis limit, bits 15:0
0x24     TRIPLE_LIMIT     RW    0x00004E20  Triple limit, bits 15:0
0x28     MIN_INLIERS      RW    0x00000008  Minimum inlier count, bits 9:0
0x2C     CONFIDENCE       RW    0x00028F5C  1 - p in Q0.24, bits 23:0 (p = 0.99)
0x30     SPRT_DELTA       RW    0x00000CCD  Initial bad-model inlier ratio, Q0.16
0x34     SPRT_EPSILON     RW    0x00003333  Initial good-model inlier ratio, Q0.16
0x38     SPRT_LIMIT       RW    0x00000400  log2 of the SPRT threshold A, Q8.8
0x3C     SEED             RW    0x1F2E3D4C  Sampler LFSR seed; 0 is taken as 1
0x40     BEST_HYP0        RO    0x00000000  Best hypothesis word, bits 31:0
0x44     BEST_HYP1        RO    0x00000000  Best hypothesis word, bits 63:32
0x48     BEST_HYP2        RO    0x00000000  Best hypothesis word, bits 95:64
0x4C     BEST_HYP3        RO    0x00000000  Best hypothesis word, bits 127:96
0x50     BEST_HYP4        RO    0x00000000  Best hypothesis word, bits 155:128
0x54     BEST_INLIERS     RO    0x00000000  Inlier count of the best hypothesis
0x58     MATCH_COUNT      RO    0x00000000  Match count N of the current frame
0x60     HYP_COUNT        RO    0x00000000  Lane results counted in the current frame
0x64     TRIPLE_COUNT     RO    0x00000000  Triple attempts in the current frame
0x68     EDGE_FAILS       RO    0x00000000  Failed edge checks in the current frame
0x6C     SOLVED_COUNT     RO    0x00000000  Hypotheses written to the queue in the frame
0x70     RUN_CYCLES       RO    0x00000000  Core cycles of the frame's run phase; 1 for N below 3
0x74     FRAME_COUNT      RO    0x00000000  Poses transferred since the core reset, wrapping
=======  ===============  ====  ==========  =========================================================

The fields of STATUS are given in the following table.

==========  ======  ========================================================
Field       Bits    Values
==========  ======  ========================================================
PHASE       1:0     0 load or idle, 1 run, 2 drain, 3 output
STOP        4:2     Stop taken by the last run: 0 none yet, 1 bound k_max
                    reached, 2 hypothesis limit, 3 triple limit, 4 fewer
                    than 3 matches
BEST_VALID  5       1 once a hypothesis has completed scoring in the frame
==========  ======  ========================================================

The counters other than FRAME_COUNT and the best hypothesis registers are
cleared when a run phase starts and hold their values until the next run
phase starts. MATCH_COUNT is cleared when a frame starts loading.

Concurrent requests
===================

The outcome where two requests meet on one address or resource is given in the
following table.

================================================  ====================================================
Case                                              Outcome
================================================  ====================================================
Two or more lanes report results in one cycle     All are taken in that cycle. They are applied to the
                                                  best hypothesis in ascending lane order, and a later
                                                  result replaces the best only with a higher count
Equal inlier counts                               The earlier best is kept
A lane reload and a queue write in one cycle      Both proceed; the queue reads and writes through its
                                                  head register and one macro port, and a write waits
                                                  while the head register is being refilled
Two lanes idle while the queue holds one entry    The lower lane index is loaded first
Register write during a run                       Takes effect at the start of the next run phase;
                                                  CONTROL takes effect at once
Configuration write served in the cycle of the    The run takes the value from before the write; the
copy at the start of a run                        write acts from the next frame
Register write to a RO register                   Ignored, acknowledged as usual
W1C write and a flag set in one cycle             The flag is set
Register request during the core reset            Not acknowledged until the core reset ends; then
                                                  served with the registers at their reset values
Request still high after its reg_ack when the     May be served again after the core reset ends, so a
core reset asserts                                write may take effect over the reset value
Register request during the control reset         Not taken; reg_ack stays low until reg_rst_n has been
                                                  high for 2 reg_clk cycles and the core side is idle
Write in flight when either reset asserts         May or may not take effect; no other register
                                                  changes
Read in flight when the core reset asserts        Completes with the value read before or after reset
Match transfer in the cycle after reset ends      Not possible: match_ready is low
Counter read during a run                         Returns the current count
================================================  ====================================================
