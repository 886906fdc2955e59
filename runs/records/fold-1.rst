===========================================================
Run fold-1: release 1.3's function folded into the mainline
===========================================================

.. sectnum::

Change
======

Release 1.3 kept the base RTL and carried its two functional changes as
patches (ECO 1, then ECO 2), applied into a copy of the sources before
synthesis. Both patches are now applied to ``rtl/``, ``tb/``, ``model/`` and
``tests/``, the testbench and its frames are those of the specification's
locked copy, and the run ``reload_busy`` is the twelfth run of the bench.
The patched-copy targets, the ECO stages and the ECO sign-off
configurations leave the mainline. The spare query, the pin move and the
wire read-back of ECO 2's stage are kept in ``flow/lib/eco.tcl``, beside the
metal-only route hook and the changed-layers script.

Proof
=====

The folded ``rtl/`` is the same text as release 1.3's twice-patched copy
(``make -C build/release/910b4c3 eco2-source``, compared with ``diff -r``).
Before any change for speed, the top was synthesized from it with the
synthesis script and constraints of release 1.3, the lane as a black box
timed by release 1.3's lane view, and the equivalence checker proved that
netlist against release 1.3's twice-patched RTL:

.. code-block:: text

   equiv-fold: lane RTL and headers equal to release 1.3's as text
   equivalence  pcr_top  PROVEN
   verdict      EQUIVALENT (checker exit 0)
   held         scan_en=0, test_mode=0
   outputs      157 of 157 proved
   macro pins   1858 macro input pins proved
   points       2180 of 2180 compare points of the RTL proved
   registers    7806 in the RTL, 7801 in the netlist, matched by the checker
   unproven     0

The command was ``make equiv-fold FOLD_SYNTH=build/fold/synth``, where
``build/fold/synth`` holds the synthesis run with the same script, SDC and
file list as ``make synth-top`` and release 1.3's lane view. The target's
default proves the mainline's own top netlist, so it keeps proving later
netlists against release 1.3's function.

The netlist proved here is that of commit a1da0a9, the fold commit,
synthesized with release 1.3's script at 12 ns. It says nothing of the
100 MHz grade's netlist, whose RTL differs in the pose output (commit
9a5efd5). That netlist is proved by the same target in ``make signoff``,
and release-7 records the grade's proof. The netlist lacks five of the
RTL's registers, which nothing reads and synthesis removes:
``u_pose_out.quotient[15]``, ``u_pose_out.remainder[17]``,
``u_pose_out.remainder[18]``, ``u_sprt_ctrl.u_bound.remainder[28]`` and
``u_sprt_ctrl.u_steps.quotient[16]``. The registers are left free, not
paired one to one. Of the 2,180 compare points, 157 are outputs and 1,858
are input pins of the SRAMs and the boxed lanes. The other 165 are not
broken down here.

Tests
=====

``make test`` passes all 33 targets on the folded sources with the locked
testbench. The run ``reload_busy`` passes at 9 and 5 lane multipliers
(``stop_drain_cycles`` 3, ``reload_busy_cycles`` 3). At 3 multipliers it
fails: the frame orders its first results by the lane's schedule at 9 and
5, and at 3 the first result is a reject, so the pass at HYP_LIMIT 1 ends
without the known pose. That run is left out of ``bench-lm3`` with this
reason. The mutant patch of ECO 1's survivor 108 is made again for the
folded bound unit, whose context ECO 2 changed.

Not run
=======

Release 1.3's rebuild from its commit (``make release-signoff``) was not
run in full here; its source step and ``eco2-source`` were.
