==========================================
Run pcr_top-route-1: top routed to GDS
==========================================

.. sectnum::

Run
===

The top ``pcr_top`` was taken from its placement through the clock tree,
timing repair at the slow (ss_100C_1v60) and fast (ff_n40C_1v95) corners,
global route with antenna repair, detailed route on met1 to met5, filler
cells and metal fill, the final database and a GDS that holds the lane's and
the SRAMs' own layouts (``make cts-top route-top final-top gds-top``). The
routed layout is shown in ``runs/images/pcr_top_route.png``.

The RTL changed three times while this run went on, and the top was
rebuilt from synthesis each time. The first routed top (A) went through the whole
sign-off. The fixes of section 3 gave layout B, which was checked again in
the timing, layout and deck groups. Layout C is B's flow on the RTL of the
last commit to the sampler and edge check, and is the database the build
directory now holds.

The stage results of layout C are given in the following table. Slack is in
ns, from the flow's own timing: placement estimates up to ``cts``, global
routes at ``grt`` and extraction with the kit's max and min rules after that.
TNS is 0 at every stage and corner.

=======  ==========  ==========  =========  =========  ========  ===  =======
Stage    Setup slow  Setup fast  Hold slow  Hold fast  Overflow  DRC  Cells
=======  ==========  ==========  =========  =========  ========  ===  =======
place    +0.561      --          +0.152     --         --        --   98,043
cts      +0.274      +2.849      +0.342     +0.100     --        --   101,103
grt      +0.552      +2.782      +0.377     +0.114     0         --   102,391
route    +0.439      +2.802      +0.359     +0.091     --        0    102,476
final    +0.432      +2.804      +0.372     +0.091     --        0    102,476
=======  ==========  ==========  =========  =========  ========  ===  =======

Cell counts include 39,832 taps and leave out fillers. The design area is
3,154,774 um2 (54% of the core with the macros), and the top's own cells
take 18% of the free core. The router drew 4.65 m of signal wire, 34% of it
on met1, 30% on met2, 21% on met3, 12% on met4 and under 1% on met5.

Decisions
=========

Placement
---------

The placed top packed its logic into the band above the lanes at a target
density of 0.60. Targets of 0.40 and 0.30 spread the band east and toward
the column, but left the hot spot over the lanes' north pins
(115% to 116% of the easy capacity in the placement's routability estimate). At 0.40 and with the lane's layer
adjustments the first global route ended 350 gcell edges over capacity, and
429 after repair, most of them within 50 um of the lanes' north edges:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:net2261 net:net2450 net:net2526 ...
       comment: capacity:15 usage:17 congestion:2
       bbox = (1490.4000, 517.5000) - (1497.3000, 524.4000)

   - net2261 ( rebuffer2264 Y ) ( rebuffer2265 A ) ( u_lane0 bc_data[15] ) ( u_lane1 bc_data[15] )

The 292 nets that feed two or more lanes run from lane to lane at the height
of the pins, so the rows along the lanes' north edges were cut away for
60 um and kept free of logic for another 60 um by a soft blockage, with
soft mouths at both ends of the strip. Repair then lined the lanes' input
drivers up in four full rows above the strip, where their drops to the pins
ran out of vertical tracks, so the placement ECO pads those drivers by three
sites while it legalizes them. The remaining edges sat at the mouth of the
channels between match banks and under the queue row, which were given soft
blockages as well. The layer adjustments were halved against the lane's
(met1 0.20, met2 0.15, met3 to met5 0.05), since the band's cells stand at
under 30% where the lane's stand at 53%. The global route then ended with no
edge over capacity, with the tightest gcell at 108%. The picture script's
congestion map, which comes from its own global route with stock settings,
now shows the logic spread over the band and the strip above the lanes as
the fullest place, where the earlier map showed the band's west half packed.

Clock tree
----------

The clock pin is placed below the channel between lanes 1 and 2. Two
``clkbuf_16`` form the trunk, one at the channel's mouth and one at the
centre of the band, and the tree is built below the second. The tree builder
balanced the lanes' clock pins with the insertion delay of their view and put
the SRAMs among the registers. Taking the SRAM clock pins off the tree and
joining each to the nearest free-running leaf was tried first, but few leaves
run free of clock gates and their wires reached 1.2 mm, so the SRAMs came
1.1 ns late, and that was dropped. A buffer in front of each lane clock pin
was also tried. It moved lane 1 to +0.26 ns and cost 0.45 ns of setup on the
lanes' scan outputs, so it was left out as well.

The clock arrivals of layout C after extraction are given in the following
table, relative to the mean arrival at the top's own registers. A lane's
figure adds the insertion delay of its view at a sharp edge (1.845 ns slow,
0.659 ns fast).

===========================================  ===============  ===============
Sinks                                        Slow             Fast
===========================================  ===============  ===============
Mean register arrival                        6.657 ns         2.290 ns
Top registers, spread                        -0.203 / +0.282  -0.073 / +0.062
Match SRAMs, clk0 and clk1                   -0.126 / +0.229  -0.034 / +0.076
Queue SRAMs, clk0 and clk1                   -0.090 / +0.261  -0.029 / +0.087
Lane clock pins with insertion               -0.354 / -0.102  -0.101 / -0.022
Port registers, farthest (``pose_ready``)    -0.165           -0.066
``match_ready`` register                     -0.137           -0.041
===========================================  ===============  ===============

The constraints are read again after the tree with ``::clock_tree_built`` set,
and setup and hold are repaired at both corners in one session. Sign-off's
clock check (port registers within 300 ps of the mean, clock slew) passed on
layouts A and B.

Sign-off fixes
--------------

The whole sign-off of layout A failed in seven checks. Three of them belong
to the layout and were answered as follows.

* ``slack``: removal in scan shift, -0.307 ns at ss, from ``reg_rst_n`` to
  the control reset synchronizer, whose flops need 0.63 ns of removal time.
  The flow repairs hold in the functional mode only, where the reset pins
  carry no hold check. A delay cell now drives both synchronizer stages, and
  layout B passed all 48 slack items.
* ``electrical``: 250 pins over the 0.75 ns slew limit at ss. The scan enable
  and test mode nets are constant in both modes, so repair had passed over
  them and ``scan_en`` reached 7,700 flops through nets with over 1 ns of
  slew. The placement ECO now repairs them once with the case analysis
  lifted. Layout B still had 155 pins at 0.99 ns, since no later stage sees
  these nets. A margin of 50% at placement cleared the estimate but moved
  the placement enough to leave two and three global route edges over
  capacity, so it was not kept.
* ``electrical:port_buffers``: 39 register port inputs met the bridge's
  load muxes without a buffer. Each now gets a ``buf_2`` that repair may not
  remove. The lanes' scan inputs remain (see section 4).
* ``antenna``: 15 nets into lane bus pins broke the met3 side-area rule. The
  lane's abstract gives each gate area with the layer from which the gate is
  reached (met4), which the flow's check honours and sign-off's does not. The
  top now reads a copy of the lane LEF with plain gate areas, and repair
  cleared every lane net. Five nets into queue bank pins remain, which the
  router cannot mend, since no row lies near those pins for a diode. Three
  more rounds of repair after detailed routing changed nothing and were
  dropped.

The following table compares the layouts. Sign-off figures are sign-off's
own, the flow's in parentheses.

=====================  ===================  ==================  ==================
Item                   Layout A             Layout B            Layout C
=====================  ===================  ==================  ==================
Setup slack, worst     +0.571 (+0.476)      +0.580 (+0.424)     +0.447 (+0.432)
Hold and removal       -0.307, shift        +0.096 (+0.107 ff)  +0.059 (+0.091 ff)
Slew, ss               250 pins             155 pins            168 pins
Slew, tt and ff        4 and 4 pins         4 and 4 pins        19 and 0 pins
Port buffers           39 ports             3 ports             3 ports
Antenna                15 nets              5 nets              4 nets
Global route overflow  0                    0                   0
DRC, LVS               pass, pass           pass, pass          pass, pass
Clocks, IR, grid       pass                 pass                pass
=====================  ===================  ==================  ==================

Slack is in ns. On layout C the port buffer check names ``match_last``,
``match_valid`` and ``scan_in[6]``. After the last synthesis both match
inputs meet a gate of the skid buffer beside their hold buffers, and which
lane scan input happens to get a hold buffer changes from one placement to
the next, so only buffers placed on purpose settle the check.

Power supplies
--------------

The met5 straps run the full die width, and sign-off feeds each supply at
both ends of every strap (``[power] sources`` in the top's sign-off
configuration, 140 points on VPWR and 142 on VGND). IR passed at the
workload's 120.1 mW on layout A and 161.5 mW on layout B, where each lane
counted with its own run's power. The SRAMs' LEF copies, with an antenna
gate area of 0.06 um2 on each input, are named under their ``[[macro]]``
entries.

Open items
==========

The following items failed or went unchecked.

* The lanes' scan outputs leave from the lanes' south edges, with no row
  within 500 um, so the port buffers of lanes 1 and 2 sit above the lane row
  and their nets load the lane's output with up to 102 fF against 81 fF, at
  a slew of up to 1.86 ns. For the same reason sign-off finds the scan
  inputs of some lanes without a buffer. A short row in the south margin below each lane's
  scan pins would hold these buffers, but the floorplan check allows no cell
  in the lane row, which includes that margin.
* The scan enable tree keeps 168 pins at up to 1.0 ns of slew at ss and 19
  at tt.
* ``match_valid`` and ``match_last`` need input buffers like the register
  port's.
* Four nets into queue bank 0's west pins break the antenna rule on via4
  (ratio 10.67 against 6).
* ``structure`` (``reg_addr[1:0]`` unread), ``crossings`` (2,124 crossings
  with no ``[[crossing]]`` entry), ``levels`` (no passing run of the lane on
  its GDS), ``record`` (no row in ``runs/signoff.csv``) and ``mutants`` fail or
  stand open outside the layout.
* Layouts B and C were checked in the timing, layout and deck groups only.
  The function and logic groups ran once, on layout A, whose RTL the last
  commit has since changed.
* Metal density was not checked (``[decks] density`` is off).
* The lane insertion delays in the clock table are taken at a sharp edge,
  and the top is timed by the lane's views, not flat.

Last sign-off
=============

The whole sign-off was run once more on layout C with ``--record``. It gives
SIGNOFF FAIL with 27 checks passed. DRC, LVS, routing, timing in both modes
at three corners, clocks, IR drop, power, gate-level simulation, equivalence,
RTL match, crossings, coverage and mutants all pass. The failing items are
the four antenna nets into queue bank 0 and the slew and port-buffer items of
``electrical``, which stand in ``signoff/pending``, and ``levels``, whose lane
run had been made before the last RTL change to the sampler and edge check
(the lane's testbench reads the whole RTL). The lane was signed off again
after it. The excerpt is in ``runs/reports/pcr_top/signoff-final.txt``.
