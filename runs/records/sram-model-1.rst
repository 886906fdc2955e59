================================================
Run sram-model-1: the PDK's SRAM models in place
================================================

Every testbench, gate-level run and activity run of the project uses its own
quiet models of the two SRAM macros. This run put the PDK's behavioural
models of ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_sram_1kbyte_1rw1r_32x256_8`` in their place in the top-level
testbench, compared the two kinds of model port by port, and brought the
quiet models into line where the design could see a difference.

What was run
============

The runs are given in the following table. All were made in the simulator
that the Atemoya-PCR Tool Set names, at LANE_MULTS 9 with a 12.0 ns core
clock. The clock-gate model stays the project's own in every run.

=======================================  =====================================================
Command                                  What it runs
=======================================  =====================================================
``make bench``                           The eleven runs of ``pcr_top_tb`` on the quiet models
``make bench-kit-sram``                  ``sram_model_tb``, then the same eleven runs, on the
                                         PDK's models read from
                                         ``$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog``
``make test-sram-model``                 ``sram_model_tb`` on the quiet models
``make test``                            The whole regression, after the model change
``make xprop-netlist``                   The four-state reset run on the placed top netlist
``signoff run signoff/pcr_top.toml``     The top's design and bench checks, in Verilator
                                         (``--only lock,design,bench``)
``make final-top scan-shift``            The top rebuilt to its final database from this
                                         checkout, and the scan shift through every chain
``signoff run signoff/pcr_top.toml``     Gate-level simulation and power of that top, the
                                         power once more with the old quiet models put
                                         back in the work tree (``--only gatesim,power``)
=======================================  =====================================================

The PDK's models compile as they stand. ``USE_POWER_PINS`` stays undefined,
so they have no supply pins, like the wrappers. They set no timescale, and
the 1 ns / 1 ps default that ``tools.mk`` gives every run makes their read
delay 3 ns and their output hold 1 ns. The simulator warns in each file that
the memory array is used ahead of its declaration, which changes
nothing. Those warnings come after the testbench's verdict, so the target
writes them to a ``.err`` file beside each log and reads the verdict from the
log's last line. No patched copy was needed. Icarus Verilog 13 refuses the
same files on that forward reference, so it was not used. The PDK's models
report every access, which makes 906,349 lines (113 MB) of logs for the
eleven runs, and they warn of a port 1 read of the word that port 0 writes in
the same cycle. The target fails a run that shows one such warning.

Results
=======

The results of the top-level testbench are given in the following table.
Every run printed the same lines on both kinds of model, figures and frame
reports included, and the PDK's models never warned of a same-word write and
read. The quiet models gave the same output before and after their change.

==============  ============  ===========  ===========  ===========  ======================
Test            Core cycles   Quiet,       PDK          Quiet,       Figure
                              before                    after
==============  ============  ===========  ===========  ===========  ======================
workload        37,583        pass         pass         pass         cycles 37,530
throughput      65,001        pass         pass         pass         score_cycles 520
solver          4,647         pass         pass         pass         solver_cycles 40
reset_core      8,492         pass         pass         pass
reset_reg       4,633         pass         pass         pass
reset_both      42,495        pass         pass         pass
registers       33,888        pass         pass         pass
backpressure    8,594         pass         pass         pass
small           32,393        pass         pass         pass
counts          18,919        pass         pass         pass
geometry        30,964        pass         pass         pass
==============  ============  ===========  ===========  ===========  ======================

The latency testbench was also run once by hand on the PDK's models and gave
the same 4 cycles of match read latency and 3 of reload latency as on the
quiet ones.

Model differences
=================

The differences were listed from the source of both models and measured by
``sram_model_tb``. It drives both macro sizes with directed requests and
4,000 random ones on 16 words, and checks every output at 0.5, 2, 8, 10 and
11.5 ns after each rising edge against the port timing of the Atemoya-PCR
Specification, section 5.2. Its results are given in the following table.

==================  ========  ======  ===========================================
Models              Checks    Failed  Port 1 reads of the word port 0 writes
==================  ========  ======  ===========================================
PDK                 80,046    0       57: old data in all
Quiet, before       80,046    52,445  57: old data in all
Quiet, after        80,046    0       57: unknown in all
==================  ========  ======  ===========================================

The failed checks of the old quiet models all expected an unknown output and
found data held from an earlier read: 31,784 between 1 ns after the edge and
the arrival of read data, and 20,604 after a write or a deselected cycle. The
other 57 were the collision reads, which the bench holds to an unknown word
on the quiet models only.

Each behaviour that the design can see is given in the following table with
what each model did and how it was settled, with the sections of the
specification that settle it. Only the first three needed a
change.

=================================  ===========================  =========================  ==========================================
Behaviour                          PDK model                    Quiet model, before        Settled, and quiet model after
=================================  ===========================  =========================  ==========================================
Read data after the access         Valid until 1 ns after the   Held until the next read   Valid until 1 ns after the next rising
                                   next rising edge, then X                                edge, then X (section 5.2)
Output in a write cycle of port 0  X, no write-through          Data of the last read      X, no write-through
Output in a deselected cycle       X                            Data of the last read      X, also on the unused port 1 of the queue
Port 1 reads the word that port 0  Old or new data by           Old data                   Undefined (section 5.3); quiet model
writes in the same cycle           simulator order (old here);                             gives X; never done by the design, and
                                   prints a warning                                        ``bench-kit-sram`` fails on the warning
Read data valid time               3 ns after the falling edge  Same                       Same; the timing views give the real time
Both ports read one word           Same data on both            Same                       Same
Write mask                         Per byte, at the falling     Same                       Same; the wrappers enable all four bytes
                                   edge
Chip select and write enable       Registered at the rising     Same                       Same
                                   edge; X skips the access
Content at power-up                X, no reset                  Same                       Undefined (section 5.3); only written
                                                                                           words are read
Messages                           Every access, and the        None                       None
                                   same-word warning
=================================  ===========================  =========================  ==========================================

The PDK's model registers its requests with blocking assignments, and the
quiet model with non-blocking ones. Every request pin is driven by a register
on the same clock, so the design sees no difference. A testbench that drives
the macro pins with blocking assignments at the rising edge would race with
the PDK's model only.

After the change
================

With the new quiet models the whole regression passes (26 targets), with
the same bench output and figures as before. The sign-off design and bench
checks of the top pass in Verilator (14 of 14 and 15 of 15 items), and so
does the four-state reset run on the placed top netlist. The lock check had
no lock to compare in this checkout and was not applicable.

The top was then rebuilt to its final database from this checkout, in under
two minutes. The scan shift passes through all seven chains (3,822, 3,823,
83 and 4 x 1,087 flops, as in checks-2), and the sign-off gate-level
simulation passes (22 of 22 items). The capture registers beside the macros
load in every cycle, so the unknown outputs between reads change the
workload's activity. The power check on the same rebuilt top is given in the
following table.

==================  ===========  ==============  ===========
Quiet models        Total        Switching       Result
==================  ===========  ==============  ===========
Before              121.31 mW    21.31 mW        pass
After               122.98 mW    22.73 mW        pass
==================  ===========  ==============  ===========

The signed-off report gives 161.38 mW for the top, because there each lane
counts with the power of the lane's own sign-off run. That run was not made
here, so both figures above leave the lanes' own power out, and only their
difference of 1.67 mW (1.4%) is taken from this run.

Not checked
===========

* Coverage, mutants and the IR drop were not run with the new models, and
  no whole sign-off run was made. The IR drop rests on the workload's power,
  which rose by 1.4%.
* The PDK's models were run only in the top-level testbench at LANE_MULTS 9,
  in the latency testbench and in ``sram_model_tb``, not at LANE_MULTS 5 or 3
  and not in the unit testbenches. ``bench-kit-sram`` is not part of
  ``make test``.
* The 3 ns read delay and 1 ns hold are the values of the PDK's model, which
  marks its delay as arbitrary. They say nothing of the macro's real output
  timing, which rests on typical-only timing views.
* Which data a same-word write and read gives in the PDK's model depends on
  the simulator's order of events. Only this simulator was seen (old data).
