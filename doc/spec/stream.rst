pcr_stream
----------

The stream reads the match store on port 1 as a circle of addresses 0 to N - 1
and broadcasts each match to the four lanes. It issues one address every STEP =
ceil(9 / ``LANE_MULTS``) cycles, so that each lane finishes a match before the
next one arrives. Read data passes through a capture register placed beside
the macros and one repeater register at the centre of the band, which drives
``bc_valid`` and ``bc_data``.

The step for each setting of ``LANE_MULTS`` is given in the following table.

==============  ==============
``LANE_MULTS``  STEP, cycles
==============  ==============
9               1
5 to 8          2
3 or 4          3
==============  ==============

Ports
~~~~~

The ports are given in the following table.

=================  ===  =====  ====================================================
Port               Dir  Width  Function
=================  ===  =====  ====================================================
``clk``            in   1      Core clock
``rst_n``          in   1      Core reset, active low, asynchronous assert
``stream_enable``  in   1      Level, high through the run and drain phases
``match_count``    in   10     N, 1 to 512, stable while ``stream_enable`` is high
``p1_enable``      out  1      Store port 1 read, the register ``stream_addr_valid``
``p1_addr``        out  9      Store port 1 address, the register ``stream_addr``
``p1_data``        in   96     Store port 1 read data
``bc_valid``       out  1      One-cycle pulse per broadcast match, from a flip-flop
``bc_data``        out  96     Broadcast match, from a flip-flop, held between pulses
=================  ===  =====  ====================================================

Operation
~~~~~~~~~

The first address after ``stream_enable`` rises is 0 and is issued in the
following cycle. Further addresses follow every STEP cycles while
``stream_enable`` stays high, each one 1 more than the last and 0 after N - 1.
Each time ``stream_enable`` rises the circle starts again at 0. After
``stream_enable`` falls no address is issued, and the reads in flight are
still broadcast.

The path of one match, for an address issued in cycle 0, is given in the
following table. The lane's input register takes the match at edge 4, within
the limit of 5 cycles from the address register.

=============================================  ============  ===============
Step                                           Register      Edge, or cycle
=============================================  ============  ===============
Address issued                                 stream_addr   cycle 0
Macros register the address                                  edge 1
Read data taken beside the macros              capture_data  edge 2
Repeater, ``bc_valid`` high                    bc_data       edge 3, cycle 3
Lane input register                            in_match      edge 4
=============================================  ============  ===============

Because every lane sees the same sequence, a lane that starts at any point of
the circle meets each of the N matches exactly once in its next N broadcasts.
