===========================================================
Run release-8: first release run of release 1.5, one miss
===========================================================

.. sectnum::

Run
===

``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8`` from a clean clone
of commit 57e411d, with ``build`` a link to an empty folder, ran 23 steps
in one go from 16:10 to 16:50 UTC (2,360 s). The final DEFs are byte-identical to
those of run test-modes-1 (lane a28ba36c08c6, top 09426c982dc4).

Results
=======

All four configurations give SIGNOFF PASS with the release bars:
``pcr_lane_100mhz`` and ``pcr_lane`` with 29 checks each, ``pcr_top_100mhz``
and ``pcr_top`` with 31 each. Of the project's steps, 22 passed, among them
equivalence, the fold proof, flat timing in its 12 runs, scan shift, scan
capture and its faults, matcher paths, pin and macro checks and the
hand-off read-back.

``make spare-reach`` failed at the top. One repair buffer
(``rebuffer1507`` at 2863.3, 319.6 um, in the empty corner east of the
lanes) stood 151.3 to 161.6 um from the nearest spare of each of the eight
types, against the reach of 150 um:

::

    type     spares    worst      p99  beyond  worst cell (um) and nearest spare
    a21oi       170    161.6    117.3       1  rebuffer1507 (2863.3, 319.6) to spare_sprt_ctrl_4_a21oi_1 (2875.2, 469.2)
    dfrtp       340    151.3    115.4       1  rebuffer1507 (2863.3, 319.6) to spare_sprt_ctrl_4_dfrtp_1 (2873.2, 461.0)
    spare_reach: FAIL  worst 161.6 um (a21oi), 8 cell and type pairs beyond 150 um

The check had not been run on the layout of run test-modes-1 before the
release run. The islands are placed after global placement and serve free
sites within 150 um of a placed cell; the timing repair of the later stages
put this buffer beyond them. The top's spare gap is now 200 um, which serves
that corner, and the release is run again as run release-9.
