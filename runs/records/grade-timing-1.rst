==================================================
Run grade-timing-1: both levels closed at 10.0 ns
==================================================

.. sectnum::

Cause
=====

Release 1.3 signed off at 12.0 ns with +0.538 ns of setup slack in the lane
and +0.672 ns at the top (run release-6), so the 100 MHz grade takes 2.0 ns
off paths that had well under 1 ns to spare. Both levels are synthesized and
laid out again from the folded RTL (run fold-1) with the grade's
constraints, scan flops, clock gates, OCV and uncertainty in every stage.
Slacks below are the flow's, at ss_100C_1v60 against 10.0 ns, unless a
line names sign-off.

Attempts
========

The three layouts of the top are given in the following table, with the
lane that each read. A dash means that the stage was not reached or not run.

=====================  ==========  ==========  ==========
Stage, setup slack     Attempt 1   Attempt 2   Attempt 3
=====================  ==========  ==========  ==========
Lane, placed           +0.591      +0.591      +0.701
Lane, final            +0.196      +0.196      +0.387
Top, placed            +0.283      +0.435      +0.626
Top, clock tree        +0.230      --          +0.334
Top, global route      +0.007      +0.034      +0.273
Top, overflow edges    2           0           0
Top, routed            --          -0.135      +0.192
Top, final             --          -0.136      +0.187
=====================  ==========  ==========  ==========

Attempt 1 synthesized both levels for 10 ns with the release 1.3 script.
Synthesis is timing driven, so the lane's products and squares came out with
wider carry networks and the lane closed as it was (8,317 cells against
7,598). The top's global route left two gcell edges one track over their
reserve, both in the solver's datapath, which was already padded by one site
on each side, so the run stopped before detailed routing.

Attempt 2 padded the solver datapath by two sites. The global route was
clean, but the routed top missed by 0.136 ns. The worst paths after routing
were the solver's multiply-accumulate (``held_b`` to ``product``, -0.136
ns), the pose output's choice of the largest quaternion term (``best_word``
to ``numerator``, -0.124 ns), the solver's step decode into the normal
registers (-0.101 ns), the sampler's draw index (-0.085 ns) and the edge
check's area accumulator (-0.083 ns). The pose path was a chain of three
compare-and-select steps of 15-bit terms:

.. code-block:: text

   u_sprt_ctrl.best_word[97] -> u_pose_out.numerator[1][3]   slack -0.124 (route)
     47 cells, of which 41 nand2/nand3/inv from the three compares in series

Attempt 3 put every fix in one run:

- The pose output compares the four terms side by side (six compares and
  an AND of three at most, commit 9a5efd5). The choice and its
  first-on-a-tie rule are unchanged, and ``make equiv-fold`` proves the new
  top netlist equal to release 1.3's RTL.
- Synthesis at high effort, which keeps the better of two builds.
- Both levels take release 1.3's outline and signal pins from the committed
  pin lists. The lane had been sized from its cell area; in release 1.3's
  outline it fills 60% of its core after repair, and met2's routing reserve
  went from 0.35 to 0.30 to clear one edge one track over.

Result
======

Attempt 3 meets 10.0 ns at every stage with no failing endpoint. The worst
setup slack of each unit on the placed top and lane (``make unit-slack-top
unit-slack-lane STAGE=place``) is given in the following table; every unit
not listed has more than 0.9 ns.

=========================  ===========  =========  =======
Unit                       Worst (ns)   Endpoints  Failing
=========================  ===========  =========  =======
Top, solver datapath       +0.626       4,592      0
Top, termination control   +0.680       2,988      0
Top, sampler               +0.709       606        0
Top, edge check            +0.713       3,634      0
Top, pose output           +0.761       716        0
Lane, products             +0.701       504        0
Lane, squares              +0.718       210        0
=========================  ===========  =========  =======

On the final top the matcher's input registers set the worst slack of the
session that reads the final parasitics alone (+0.067 ns, ``make
matcher-paths``), then the solver datapath (+0.187 ns) and the sampler
(+0.202 ns). Flat timing of the top with its four lanes (``make
flat-timing``) gives +0.187 ns of setup at ss and +0.073 ns of hold at ff,
and every lane instance within its 6.5 ns input and 3.5 ns output budgets
(inputs 4.06 to 4.85 ns, outputs 1.65 to 1.78 ns).

Synthesis gives 8,123 lane cells and 46,082 top cells (release 1.3: 7,598
and 42,726). The lane fills 61% of its core routed, the top 54%; both
routed with no violation and no antenna fault.

After attempt 3
===============

Sign-off of attempt 3's top passed every check but the port skew: with
release 1.3's 0.35 ns advance, 26 of the matcher's capture registers stood
up to 0.503 ns from the mean arrival at ss, against 0.5 ns. Its figures on
that layout were +0.248 ns setup at ss, +0.110 ns hold and 161.74 mW. The
advance is now 0.25 ns.

The top at a density of 0.40 left three gcell edges one track over their
layer's reserve after the advance changed, and 0.37 routed clean. The spare
islands of run spares-2 then add about 1,600 cells to the top and 40 to each
lane, and the top's global route left one to four edges over, at the mouths
of the match channels, above the lane strip and in the solver datapath, each
with free tracks. The runs that settled it are given in the following table
(top only, in order; flow slacks at global route).

=================================================  ==============  =========
Change                                             Overflow edges  Setup
=================================================  ==============  =========
Advance 0.25 ns, density 0.40, no islands          3               +0.257
Density 0.37, no islands                           0               +0.285
Islands, met2 reserve 0.10                         4               +0.175
Islands kept 60 um off channel mouths              4               +0.075
met2 reserve 0.05                                  2               +0.051
Padding of three sites in the solver (not kept)    8               +0.247
met1 reserve 0.10                                  0               +0.101
Islands held in place, plan gap 150 um             0               +0.276
=================================================  ==============  =========

With the islands held where they were legalized, the final layouts of both
levels are given in the following table.

==========================  ==========  ==========
Stage, setup / hold (ns)    Lane        Top
==========================  ==========  ==========
Placed                      +0.619      +0.600
Clock tree                  +0.496      +0.380
Global route                +0.206      +0.276
Routed                      +0.172      +0.211
Final, ss setup             +0.166      +0.209
Final, ff hold              +0.087      +0.092
DRC markers                 0           0
==========================  ==========  ==========

Not run here
============

The routed database needed no setup repair by the scripted ECO stage; that
stage ran for its input buffers, antenna layers and clock leaves only.
