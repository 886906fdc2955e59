pcr_hyp_queue
-------------

The hypothesis queue holds the solver's hypotheses until a lane is free. Five
256x32 macros (``pcr_sram_256x32``, ``u_bank0`` to ``u_bank4``) act as one FIFO
of 256 words of 160 bits, of which 156 are used, through port 0 alone. The
oldest word waits in a prefetched head register. A lane load copies the head
into the repeater register that drives the hypothesis bus of all four lanes,
and into the lane's shadow copy, from which the controller takes the best
hypothesis word.

Ports
~~~~~

The ports are given in the following table. The repeater outputs go to every
lane, and each lane takes them with its own ``hyp_load`` bit.

===================  ===  =====  ==================================================
Port                 Dir  Width  Function
===================  ===  =====  ==================================================
``clk``              in   1      Core clock
``rst_n``            in   1      Core reset, active low, asynchronous assert
``scan_en``          in   1      Opens the clock gates during scan shift
``sol_valid``        in   1      Solver output valid
``sol_ready``        out  1      The queue takes a word in this cycle
``sol_data``         in   156    Hypothesis word
``sol_accept``       out  1      ``sol_valid`` and ``sol_ready``, for the counters
``clear``            in   1      Empties the FIFO and the head register
``load_allow``       in   1      Lanes may be loaded
``lane_free``        in   4      Lane i may take a load in this cycle
``grant``            out  4      Lane loaded in this cycle, one bit at most
``empty``            out  1      No word in the FIFO, the head or in flight
``llr_inlier``       in   16     Inlier step for the next load
``llr_outlier``      in   16     Outlier step for the next load
``llr_limit``        in   16     Rejection limit for the next load
``shadow_select``    in   2      Lane whose shadow copy is read
``shadow_word``      out  156    Shadow copy of the selected lane
``hyp_load``         out  4      Load pulse of each lane, from the repeater
``hyp_data``         out  156    Hypothesis word, from the repeater
``hyp_llr_inlier``   out  16     Inlier step, from the repeater
``hyp_llr_outlier``  out  16     Outlier step, from the repeater
``hyp_llr_limit``    out  16     Rejection limit, from the repeater
===================  ===  =====  ==================================================

The bits of a queue word are placed as given in the following table.
``u_bank4`` writes 0 to bits 159:156.

==============  ============
Instance        Word bits
==============  ============
``u_bank0``     31:0
``u_bank1``     63:32
``u_bank2``     95:64
``u_bank3``     127:96
``u_bank4``     159:128
==============  ============

FIFO and head register
~~~~~~~~~~~~~~~~~~~~~~

The FIFO keeps a write pointer, a read pointer and a count of the stored words
(0 to 256) beside the head register. A port 0 read is due in every cycle in
which the head register is empty, the count is not 0 and no read is in flight.
The macro pins are driven in the cycle of the request and the read data is
taken into the head register at the second edge, so the head is refilled two
cycles after it is emptied.

``sol_ready`` is high when ``clear`` is low, no read is due and the count is
below 256. It is formed from registers alone, with no path from
``sol_valid``. A word taken in cycle c is written at the write pointer by the
edge that ends cycle c. A write therefore waits while a refill read is due,
and a read never waits behind a write. The queue holds at most 257 words,
256 in the macros and one in the head register.

``clear`` returns the pointers, the count, the head register and the read in
flight to empty at the next edge, and no word is taken in that cycle. A load
that has already been granted still reaches its lane.

Lane loads
~~~~~~~~~~

In each cycle in which the head register holds a word and ``load_allow`` is
high, the arbiter grants the lowest lane whose ``lane_free`` bit is set. At the
edge that ends the cycle the head word, together with the three LLR inputs,
is copied into the repeater register and into the granted lane's shadow copy,
and the head register is emptied. The repeater register drives ``hyp_data``
and the LLR outputs, and ``hyp_load`` carries the grant one cycle later.

Loads therefore follow one another at most once every three cycles while the
FIFO holds words, because the head register is refilled two cycles after each
load. A shadow copy is kept until the next load of the same lane.

Timing
~~~~~~

The reload latency of a lane is given in the following table, for a lane
result in cycle 0 with a word in the head register and no other result
waiting. In the base layout the bound unit of the controller must also be
free. After ECO 1 it may be busy.

=======  ============================================================
When     Event
=======  ============================================================
edge 0   The lane drives ``res_valid`` from its output flip-flop
edge 1   The controller captures the result
cycle 1  The result is applied, ``lane_free`` rises and the lane is granted
edge 2   The repeater register holds the word and ``hyp_load``
edge 3   The lane's ``in_load`` and ``in_hyp`` hold the new hypothesis
=======  ============================================================

The latency is 3 cycles against the specification's limit of 7. A word taken
from the solver into an empty queue in cycle c is in the head register at
edge c + 3.

Clock gates
~~~~~~~~~~~

The head register, the repeater data and each shadow copy load through their
own ``pcr_clock_gate``, enabled by a refill, by any grant and by the lane's
grant. The pointers, the count and ``hyp_load`` run on the core clock.
