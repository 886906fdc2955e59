pcr_edge_check
--------------

The edge check tests each candidate read by the sampler against the points
already held for its attempt, one edge per cycle, and tests the area of each
passed triple before offering it to the solver. A capture register takes the
port 0 read data with no logic before it. Each context has a point 1 and a
point 2 register, loaded by the sampler's point reads. Candidates pass through
a four-stage edge pipeline, and a passed triple is loaded into the triple
register, which drives ``tri_data`` while two multiply-accumulate units (one
for each cloud) test its area.

Edge test
~~~~~~~~~

For a candidate match B and a held match A, the edge vector of each cloud is
e = B - A, three values of 17 bits, and its squared length is

    L = e_x^2 + e_y^2 + e_z^2

which is below 3 * 2^32 and is held in 34 bits. With L_p and L_q the squared
lengths in the model and scene clouds and t = ``EDGE_TOLERANCE`` (0 to 255),
the edge passes when all four of the following hold.

* L_p >= ``EDGE_MIN``
* L_q >= ``EDGE_MIN``
* (256 - t) * L_p <= 256 * L_q
* (256 - t) * L_q <= 256 * L_p

The last two together are 256 * (max(L_p, L_q) - min(L_p, L_q)) <= t *
max(L_p, L_q), a relative tolerance of t / 256 of the longer edge, and the
unit evaluates them in this form. Every value is an exact integer, and a case
at equality passes. A ``KIND_CANDIDATE2`` read is tested against point
1 of its context. A ``KIND_CANDIDATE3`` read is tested against point 1 and, in
the next cycle, against point 2 from a copy of the read data, and passes when
both edges pass.

The pipeline is given in the following table, for a candidate read in cycle r.
No stage holds more than one product of about 16 by 16 bits and one addition.

=====  =====================================================  ==============
Stage  Work                                                   Registered at
=====  =====================================================  ==============
C      Read data into the capture register                    edge r + 2
E1     Six differences and their magnitudes of 16 bits        edge r + 3
E2     Six squares of 16 bits                                 edge r + 4
E3     L_p and L_q, sorted into the longer and the shorter    edge r + 5
E4     One product t * max(L_p, L_q), two compares            edge r + 6
=====  =====================================================  ==============

The second edge of a ``KIND_CANDIDATE3`` enters stage E1 one cycle after the
first and follows it through every stage.

``result_valid``, ``result_pass`` and ``result_context`` come from stage E4,
in cycle r + 6 for a ``KIND_CANDIDATE2`` and r + 7 for a ``KIND_CANDIDATE3``.

Area test
~~~~~~~~~

For points 1, 2 and 3 of a triple in one cloud, let u = P2 - P1 and v = P3 - P1
and let s = ``AREA_MIN`` (0 to 65535, Q0.16). The triangle passes when

    65536 * abs(u x v)^2 >= s * abs(u)^2 * abs(v)^2

in exact integers. Both the model triangle and the scene triangle must pass.
Because abs(u x v)^2 = abs(u)^2 * abs(v)^2 - (u . v)^2 exactly, the units
evaluate the equal test

    (65536 - s) * abs(u)^2 * abs(v)^2 - 65536 * (u . v)^2 >= 0

which needs 20 products of 18 by 18 bits for each cloud. With ``AREA_MIN`` at
least 1, collinear points fail, and so does a zero-length edge between points
2 and 3. A triple whose point 2 or point 3 equals point 1 gives 0 on both
sides and passes; an ``EDGE_MIN`` of 1 or more rejects it at the edge test.
With ``AREA_MIN`` at 0 every triple passes.

Each unit takes one product per step and adds it into an 87-bit accumulator
two steps later, in the order given in the following table. Halves are of 17
bits, and the upper half of u . v is signed.

=====  =================================================  =======================
Steps  Products                                           Result
=====  =================================================  =======================
0-2    u_x u_x, u_y u_y, u_z u_z                          abs(u)^2
3-5    v_x v_x, v_y v_y, v_z v_z                          abs(v)^2
6-8    u_x v_x, u_y v_y, u_z v_z                          u . v
9-12   the four products of the halves of abs(u)^2        P = abs(u)^2 abs(v)^2
       and abs(v)^2
13-15  the three products of the halves of u . v          -65536 (u . v)^2
16-19  (65536 - s) times each quarter of P                added, sign is the result
=====  =================================================  =======================

A ``KIND_TRIPLE`` read in cycle r loads the triple register at edge r + 3 with
the read data as match 3 and the context's point 2 and point 1 registers as
matches 2 and 1. Step 0 runs in cycle r + 3 and the result is registered at
edge r + 26. If both triangles pass, ``tri_valid`` is high from cycle r + 26
with ``tri_data`` = {match 3, match 2, match 1} (match 1 in bits 95:0) and
stays high, with ``tri_data`` held, until the cycle in which ``tri_ready`` is
high. A triple that fails is dropped, and the register is free from cycle
r + 26.

Control
~~~~~~~

``kill`` bit k drops every ``KIND_CANDIDATE2`` and ``KIND_CANDIDATE3`` of
context k in the read, capture, vector, square and length stages, including a
pending second edge. Point reads and triple reads are never dropped.
``run_start`` drops everything in flight, stops the area test and clears
``tri_valid``.

``triple_free`` is high when no ``KIND_TRIPLE`` read is in the read or capture
stage, no area test runs and ``tri_valid`` is low. ``check_idle`` is high when
no read is in flight in any stage, no area test runs and ``tri_valid`` is low.

Ports
~~~~~

The ports are given in the following table. The ports marked internal connect
only to ``pcr_sampler``.

==================  ===  =====  ===================================================
Port                Dir  Width  Function
==================  ===  =====  ===================================================
``clk``             in   1      Core clock
``rst_n``           in   1      Core reset, active low, asynchronous assert
``scan_en``         in   1      Scan shift enable, opens the clock gate
``run_start``       in   1      One-cycle pulse at the start of a run phase
``edge_tolerance``  in   8      t, ``EDGE_TOLERANCE`` bits 7:0, static in a run
``edge_min``        in   32     ``EDGE_MIN``, static in a run
``area_min``        in   16     s, ``AREA_MIN`` bits 15:0, static in a run
``rd_enable``       in   1      Port 0 read of the sampler, internal
``rd_kind``         in   3      Kind of the read, internal
``rd_context``      in   1      Context of the read, internal
``kill``            in   2      Drop a context's candidates, internal
``rd_data``         in   96     Port 0 read data of the match store
``result_valid``    out  1      Result of a candidate, internal
``result_pass``     out  1      The candidate passed, internal
``result_context``  out  1      Context of the result, internal
``triple_free``     out  1      The triple register is free, internal
``check_idle``      out  1      No work held, internal
``tri_valid``       out  1      Triple offered to the solver, from a flip-flop
``tri_ready``       in   1      The solver takes the triple
``tri_data``        out  288    Three matches, from the triple register
==================  ===  =====  ===================================================

The edge check's registers run on a clock gated by ``pcr_clock_gate``. The
gate is open while ``run_start`` or ``rd_enable`` is high, while any stage
holds a read, an area test runs or ``tri_valid`` is high, and while
``scan_en`` is high.
