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

With these frames the mutants check can no longer start: with no mutant on,
run ``small`` fails on the RTL as read for mutants and built in Verilator
(frame ``count_3`` and the bit-exact frames). The same read netlist passes in
the project's simulator, and the RTL passes in both simulators and from
random starts. Reading only ``pcr_sampler`` or only ``pcr_edge_check`` this way,
with every other unit as RTL, is enough to change the first triple drawn in
Verilator. Each of the two units passes its own cycle-exact unit test in
Verilator after the same read. The cause is not found, and the check stays
open in ``signoff/pending``. Because the same may show in gate-level runs in
Verilator, the gate-level check is the next to run.
