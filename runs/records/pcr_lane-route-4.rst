==================================================
Run pcr_lane-route-4: match register on the gate
==================================================

.. sectnum::

Run
===

The lane was rebuilt (``make gds-lane views-lane``) with ``in_match``
behind the lane's existing clock gate, enabled while the lane is active or
loading. The register feeds the multipliers directly, and run power-1
showed each lane idle in 22% to 28% of the workload's cycles while the
broadcast runs in 83% of them, so an idle lane's multipliers were toggled by
matches it does not test. The lane's own testbenches, the top testbench at
all three lane widths and the latency testbench pass unchanged, and the
lane's mutant draw keeps the same two control survivors.

The first global route left one gcell one track over capacity in both
directions. met3 and met4, which carry no cell pins, now keep 0.05 in
reserve (0.10 before), and the route is clean. The outline grew by one site
to 362.94 um by 473.28 um (171,772 um2, goal 176,000 um2).

Results
=======

The lane's sign-off figures (``make signoff --record`` in the working tree)
against run pcr_lane-route-3 are given in the following table.

==========================  ================  ================
Figure                      pcr_lane-route-3  pcr_lane-route-4
==========================  ================  ================
Power on the workload       8.33 mW           8.29 mW
Registers                   2.99 mW           3.10 mW
Combinational               4.09 mW           3.95 mW
Clock tree                  1.25 mW           1.25 mW
Setup slack at ss           +0.481 ns         +0.870 ns
Hold slack at ff            +0.088 ns         +0.089 ns
Placed cells, no taps       8,772             8,915
Clock-pin slew at tt        99.7 ps           93.6 ps
==========================  ================  ================

The saving is 0.04 mW a lane, far less than the idle share suggested. The
combinational power fell by 0.14 mW, and the 96 match registers on the
gated clock and their share of its subtree took back 0.11 mW. Most idle
cycles of a lane fall in the load and drain phases, when the broadcast is
idle as well, so little toggling was left to stop. The change stays, since
it costs nothing in timing or area that matters.

Not checked
===========

No bench measures the multipliers' toggling directly; the figures are
sign-off's power on the workload.
