pcr_sampler
-----------

The sampler draws random match indices and reads the drawn matches on port 0
of the match store, one read per cycle, for the edge check. A triple attempt
draws a first point, then candidates for the second point until one passes its
edge check, then candidates for the third point likewise. A rejected candidate
costs one read and is replaced by the next draw. Since a result returns 6 or 7
cycles after its read, the sampler keeps drawing candidates for the same point
while earlier ones are in flight, and drops those that follow the first pass.
Two attempts (context 0 and context 1) run side by side and share the read
port, so that one attempt's wait for results is filled by the other's reads.

Index generator
~~~~~~~~~~~~~~~

The generator is a 32-bit Fibonacci LFSR with the feedback polynomial x^32 +
x^22 + x^2 + x + 1, which has the maximum length. One step shifts the state s
left by one bit and enters s[31] xor s[21] xor s[1] xor s[0] at bit 0. Each
draw advances the state by 32 steps, so that consecutive indices are formed
from disjoint generations of bits.

``run_start`` loads s_0 = ``SEED``, or 1 where ``SEED`` is 0. Draw k (k = 0,
1, 2, ...) uses s_k, the state after 32 k steps, and gives the index

    i_k = floor(s_k * N / 2^32)

which lies in 0 to N - 1. A draw is used only when it is consumed, as given
below, so the sequence of indices depends on ``SEED`` and N alone.

Attempts
~~~~~~~~

Each context steps through the phases in the following table.

=========  ====================================================================
Phase      The context
=========  ====================================================================
FIRST      takes the next draw as point 1 and reads it
SECOND     reads candidates for point 2 and waits for their edge results
THIRD      reads candidates for point 3 and waits for their edge results
HANDOVER   holds a passed triple until the triple register is free
=========  ====================================================================

Each read carries a kind and a context for the edge check. The kinds are given
in the following table.

=====  ===================  ================================================
Code   Kind                 Read of
=====  ===================  ================================================
0      ``KIND_FIRST``       point 1, loaded into the context's point 1
                            register
1      ``KIND_SECOND``      point 2 again, once it has passed
2      ``KIND_TRIPLE``      point 3 again, loaded with points 1 and 2 into
                            the triple register (the hand-over)
3      ``KIND_CANDIDATE2``  a candidate for point 2, one edge to point 1
4      ``KIND_CANDIDATE3``  a candidate for point 3, edges to points 1 and 2
=====  ===================  ================================================

Candidates for one point resolve in the order of their reads, and the first
that passes becomes the point. At most 8 candidates are read for one point.
When 8 have been rejected the attempt is abandoned. This is the abandonment
that the Stopping section counts as a triple attempt.

Cycle rule
~~~~~~~~~~

In every cycle in which ``draw_enable`` is high and N is at least 3, the
sampler applies the following rules in order. A read decided in cycle c is on
``rd_enable`` and ``rd_addr`` in cycle c + 1.

1. If the edge check reports the result of a candidate of context k, the
   result is applied to k.

   * A pass for point 2 makes the candidate point 2. The sampler reads it
     again (``KIND_SECOND``) and k moves to THIRD.
   * A pass for point 3 makes the candidate point 3. If the triple register is
     free, the sampler reads it again (``KIND_TRIPLE``), pulses ``attempt``
     and k moves to FIRST. Otherwise k moves to HANDOVER.
   * A rejection pulses ``edge_fail``. If it is the 8th rejection for the
     point, the attempt is abandoned: ``attempt`` pulses and k consumes a draw
     as its new point 1 (``KIND_FIRST``) and moves to SECOND.

   A pass or an abandonment drops every later candidate of k in flight, and
   clears k's counts of candidates read and rejected.

2. If rule 1 decided no read, the read slot is offered first to the context
   whose turn it is and then to the other. A context takes the slot as
   follows.

   * In FIRST it consumes a draw as point 1, reads it and moves to SECOND.
   * In HANDOVER, if the triple register is free, it reads point 3
     (``KIND_TRIPLE``), pulses ``attempt`` and moves to FIRST.
   * In SECOND or THIRD, if fewer than 8 candidates have been read for the
     point and the read of the previous cycle was not a ``KIND_CANDIDATE3``,
     it consumes a draw. A draw equal to point 1, or in THIRD to point 2, is
     a duplicate and is not read. Otherwise it is read as a candidate.

   Whenever a context takes the slot, the turn passes to the other one. After
   ``run_start`` the turn is context 0's.

The triple register counts as busy from the cycle in which a ``KIND_TRIPLE``
read is decided until its area test has failed or its triple has been taken
through ``tri_ready``. A ``KIND_CANDIDATE3`` holds the edge unit for two
cycles, which is why no candidate follows it in the next cycle. Each of
``attempt`` and ``edge_fail`` pulses at most once in a cycle, and both pulse
together for an 8th rejection.

The timing of the rules, counted from a read in cycle r, is given in the
following table.

========================================================  ==================
Event                                                     Cycle
========================================================  ==================
Result of a ``KIND_CANDIDATE2`` read, rule 1 applied      r + 6
Result of a ``KIND_CANDIDATE3`` read, rule 1 applied      r + 7
Read decided by that result                               r + 7, or r + 8
``tri_valid`` after a ``KIND_TRIPLE`` read that passes    r + 26
========================================================  ==================

``attempt``, ``edge_fail`` and ``kill`` are combinational outputs of the
cycle's decision. ``attempt`` and ``edge_fail`` are high for one cycle, in the
cycle in which rule 1 or rule 2 takes the decision, and only while
``draw_enable`` is high.

Stopping the draws
~~~~~~~~~~~~~~~~~~

In every cycle in which ``draw_enable`` is low, both contexts return to FIRST,
every candidate in flight is dropped and no read is decided, so ``rd_enable``
is low from the next cycle on. No ``attempt`` or ``edge_fail`` pulse occurs.
Reads of points that are still in flight land in their hold registers without
effect. A ``KIND_TRIPLE`` read already decided has been counted as an attempt
and is completed: its triple is tested and, if it passes, offered on
``tri_valid``. The generator keeps its state, and when ``draw_enable`` rises
again both contexts start new attempts from the next draw.

``front_idle`` is high while ``draw_enable`` is low and neither the sampler
nor the edge check holds any work. After ``draw_enable`` falls it rises once
the reads in flight have passed (at most 7 cycles), any triple register load
has finished its area test (at most 26 cycles from its read) and any offered
triple has been taken. While ``draw_enable`` is high ``front_idle`` is low.

``run_start`` loads the generator, returns both contexts to FIRST with the
turn at context 0, drops every read in flight and clears the triple register
of the edge check, including a triple offered on ``tri_valid``. The controller
pulses it only while ``front_idle`` is high. ``match_count`` must be stable
from ``run_start`` to the end of the run.

Supply rate
~~~~~~~~~~~

The rate of triples depends on the inlier ratio. The figures in the following
table come from the model, for N = 512 with exact inliers and uniform random
outliers in a cube of 1000 mm, the reset values of the edge and area
registers, and ``tri_ready`` always high. Each is the mean of three data sets
over 100,000 cycles.

===========  ===============  ==============  ===================
Inlier       Cycles per       Reads per       Attempts per
ratio        triple           cycle           triple
===========  ===============  ==============  ===================
0.1          492              0.74            31.6
0.2          111              0.75            7.0
0.3          66               0.75            4.2
0.5          37               0.72            2.2
1.0          29               0.50            1.0
===========  ===============  ==============  ===================

At high inlier ratios the triple register limits the rate to one triple in
about 27 cycles, the area test and the handshake. With one attempt context
instead of two, the rate at an inlier ratio of 0.2 falls to about 150 cycles per
triple, because each abandoned attempt leaves the port idle while its last
results return.

Ports
~~~~~

The ports are given in the following table. The ports marked internal connect
only to ``pcr_edge_check``.

==================  ===  =====  ======================================================
Port                Dir  Width  Function
==================  ===  =====  ======================================================
``clk``             in   1      Core clock
``rst_n``           in   1      Core reset, active low, asynchronous assert
``scan_en``         in   1      Scan shift enable, opens the clock gate
``run_start``       in   1      One-cycle pulse at the start of a run phase
``draw_enable``     in   1      Level from the controller's registers
``seed``            in   32     ``SEED``, read with ``run_start``
``match_count``     in   10     N
``rd_enable``       out  1      Port 0 read, from a flip-flop
``rd_addr``         out  9      Port 0 address, from a flip-flop
``rd_kind``         out  3      Kind of the read, internal
``rd_context``      out  1      Context of the read, internal
``kill``            out  2      Drop a context's candidates in flight, internal
``result_valid``    in   1      Result of a candidate, internal
``result_pass``     in   1      The candidate passed, internal
``result_context``  in   1      Context of the result, internal
``triple_free``     in   1      The triple register is free, internal
``check_idle``      in   1      The edge check holds no work, internal
``attempt``         out  1      One-cycle pulse per triple attempt
``edge_fail``       out  1      One-cycle pulse per rejected candidate
``front_idle``      out  1      Level, nothing in flight and ``draw_enable`` low
==================  ===  =====  ======================================================

The sampler's registers run on a clock gated by ``pcr_clock_gate``. The gate
is open while ``run_start`` or ``draw_enable`` is high or any context is not
in FIRST with empty counts, and while ``scan_en`` is high.
