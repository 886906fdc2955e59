==============================================================
Run equiv-1: final netlists of both levels proved against RTL
==============================================================

.. sectnum::

Run
===

The final netlists of the release 1.0 layouts (those of run release-2) were
checked against the RTL with the equivalence checker, on commit 1c000f2 with
three threads:

.. code-block:: text

   FLOW_THREADS=3 scripts/run_steps.sh equiv-place-lane equiv-lane equiv-top equiv-fault-lane

``make equiv-lane`` and ``make equiv-top`` read ``build/pcr_*/final.v``.
Sign-off reads ``final.def``, and both files are written from the same
database by the final stage's save step. ``scan_en`` and ``test_mode`` are
held at 0 and the scan outputs are taken off both sides. At the top the four
lanes and the eight SRAMs are black boxes, compared at their pins. Each check
has a budget of 900 s and fails on anything but a proof, an undecided point
included. ``make signoff`` now runs ``equiv-lane``, ``equiv-top`` and
``equiv-fault-lane`` after the sign-off command. The whole of ``make
signoff`` was not run with them.

Cause
=====

The sign-off command's ``equiv`` check proves the synthesized netlist equal
to the final one, and its ``rtl`` check compares the RTL with the
synthesized netlist. In release-2 the second left part of the registers to
random simulation, as its report notes:

.. code-block:: text

   pcr_lane  not a full proof: 354 of 3284 compare points rest on 20000 random cycles
             (gen_product[0].value[10], gen_product[0].value[11], gen_product[0].value[12] and 351 more)
   pcr_top   not a full proof: 344 of 25199 compare points rest on 20000 random cycles
             (u_edge_check.check_pass, u_edge_check.squares[109], u_edge_check.squares[110] and 341 more)

The new targets prove the final netlist against the RTL directly, so the
chain no longer rests on those cycles.

Results
=======

Both levels were proved, with no point left unproven. The figures are given
in the following table, from the summaries in ``build/pcr_*/equiv-*/``.

==========================  =============  =============  ==============
Figure                      Lane, placed   Lane, final    Top, final
==========================  =============  =============  ==============
Outputs proved              23 of 23       23 of 23       157 of 157
Macro input pins proved     none           none           1,858
Compare points proved       26 of 26       26 of 26       2,129 of 2,129
Registers, RTL / netlist    1,088 / 1,088  1,088 / 1,088  7,771 / 7,766
Fill and tap cells dropped  2,175          16,328         372,727
Diodes let off              0              13             70
Checker wall time           2.2 s          2.2 s          11.0 s
Step time                   2 s            3 s            15 s
Unproven points             0              0              0
==========================  =============  =============  ==============

The registers are matched freely, not one to one. The proof holds every
output and every macro input pin equal in every cycle, from any power-up
state of the netlist, to the RTL in some state. The netlist's registers are
the sign-off command's count plus the instantiated clock gates (1,087 + 1 and
7,728 + 38). Five RTL register bits have no partner and reach no port:
``u_pose_out.remainder[17]`` and ``[18]``, ``u_pose_out.quotient[15]``,
``u_sprt_ctrl.u_steps.quotient[16]`` and ``u_sprt_ctrl.u_bound.remainder[28]``.
Synthesis removed them, and no port-based proof can see them.

Every cell dropped from the check was a fill or tap cell, which the summary
counts in the netlist and requires. The antenna diodes, which only load a
net, were let off.

Hints
=====

The first run of the top, with the same job, gave no answer. The synthesis
stages that serve as the checker's hints name ``pcr_lane`` without defining
it, because the top is synthesized with the lane as a black box, and the
checker read none of them. The script now appends the black boxes' port
lists to each stage. The runs are compared in the following table.

===========================  ==========================  ===============
Figure                       Stages without the boxes    With the boxes
===========================  ==========================  ===============
Result                       no answer, budget spent     proved
Wall time                    1,792 s (budget 1,800 s)    11.0 s
Peak memory                  2,987 MB                    950 MB
Points undecided             411                         0
===========================  ==========================  ===============

The undecided points began with ``u_edge_check.check_pass``,
``u_pose_out.selected[0]`` and ``[1]`` and ``u_pose_out.numerator[2]``. The
lane needs no hints and was proved in 3.6 s without them. No unit-by-unit
proof was needed.

Failing on a bad input
======================

``make equiv-fault-lane`` changes the middle ``nand2_1`` of the final lane
(``_11361_``) into a ``nor2_1`` in a copy, and passes only when the check
reports a difference. It did so in 55 s, at ``res_inliers[0]`` and at 17 bits
of ``gen_product[2].value``, a multiplier product register. The same change
in the top (``_57478_``, by hand, not a make target) was found in 57 s at
``u_solver.u_datapath.u_mac_scalar.product[22]`` to ``[35]``. The report of
the first top run above, read by the summary script, gives ``NOT PROVEN``
with the 411 points counted and 16 of them named, and the script exits 2 on
it.

By hand, the synthesized netlists were proved as well, in 2.5 s (lane) and
9.8 s (top).

Not checked
===========

The following remain outside the proof:

* Scan shift and test mode, which are held at 0. The scan shift simulation
  covers the chains.
* Glitches on clocks and resets, and the crossings between ``clk`` and
  ``reg_clk`` at the top, where the checker's control rule is off because
  of the two clocks. Sign-off's crossing check covers the crossings.
* The inside of the SRAMs and lanes at the top. Each lane's netlist has its
  own proof.
* The five dead RTL register bits named above.

The figures are those of the release 1.0 layouts. The layout will be rebuilt
for release 1.1, and the targets then check the new netlists.

README paragraph (draft)
========================

Both levels' final netlists are proved equal to the RTL by the equivalence
checker (``make equiv-lane equiv-top``, part of ``make signoff``), with
``scan_en`` and ``test_mode`` held at 0, the scan outputs taken off, and the
lanes and SRAMs compared at their pins at the top. On the release 1.0 layouts
the lane took 2 s and the top 11 s, with every output, macro input pin and
compare point proved and none left undecided (equiv-1). This closes the gap
of sign-off's RTL check, which had left 354 lane and 344 top compare points
to random cycles. ``make equiv-fault-lane`` shows the check failing on a lane
with one gate changed. Glitches, the crossings between the two clocks and
the scan mode are not part of the proof.
