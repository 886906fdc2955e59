==================================================
Run pcr_lane-route-2: pin-side buffers of the lane
==================================================

.. sectnum::

Run
===

The lane ``pcr_lane`` was rebuilt from its floorplan on the frozen RTL with
pin-side buffers, so that a net of the top that ends at a lane pin meets one
gate close to that pin. The run took the stages ``floorplan`` to ``final``,
the views and the GDS (``make views-lane gds-lane``) at ``FLOW_THREADS=8``
and lasted 13 s up to the views. The outline is unchanged, since the
floorplan is sized from the synthesized netlist: 367.54 um by 478.72 um,
175,949 um2 against the specification's goal of 176,000 um2.

Cause
=====

The lane's inputs had no buffer of their own. Repair buffers and logic stood
where placement put them, up to 383 um from their pins, so the top's nets
ran on inside the lane. On layout D' the abstract gave ``bc_data[31]``
20.7 um2 of met2 and 103.5 um2 of met2 side area before a 0.213 um2 gate, and
the top's own antenna check failed four nets into ``bc_data[31]`` and
``hyp_data[58]`` at a met2 side-area ratio of up to 493 against 400.

Fix
===

The placement stage now gives every input but ``clk`` a ``buf_4`` of its own
and keeps the buffer that every output already had. Each is moved next to
its pin, legalized, set FIRM, and kept with its port net from later repair
(``place_port_buffers`` in ``flow/lib/common.tcl``, enabled by
``::port_buffer_cell`` in ``flow/pcr_lane/setup.tcl``). The placement and
the final stage measure the distance from every pin to the cells on its net
and stop the flow if a port has more than one cell or one farther than
30 um. The north edge holds over 330 pins at about 1 um, so their buffers
fill the top five rows. The farthest stands 28.6 um from its pin
(``hyp_data[107]``, ``reports/final.port_buffers.rpt``).

With the buffers held in the north rows, the first placement for timing
left 2 to 3 gcell edges one track over their reserve in the multiplier area
after every round of global routing, and the route stage stopped. The
timing-driven placement now also swells cells by their routes
(``::place_routability``), and the global route ends with no edge over
capacity.

The abstract now gives each pin the buffer's gate and a short wire.

=================================  ================  ==============
``bc_data[31]`` in the abstract    Layout D' lane    This run
=================================  ================  ==============
Partial met2 area (um2)            20.733            1.319
Partial met2 side area (um2)       103.485           6.584
Gate area (um2)                    0.213             0.2475
=================================  ================  ==============

Results
=======

The stage results are given in the following table, in ns from the flow's
own timing. TNS is 0 at every stage and corner.

=======  ==========  ==========  =========  =========  ========  ===  ======
Stage    Setup slow  Setup fast  Hold slow  Hold fast  Overflow  DRC  Cells
=======  ==========  ==========  =========  =========  ========  ===  ======
cts      +0.563      +2.673      +0.446     +0.104     --        --   11,267
grt      +0.318      +2.747      +0.436     +0.102     0         --   11,319
route    +0.248      +2.805      +0.400     +0.096     --        0    11,337
final    +0.245      +2.804      +0.402     +0.096     --        0    11,337
=======  ==========  ==========  =========  =========  ========  ===  ======

The design area is 95,515 um2 (57% of the core), against 92,967 um2 before.
The flow's own antenna check reports no net, as before.

Sign-off of this layout is recorded with the top's in pcr_top-route-3.
