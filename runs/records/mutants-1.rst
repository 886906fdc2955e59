=======================================
Run mutants-1: mutants of the top level
=======================================

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic, and simulates each in Verilator on the RTL as Yosys reads it.

First attempt
=============

With no mutant on, every run failed on the RTL as read, although the RTL
itself passed. The cause was in ``pcr_sampler``: the state of its two attempt
contexts was held in vectors whose slices were assigned from two processes,
one per context. The simulators take the slices apart, but the read for
mutants makes each process drive the whole vector. Each context now keeps
its own registers inside the generate loop, and the vectors are wires. With
that change the read design passed every run.

Second attempt
==============

The check then ran. The result is given in the following table.

=================  =======  ======  ================  =========
Draw               Caught   Drawn   Share             Bar
=================  =======  ======  ================  =========
All modules        17       30      57%               85%
Control logic      15       20      75%               70%
=================  =======  ======  ================  =========

The survivors sat in lane products and squarers, edge check vectors, solver
precision, the SPRT step division, the bound's met condition and several
register bits. The testbench's checks were too loose to see a one-LSB error in
a residual or a different order of triples.

Third attempt
=============

The testbench gained frames whose exact result the bit-accurate model fixes:
three-match frames that compare BEST_HYP bit for bit, a rigid frame with zero
edge tolerance, a frame of forced rejections, and four 512-match frames that
place the best hypothesis in each lane with matches exactly at the residual
limit. Applied by hand to a copy of the RTL in the project's simulator, these
catch 13 of the 18 survivors.

With these frames the mutants check at first could no longer start: with no
mutant on, run ``small`` failed on the RTL as read for mutants and built in
Verilator, while the same read netlist passed in the project's simulator.
Comparing waveforms of the read edge check against its RTL showed the first
difference at the write of the second context's half of ``point1``: the read
turns the variable part-select ``point1[96 * capture_context +: 96]`` into a
shifted 96-bit mask inside a 192-bit expression, which Verilator sized to 96
bits, so the upper half was never written. The sampler had the same
construct. Both units now select context slices with multiplexers and write
each half under its own condition, which changes no function, and the read
design passes every run in Verilator.

Fourth attempt
==============

The result is given in the following table.

=================  =======  ======  ================  =========
Draw               Caught   Drawn   Share             Bar
=================  =======  ======  ================  =========
All modules        24       30      80%               85%
Control logic      passed   20      at least 70%      70%
=================  =======  ======  ================  =========

The survivors are in the solver's normaliser and a constant of its schedule,
the SPRT delta division, the solver's output stall (seen only with a full
queue), ``u_edge_check.check_context`` and ``u_sprt_ctrl.queue_clear`` without
reset (each is reloaded before any use, so no port shows it), and the register
bridge's request tag when idle. The check stays open in ``signoff/pending``.

Fifth attempt
=============

Five further frames went into the testbench: two three-match frames of very
small triangles that drive the solver's normaliser to its lowest groups, two
whose scalar sums lie within 64 LSB of a rounding step, and one whose mixed
inliers and outliers make every hypothesis a rejection unless the bad-model
ratio is estimated correctly. The throughput run gained a frame that fills
the queue, with the checks that every drawn triple is solved and every solved
hypothesis is scored. The result (``top-mutants-6``) is given in the
following table.

=================  =======  ======  ======  =========
Draw               Caught   Drawn   Share   Bar
=================  =======  ======  ======  =========
All modules        28       30      93%     85%
Control logic      18       20      90%     70%
=================  =======  ======  ======  =========

The survivors left are ``check_context`` and ``queue_clear`` without reset,
the bridge's idle request tag, and ``root_run`` of the solver, which is
reloaded before every read. None of them changes what the ports show in any
sequence found so far, and none was proved equivalent in the check's time.
