pcr_solver
----------

The solver turns a triple of matches into a hypothesis, the rotation R in
Q1.10 and the translation t, by the closed-form quaternion method without SVD.
The plane normals of the model and scene triangles are aligned by a
half-angle quaternion, the first model edge is then turned about the scene
normal onto the first scene edge by a second one, and R is formed from their
product. Opposite normals and opposite in-plane edges are handled by half
turns, so that no quaternion comes out zero. The translation is
t = c_q - R c_p with rounded centroids, and the arithmetic is exact integer
arithmetic with the roundings given in section Fixed-point steps.

The datapath has four 18 x 18 multipliers with accumulators, one block
normaliser, one square root and one reciprocal. It takes a triple every 40
cycles and delivers its hypothesis 148 cycles after it was taken. The model
in ``model/pcr_model/solver.py`` gives the same hypothesis word and
saturation flag bit for bit.

Ports
~~~~~

The ports are given in the following table. Both transfers are valid/ready
transfers on the rising edge of ``clk``.

=================  ===  =====  ==========================================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================================
``clk``            in   1      Core clock
``rst_n``          in   1      Core reset, synchronized, active low, asynchronous assert
``scan_en``        in   1      Opens every clock gate of the solver
``tri_valid``      in   1      Triple offered
``tri_ready``      out  1      Triple taken when both are high
``tri_data``       in   288    Matches 1 to 3 in bits 95:0, 191:96, 287:192
``sol_valid``      out  1      Hypothesis offered
``sol_ready``      in   1      Hypothesis taken when both are high
``sol_data``       out  156    Hypothesis word, format of the Interface Description
``sol_saturated``  out  1      A translation component was saturated, valid with
                               ``sol_valid``
``flush``          in   1      Pulse: drop every triple in flight and the offered result
``idle``           out  1      No triple in flight and ``sol_valid`` low
=================  ===  =====  ==========================================================

Operation
~~~~~~~~~

The datapath runs in frames of 40 steps, counted by the step register, and a
triple spends four frames in it. Each step serves the four triples in flight,
one in each frame, so a new triple is taken at the last step of every frame.
``tri_ready`` is high at step 39, and at every step while no triple is in
flight, in which case the taken triple starts a new frame at once. It is low
while the core reset is asserted and in the first cycle after it.
``tri_data`` is registered when it is taken and need not be held afterwards.
A frame without a triple is a bubble and produces no result.

The rotation of a result is written at steps 15, 17 and 19 of its last frame
and the translation at step 26. ``sol_valid`` rises in the next cycle and
stays high, with ``sol_data`` and ``sol_saturated`` held, until ``sol_ready``
is high. If the previous result has not been taken when a result reaches
step 15 of its last frame, the whole datapath waits at that step until it has
been taken. With ``tri_valid`` and ``sol_ready`` held high a hypothesis leaves
every 40 cycles.

``flush`` is a pulse. In its cycle ``tri_ready`` is low, and at its end every
triple in flight and an offered result are dropped; ``sol_valid`` is low and
``idle`` is high from the next cycle. The core reset has the same effect. The
datapath registers have no reset, since each is written before a triple reads
it.

The datapath clock is gated off while no triple is in flight or waits to be
taken, and while the datapath waits for the output. Each group of registers
written at one step has its own clock gate, opened at that step, so that no
register of the datapath needs a hold multiplexer. All gates are opened by
``scan_en``.

Fixed-point steps
~~~~~~~~~~~~~~~~~

The following notation is used. All values are two's complement integers.

* x >>> k is an arithmetic right shift (rounded down), x >> k the same on a
  value known to be non-negative.
* rs_k(x) = (x + 2^(k-1)) >>> k, rounding half up.
* isqrt(x) is the integer square root, rounded down.
* N(x_1, ..., x_n) is block normalisation. With l(x) the bit length of x for
  x >= 0 and of -x - 1 for x < 0, and L the largest l(x_i) of the group, each
  x_i becomes x_i * 2^(17 - L), rounded down. The results are 18-bit mantissas
  whose largest magnitude lies in [2^16, 2^17], and a group that is all zero
  stays zero.
* a . b, a x b are the dot and cross products, computed exactly. Vectors are
  x, y, z and quaternions w, x, y, z.

From the model points p1, p2, p3 and scene points q1, q2, q3 of the triple,
the hypothesis is formed by the steps below. Every sum of products is exact
before its rounding, and no value exceeds the width given for it.

1. Edges a1 = p2 - p1, a2 = p3 - p1, b1 = q2 - q1, b2 = q3 - q1 (17 bits) and
   sums s_p = p1 + p2 + p3, s_q = q1 + q2 + q3 (18 bits).
2. Centroids c_p = (s_p * 87381 + 2^17) >>> 18 and likewise c_q (16 bits).
   This equals s / 3 rounded to the nearest integer for every possible sum.
3. Normals u = a1 x a2 and v = b1 x b2 (34 bits). The triple is degenerate if
   u = 0 or v = 0.
4. U = N(u), V = N(v), A = N(a1), B = N(b1). For the edges this is an exact
   left shift.
5. (C, K) = N(U . V, U x V), from values of up to 37 bits.
6. Normal step: n = isqrt(C^2 + K . K), which is the product of the lengths
   of U and V in the units of C, and W = n + abs(C) (19 bits). The shift r is 0 for W < 2^17, 1 for W < 2^18
   and 2 otherwise; W' = W >> r, K' = K >>> r, C' = abs(C) >> r, and s = -1 if
   C < 0, else s = 1. The normal step is [W', K'] for C >= 0 and
   [W', -K'] otherwise, which aligns U with -V.
7. Turned edge: D = rs_18(K' . A), E = rs_18(K' x A), P = rs_18(C' W')
   (18 bits each), and A'' = N(P A + D K' + s W' E). This is the first model
   edge turned by the normal step, scaled.
8. In-plane values: (C_b, X) = N(A'' . B, s (A'' x B)) and the sine
   T = rs_18(X . V) (19 bits). For C < 0 the sign s accounts for the half
   turn about the first scene edge that follows the normal step.
9. In-plane step: m = isqrt(C_b^2 + X . X), w = m + abs(C_b) with the shift r_b
   chosen as in step 6, and w' = w >> r_b. For C_b >= 0 the in-plane step is
   Q_b = [w', X >>> r_b]. For C_b < 0 it is the half turn about V after
   turning the edge onto -B, Q_b = [T >>> r_b, rs_18(w' V)].
10. Normal quaternion: Q_a = [W', K'] for C >= 0. For C < 0 it is the half turn
    about the scene edge after the normal step,
    Q_a = N(B . K', W' B + K' x B).
11. Composition: q = N(Q_b Q_a), the quaternion product.
12. Norm and reciprocal: S = q . q, which lies in [2^32, 2^36). The flag e is
    1 if S >= 2^34, else 0, and Y = floor((2^49 - 1) / (S >> 2e)) (17 bits).
13. Scaled quaternion: g_i = rs_(17+2e)(q_i Y) for each component.
14. Rotation: each entry is rs_21 of the sum in the table below, 12 bits, where
    (w, x, y, z) is q and (g_w, g_x, g_y, g_z) the scaled quaternion. On the
    diagonal 2^31 is subtracted before the rounding.
15. A degenerate triple gives R = I (1024 on the diagonal, 0 elsewhere).
16. Translation: t_i = c_q,i - rs_10(r_i0 c_p,x + r_i1 c_p,y + r_i2 c_p,z),
    saturated to 16 bits. ``sol_saturated`` is 1 if any component was
    saturated.

The sums of step 14 are given in the following table. They are
R = M(q) / (q . q) in Q1.10, with the factor 2 of the off-diagonal terms in the shift. M(q) is
the rotation matrix of q before its division by q . q.

=====  ===================  ===================  ===================
Row    Column 0             Column 1             Column 2
=====  ===================  ===================  ===================
0      w g_w + x g_x        x g_y - w g_z        x g_z + w g_y
1      y g_x + w g_z        w g_w + y g_y        y g_z - w g_x
2      z g_x - w g_y        z g_y + w g_x        w g_w + z g_z
=====  ===================  ===================  ===================

With step 16 the residual of the lane at the model centroid is zero before
saturation, and t uses the same rounded R that the lanes use.

Degenerate and extreme triples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A triple with coincident or collinear model points, or coincident or collinear
scene points, has a zero normal. It takes the same 40 cycles as any other, its
intermediate values are defined but unused, and it leaves with R = I and
t = c_q - c_p, saturated as in step 16. Any other triple has non-zero groups at
every normalisation, so S >= 2^32 and the reciprocal is defined. The ranges of
the steps hold for every point value from -32768 to 32767, including very thin
and very small triangles; the model raises an error if a value leaves its
width. Accuracy is given for triangles that pass the area test of the edge
check at its reset value.

Schedule
~~~~~~~~

The operations are given in the following table with the step of their first
multiply and the step at which the result is written. Lanes 0 to 2 take the
x, y and z components of vector operations, lane 3 dot products, sums of
squares and the w component. A sum is written two steps after the last of its
multiplies, and a result can be read from the step after its write. Frame f
covers steps 40 f to 40 f + 39 of a triple.

=====================================  ========  =====  ===========  ==========  =====
Operation                              Lanes     Terms  First step   Written     Frame
=====================================  ========  =====  ===========  ==========  =====
u = a1 x a2, normalised                0 to 2    2      0            3           0
v = b1 x b2, normalised                0 to 2    2      2            5           0
U . V, U x V, normalised               all       3      6            10          0
C^2 + K . K, root start                3         4      11           16          0
A = N(a1)                              --        --     --           22          0
c_q, c_p                               0 to 2    1      26, 27       28, 29      0
Normal step W', K', C'                 --        --     --           27          0
D = K' . A                             1         3      28           32          0
P = C' W'                              2         1      29           31          0
E = K' x A                             0 to 2    2      31           34          0
Turned edge A'', normalised            0 to 2    3      36           40          0
B = N(b1)                              --        --     --           39          0
A'' . B, A'' x B, normalised           all       3      43           47          1
T = X . V                              3         3      55           59          1
C_b^2 + X . X, root start              3         4      62           67          1
Q_a for opposite normals               all       3      73           77          1
In-plane step w', r_b                  --        --     --           78          1
w' V, Q_b                              0 to 2    1      79           81          1
q = Q_b Q_a, normalised                all       4      98           103         2
q . q, reciprocal start                3         4      106          111         2
g = q Y                                all       1      129          131         3
R below, above, on the diagonal        0 to 2    2      132 to 137   135 to 139  3
t                                      0 to 2    3      142          146         3
=====================================  ========  =====  ===========  ==========  =====

The square root gives two root bits per step and runs ten steps for each of
its two uses; the reciprocal gives one quotient bit per step for 17 steps.
Within a frame no lane, no normalisation and neither sequential unit is used
twice at the same step. The scene normal, the normal step (W', K', the sign)
and the centroids are read more than 40 steps after they are written, and are
copied to late registers before the next triple overwrites them.

Performance
~~~~~~~~~~~

The measured figures are given in the following table. The accuracy is taken
against the exact rotation that maps the model normal onto the scene normal
and the first model edge onto the first scene edge, from the same integer
points, over 19,437 random rigid motions of triangles with edges of about 250
to 8,000 LSB that pass the area test, and 4,000 drawn rotations within
0.01 rad of a half turn about random and coordinate axes.

=======================================================  ===================
Figure                                                   Value
=======================================================  ===================
Cycles per hypothesis, triples always offered            40
Latency, triple taken to ``sol_valid``                   148 cycles
Largest R entry error, including the Q1.10 rounding      0.59 / 1024
Largest entry of R R^T - I                               2^-9.3
Largest lane residual at the three points, edges to
2,000 LSB                                                4 LSB per axis
Largest lane residual at the three points, edges to
8,000 LSB                                                12 LSB per axis
=======================================================  ===================

Verification
~~~~~~~~~~~~

The unit testbench ``tests/unit/pcr_solver_tb.sv`` compares every hypothesis
word and saturation flag with the vectors that ``tests/gen/gen_solver.py``
writes from the model into ``tests/cases/solver``. It offers all vectors with
``tri_valid`` and ``sol_ready`` held high, again with random gaps and output
stalls, and again with long output stalls, and then flushes four triples in
flight and checks that nothing leaves. It checks that no control output is
unknown after reset, that the result is held while not taken, and that
``idle`` is high when work ends. It prints ``FIGURE solver_cycles`` and
``FIGURE solver_latency``. The vector sets are given in the following table.

=============  =======  ============================================================
Set            Vectors  Content
=============  =======  ============================================================
random         240      Random rotations and translations on exact integer data
half_turn      99       Half turns and turns within 10^-4 to 0.1 rad of one about x,
                        y, z and oblique axes; axes along the normal (in-plane
                        edges opposite) and in the plane (normals opposite)
flat           40       A flat part upside down: a half turn about x after a turn
                        about z
identity       21       No rotation, with and without translation
saturation     30       Scene centroid z = 1,900 mm with model centroid z = -150 mm;
                        clouds on opposite sides; t one LSB either side of the limit
degenerate     16       Collinear and coincident model or scene points
extreme        36       Corners of the point range, triangles of a few LSB, thin
                        triangles
=============  =======  ============================================================

The testbench runs with ``make solver-test`` and the vectors are rewritten by
``make solver-vectors``.
