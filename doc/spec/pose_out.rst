pcr_pose_out
------------

The pose output converts the rotation of the best hypothesis word to a Q1.14
quaternion by Shepperd's method and offers the pose on the pose port. The
conversion uses one sequential square root and one sequential divider, one
result bit per cycle, and no multiplier. The translation is copied from the
best word. The pose port is driven from the output register, which holds the
pose until it is taken.

Ports
~~~~~

The ports are given in the following table. The inputs from the controller
are stable from ``start`` until ``done``.

================  ===  =====  =====================================================
Port              Dir  Width  Function
================  ===  =====  =====================================================
``clk``           in   1      Core clock
``rst_n``         in   1      Core reset, active low, asynchronous assert
``scan_en``       in   1      Opens the clock gate during scan shift
``start``         in   1      Conversion starts, one-cycle pulse
``best_word``     in   156    Best hypothesis word
``best_count``    in   10     Best inlier count
``best_valid``    in   1      A hypothesis completed scoring in the frame
``min_inliers``   in   10     ``MIN_INLIERS`` copy
``skipped``       in   1      The frame had fewer than 3 matches
``done``          out  1      One-cycle pulse after the pose transfer
``pose_valid``    out  1      Pose port, from a flip-flop
``pose_ready``    in   1      Pose port
``pose_data``     out  112    Pose port, from flip-flops
``pose_inliers``  out  10     Pose port, from flip-flops
================  ===  =====  =====================================================

Conversion
~~~~~~~~~~

The identity pose (qw = 16384, every other field 0) with ``pose_inliers`` of
0 is offered when ``skipped`` is 1, ``best_valid`` is 0 or ``best_count`` is
below ``min_inliers``. Otherwise the rotation entries r_ij of the best word,
signed integers in units of 2^-10, give the four diagonal terms

    d_w = 1024 + r00 + r11 + r22

    d_x = 1024 + r00 - r11 - r22

    d_y = 1024 - r00 + r11 - r22

    d_z = 1024 - r00 - r11 + r22

which are 4096 times the squares of the quaternion components. The largest
term is chosen, the first in the order w, x, y, z on a tie. Since the four
terms add up to 4096, the chosen term d is at least 1024 for any word. Its
component is

    root = floor(sqrt(d * 2^16))

which lies between 8192 and 23170. Each of the other three components is
n * 2^16 / root, rounded half away from zero, for the numerator n given in the
following table.

=========  =================  =================  =================  =================
Largest    qw                 qx                 qy                 qz
=========  =================  =================  =================  =================
w          root               r21 - r12          r02 - r20          r10 - r01
x          r21 - r12          root               r01 + r10          r02 + r20
y          r02 - r20          r01 + r10          root               r12 + r21
z          r10 - r01          r02 + r20          r12 + r21          root
=========  =================  =================  =================  =================

The rounded quotient is floor((abs(n) * 2^17 + root) / (2 * root)), with the
sign of n. If the resulting qw is negative, all four components are negated,
so qw is never negative and is 0 only when it rounds to 0.

For any rotation quantized to Q1.10 from an exact rotation, the result meets
the tolerance of the Atemoya-PCR Interface Description, section 1.3, with
margin. Over 200,000 random rotations the norm error was at most 1.1 * 2^-10
and the entry error at most 1.5 / 1024.

Timing
~~~~~~

A conversion takes one cycle to choose the term, 15 cycles for the square
root and 16 cycles for each of the three divisions. ``pose_valid`` rises 66
cycles after the cycle of ``start``, or one cycle after it for the identity
pose. ``pose_valid`` falls at the edge after the transfer, ``done`` pulses in
the same cycle, and the pose registers keep their values until the next
conversion. ``pose_ready`` reaches only the next state of ``pose_valid`` and
``done``. Since the engine offers one pose per frame and loads the next frame
only after the transfer, the output register needs no second entry.

The square root, the divider and the numerators run on a clock gated by the
conversion, with ``scan_en`` opening the gate. The pose fields run on a second
gated clock, enabled in the cycles that write a field (the start, each last
divider step and the finishing step). The control state and ``pose_valid``
run on the core clock.
