=====================================================
Run handoff-1: hand-off views, read-back and density
=====================================================

The hand-off of layout D' (pcr_top-route-2, final DEF 15844d388e1a) and the
signed-off lane (final DEF 1a44b1a2ab1f) was built with ``make handoff``,
read back with ``make handoff-check`` and described with
``make integration-tables``, on 4 threads. No layout stage was rebuilt. The
sign-off reports that the IR table reads are those of the passing sign-off
runs of both layouts, whose recorded DEF digests match.

The steps are given in the following table.

=====================  ======  ================================================
Step                   Time    Result
=====================  ======  ================================================
flat timing, ss, ff    7 s     pass, setup +0.221 ns, hold +0.078 ns (ff)
handoff                14 s    12 SDC written with no call of the sign-off
                               procedures left, 46 files (576 MiB) gathered
handoff-check          18 s    pass, 12 timing sessions and 2 GDS reads
metal density          39 s    every 700 um window below the kit's minimum
integration tables     2 s     8 tables in doc/generated
=====================  ======  ================================================

Read-back
=========

Each timing session read the cell Liberty of its corner, the kit's SRAM LEF
and Liberty, the hand-off LEF and Liberty of the lane, and one level's
netlist, SPEF and hand-off SDC. The top's own LEF and Liberty were read in
the lane's sessions, where no module of that name is linked. Lines from the
read-back at ss:

.. code-block:: text

   pcr_top func slow  netlist pcr_top.v 318 ports, spef pcr_top.slow.spef
                      388 unannotated drivers, 0 of them with loads
   pcr_top func slow  slack setup 0.225 hold 0.398 ns; ports input_setup 0.608
                      (working 0.236), output_hold 0.905 (working 0.959)
   pcr_lane func slow lef pcr_top 3085.68 x 1928.48 um, 318 signal pins;
                      lib pcr_top_slow 318 pins
   pcr_top gds        top cell pcr_top, 560 cells, bbox (0.00, 0.00) to
                      (3085.68, 1928.48) um, 58 layers

The unannotated drivers are unused adder outputs and tie cells. The port
slacks under the hand-off SDC differ from those of the working SDC because
the working SDC takes the late or early arrival of its reference register
with the 5% derates, and the hand-off SDC the mean. At ss the top's worst
input setup slack is 0.372 ns larger under the hand-off SDC.

To see the check fail, it was pointed at a copy of the hand-off folder
(``HANDOFF_CHECK_DIR``) with ``pcr_lane_slow.lib`` cut in half and the
MANIFEST written again. The four sessions at ss stopped and the check
failed:

.. code-block:: text

   pcr_top func slow  FAIL session ended: [ERROR STA-0164] .../pcr_lane_slow.lib
                      line 11088, syntax error: a string has no end
   handoff-check: FAIL

With the original MANIFEST and ``pcr_lane.gds`` cut to 1 MB as well, the
MANIFEST check named both files and the GDS read failed at its end of file.

Metal density
=============

The density of the merged top GDS had not been measured before. The flow's
fill keeps every layer under the kit's maxima, but every one of the 684
windows is below the tiled minimum on li1 and met1 to met5, as the
integration notes give. The kit's KLayout deck leaves those minimum rules
uncoded, so sign-off's DRC passed the layout. Fill over the block's area is
needed before tape-out. It was not added here, and the effect of such fill
on timing was not analysed.

Not run
=======

The hand-off SDC was not read by any tool other than the one that wrote it.
No sign-off run was made on these files, and the GDS was not checked against
the kit's rules beyond its top cell and outline.
