====================================================
Run mutant-proofs-1: survivors of release 1.1 proved
====================================================

.. sectnum::

Run
===

The survivors of the release 1.1 draws were drawn again on commit d379ba6
(with the revision wrapper) by the sign-off command's mutants check alone,
with three threads, so that the numbers are those of the current RTL:

.. code-block:: text

   signoff run signoff/pcr_top.toml --only mutants --out /var/cache/atemoya-pcr/mut2-top
   signoff run signoff/pcr_lane.toml --only mutants --out /var/cache/atemoya-pcr/mut2-lane

The top took 468 s and the lane 174 s. The lane's draw first stopped at
elaboration, because its bench list lacked ``rtl/pcr_revision.v`` and the
tie cell model, and ran once they were added. Each survivor was then written
as a patch of the RTL in ``tests/mutants/``, made from its line in
``mutants.csv``. A lost reset moves the register into a process of its own
on the same clock, with the same next value, as the sign-off command's
mutant ties its clear off.

``make mutant-proofs`` builds a patched copy of ``rtl/`` for each mutant in
``tests/mutants/proofs.txt`` and proves it against the unchanged copy with
the equivalence checker, through ``MUTANT_PROOF_RUN`` (tools/README.rst). A
netlist of each copy is synthesized and proved against its own RTL, and the
changed netlist is then proved against the golden one in mode ``reset``,
with ``scan_en`` and ``test_mode`` held at 0 as the sign-off configuration's
``[[inserted]]`` table holds them, both resets low for four cycles and
registers without reset coupled where both designs hold them. The target
fails unless every proof is decided equivalent.

The lane is proved behind the top's reset synchronizer
(``tests/mutants/pcr_lane_synced.v``), as each lane stands in the top, with
clears taken at the clock edge. The synchronizer holds the lane's reset for
at least two edges of ``clk``, so every clear acts at an edge. A raw pulse at
the lane's ``rst_n`` between two edges does show a lost reset: without the
synchronizer and with asynchronous clears, the checker found lane 97
different in 8 s at ``res_rejected``, through the cleared ``product_valid``.

Results
=======

The results are given in the following table. Times are wall-clock with
three threads.

=========  ==========================================  ===========  ==================
Mutant     Change                                      Result       Time
=========  ==========================================  ===========  ==================
lane 97    ``product_valid`` is never reset            equivalent   34 s (proof 22 s)
lane 104   ``square_valid`` is never reset             undecided    797 s
top 105    ``u_sprt_ctrl.queue_clear`` is never reset  undecided    710 s
top 106    ``step > WRITE_RR`` stuck at 1 in root_run  undecided    784 s
lane 99    ``report`` inverted for ``res_tested``      different    7 s
=========  ==========================================  ===========  ==================

Lane 99, which the lane testbench catches, is the negative run:
``make mutant-proofs-bad`` passes only where the same script exits with a
difference, which it did at ``res_tested``.

The checker's line for lane 97::

    proof: checker exit 0 after 22 s
        EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...
        the run starts from a reset, 4 ticks of clk: rst_n=0; unset_registers: coupled ...
        clears: at_edge ...

Lane 104 ended with ``square_valid`` differing under a pairing that names do
not give, which is no difference at a port, and the budget of 900 s ran out.
Top 105 and 106 ended with no relation found between the registers. At the top the
checker counts no tick of either clock during the reset when both clocks are
named, so a register that lost its reset starts from any value. The
unchanged top against itself, with the RTL as the golden side, also left one
point (``u_edge_check.check_pass``) undecided after 593 s.

Open
====

The survivors without a proof are listed in ``tests/mutants/open.txt``, with
their patches, and ``make mutant-proofs MUTANT_LIST=tests/mutants/open.txt``
runs them. An undecided proof is no pass, so each stays a survivor with only
the written argument of run mutants-2:

* lane 104, ``square_valid`` without reset, undecided.
* top 105 and 106, undecided. Top 3, 9 and 98 were not run for want of
  time, since every top proof so far has run out of its budget. Top 98 (``u_match_in.load_enable_q``
  without reset) is new in this draw: the sign-off command proved it
  equivalent at release 1.1 and did not decide it this time.
* top 11 and 16 change only SRAM pins, which the top's proof compares at
  the macros, and are caught by the SRAM port clock checker. Lane 5, 99 and
  105 are caught by the lane testbenches. None of these five was proved.

Not run: the lock check, the full sign-off and ``make test``.
