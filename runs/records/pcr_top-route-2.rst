==================================================
Run pcr_top-route-2: south rows and the routed ECO
==================================================

.. sectnum::

Run
===

The top ``pcr_top`` was rebuilt from its floorplan on the frozen RTL, with
the signed-off lane, to answer the three items that the whole sign-off of
pcr_top-route-1 (layout C) had left open: antennas into queue bank 0, slew
and load on the scan enable tree and the lanes' scan outputs, and three input
ports without a buffer. The result is layout D. The run took the stages
``floorplan`` to ``final`` and the GDS (``make gds-top``), which now include
a scripted ECO stage between the detailed route and fill.

The stage results of layout D are given in the following table. Slack is in
ns, from the flow's own timing: placement estimates up to ``cts``, global
routes at ``grt`` and extraction with the kit's max and min rules after that.
TNS is 0 at every stage and corner.

=======  ==========  ==========  =========  =========  ========  ===  =======
Stage    Setup slow  Setup fast  Hold slow  Hold fast  Overflow  DRC  Cells
=======  ==========  ==========  =========  =========  ========  ===  =======
place    +0.830      --          +0.291     --         --        --   100,939
cts      +0.483      +2.695      +0.370     +0.100     --        --   103,466
grt      +0.207      +2.674      +0.480     +0.103     0         --   105,484
route    +0.215      +2.700      +0.372     +0.075     --        0    105,574
eco      +0.198      +2.657      +0.372     +0.075     --        0    105,610
final    +0.225      +2.704      +0.398     +0.078     --        0    105,610
=======  ==========  ==========  =========  =========  ========  ===  =======

Cell counts include the taps and leave out fillers. The design area is
3,160,785 um2 (54% of the core with the macros). The global route laid
4.58 m of signal wire, 28% on met1, 35% on met2, 26% on met3, 8% on met4
and under 1% on met5 (``reports/route.wires.rpt``).

Changes
=======

South margin rows
-----------------

The plan gives the 40 um margin under the lanes to the clock trunk and
scan, but the floorplan of layout C had cut its rows together with the
channels between lanes. The lanes' scan pins and the top's scan and test
ports all sit on that edge, so the scan output buffers of lanes 1 and 2
stood over 500 um away, above the pin strip, and their nets loaded the
lanes' outputs with up to 101.6 fF against 81.5 fF. The rows now stay below
a 10 um keep-out under the lanes; the channels between lanes and the
keep-out stay plain. The floorplan check was changed to match, and was seen
to fail once on a bad input: with one port buffer moved into the keep-out
under lane 2 it reported ``FAIL 1 cells inside an SRAM keep-out or the lane
row``; on layout D it passes (16,906 checks).

Input buffers and reset delays
------------------------------

The placement ECO now gives every input port but the clocks a ``buf_2``
where its net meets anything but a buffer (148 ports, ``logs/place.log``),
and keeps these from later repairs. Sign-off's port check had found
``match_valid``, ``match_last`` and ``scan_in[6]`` bare on layout C. With
its new buffer ``rst_n`` reached the core reset synchronizer 0.69 ns too
early for removal in scan shift at ss (a quick sign-off run of the timing
group on an interim layout), as ``reg_rst_n`` had before on layout A. Both
synchronizers now take a ``dlygate4sd3_1`` in front of their stages, one
for each net that repair has left on their reset pins.

Global route
------------

On the interim layout with the reset delays, the last incremental update of
the global route left one gcell edge in the band one track over its reserve
(``capacity:16 usage:17``), so the detailed route's entry check stopped the
flow. The stage now routes all nets again in that case; layout D's global
route ends with no edge over capacity. The antenna repair that a full route
drops is made again by the router after the detailed route.

ECO on the routed database
--------------------------

A new stage (``flow/eco.tcl`` with ``flow/pcr_top/route_eco.tcl``) reads the
routed database and the route stage's extracted parasitics at both corners,
and within one incremental global route:

* checks the input buffers again (none was missing on layout D);
* keeps each net that breaks the antenna rule into a block on a range of
  layers and removes its wires: the nets that broke the via4 rule into queue
  bank 0 go below met5, so that the driver's diffusion joins every piece
  before a via4 is cut, and nets that broke a met1 or met2 rule go above
  met2 but for the way into their pins (6 nets on layout D);
* repairs slew and load on all nets with the case analysis on ``scan_en``
  and ``test_mode`` lifted, at 15% margins: 59 slew and 2 load violations on
  the extracted routes, mended by 39 resized cells and 36 buffers.

The cells placed before the ECO are locked while the new ones are legalized
(no cell moved), and only the touched nets are routed again. The detailed
route ended with no violation. The flow's antenna check counts 6 nets before
the ECO and 4 after it; the 4 are inside the lanes (section 4).

Clock leaves
------------

The whole sign-off of layout D (section 3) found 26 register clock pins
over sign-off's 150 ps clock slew at the typical corner, at 150.4 to
152.1 ps, behind two ``clkbuf_4`` leaves in the edge check and the match
input stage. Those pins read 0.236 to 0.246 ns at ss in sign-off's timing,
about 1.6 times the typical figure. The ECO now gives the next larger clock
buffer to each leaf whose registers see over 0.22 ns at ss in the flow's
timing (about 135 ps at tt): 8 leaves on layout D', after which the worst
register clock pin reads 0.219 ns at ss, with the stage's slack unchanged.
Layout D' is layout D with this edit, rebuilt from the route stage's
database (``eco`` to GDS).

Sign-off
========

Before the whole runs, the timing, electrical and antenna checks were run on
layout D on their own (``--only slack,electrical,antenna``). Antenna and
electrical passed, which left their pending rows with nothing to cover, and
slack passed with +0.317 ns of setup and +0.099 ns of hold and removal.

The whole sign-off was then run on each layout with ``--record``. The
results are given in the following table; the excerpts are in
``runs/reports/pcr_top/signoff-layout-d.txt`` and ``signoff-pass.txt``.

=====================  ===============================  ===================
Item                   Layout D                         Layout D'
=====================  ===============================  ===================
Verdict                FAIL, 28 passed                  PASS, 30 passed
Setup slack, worst     +0.317 ns                        +0.317 ns
Hold and removal       +0.099 ns                        +0.077 ns
Clock pin slew, tt     26 pins over 150 ps (152.1 ps)   126.8 ps worst
Port register skew     --                               0.222 ns (ss, clk)
Antenna, electrical    pass                             pass
DRC, LVS               pass, pass                       pass, pass
IR drop, VPWR          --                               0.482% (8.68 mV)
Power, workload, tt    161.4 mW                         161.4 mW
levels                 pending row with nothing left    pass
                       to cover (the rows were then
                       emptied)
=====================  ===============================  ===================

Mutants (28 of 30 and 18 of 20 caught) and coverage (99.2% of lines, 97.6%
of branches) read the RTL, which did not change, and gave the same figures
as before. The stronger leaves cost 22 ps of hold at the fast corner.

While the sign-off of layout D ran its DRC, a make target that depends on
the final database rebuilt the ECO, fill and final stages of D' in the same
folder and rewrote the DEF. Every check that reads the DEF had finished by
then (LVS ended about ten minutes before), and the GDS that the DRC read
stayed that of layout D, so the run's figures are layout D's. Layout D' was
signed off on files that stayed unchanged for its whole run.

Open items
==========

* The flow's own antenna check reports 4 nets into lane bus pins
  (``bc_data[31]`` of lanes 0 to 2, ``hyp_data[58]`` of lanes 0 and 2) at a
  met2 side-area ratio of up to 493 against 400. The met2 lies inside the
  lane: its abstract gives these pins 103.5 um2 of met2 side area before a
  0.213 um2 gate, since the lane's input buffer stands about 140 um from the
  pin. The top can't mend that; a diode or a nearer buffer inside the lane
  would. Sign-off's antenna check on the merged GDS passes these nets.
* The input buffers cost the matcher inputs about 0.3 ns; ``match_valid``
  keeps +0.051 ns of setup in the flow's timing at ss, behind 1.8 ns of hold
  delay cells that the zero minimum input delay asks for.
