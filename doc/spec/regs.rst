pcr_regs
--------

The register file lives in the core domain and is reached from the control
clock through the register bridge ``pcr_reg_bridge``. A transfer crosses as a
four-phase handshake. Its request and acknowledge each pass a two-flop
synchronizer (``pcr_sync``), while the address, write flag, write data and
read data wait in held registers that the other domain samples only after a
synchronized edge. The held registers have no reset, so that a reset of one
domain cannot change a value while the other domain samples it.

Ports
~~~~~

The ports of the bridge are given in the following table. The bridge runs on
``reg_clk`` and its reset is the synchronized control reset.

================  ===  =====  ===================================================
Port              Dir  Width  Function
================  ===  =====  ===================================================
``reg_clk``       in   1      Control clock
``reg_rst_n``     in   1      Control reset, synchronized
``reg_req``       in   1      Register port request
``reg_write``     in   1      Register port write flag
``reg_addr``      in   8      Register port byte address
``reg_wdata``     in   32     Register port write data
``reg_ack``       out  1      Register port acknowledge, from a flip-flop
``reg_rdata``     out  32     Register port read data, from flip-flops
``cross_req``     out  1      Request to the core domain, from a flip-flop
``held_write``    out  1      Held write flag, no reset
``held_addr``     out  6      Held word address, ``reg_addr`` bits 7:2, no reset
``held_wdata``    out  32     Held write data, no reset
``held_tag``      out  1      Held tag of the request, no reset
``cross_ack``     in   1      Acknowledge from the core domain
``served_tag``    in   1      Tag of the request that the core served
``served_rdata``  in   32     Read data held in the core domain
================  ===  =====  ===================================================

The register file has the core ends of the same signals, the status and
counter inputs from the controller, ``overflow_set`` from the match input,
``saturated_set`` for a saturated hypothesis taken by the queue,
``cfg_copy`` from the controller, the live ``control_enable`` and the copied
configuration outputs ``cfg_*``. Its clock is ``clk`` and its reset the
synchronized core reset.

Transfer
~~~~~~~~

The control side has three states, given in the following table.

=============  ==================================================================
State          Action and exit
=============  ==================================================================
``IDLE``       When ``reg_req`` is high and the synchronized acknowledge is low,
               loads the held registers, flips the tag, raises ``cross_req``
               and goes to ``WAIT_ACK``.
``WAIT_ACK``   When the synchronized acknowledge is high and the synchronized
               ``served_tag`` equals ``held_tag``, takes ``served_rdata`` into
               ``reg_rdata``, raises ``reg_ack`` and goes to ``WAIT_DROP``.
``WAIT_DROP``  When ``reg_req`` is low, lowers ``cross_req`` and ``reg_ack``
               and goes to ``IDLE``.
=============  ==================================================================

The core side serves a request when its synchronized request is high and
``cross_ack`` is low. In that cycle it performs the write, loads the read value
into ``served_rdata`` and ``held_tag`` into ``served_tag``, and raises
``cross_ack`` at the edge. It lowers ``cross_ack`` once the synchronized
request is low. ``served_rdata`` and ``served_tag`` have no reset and load
only when a request is served.

The tag alternates from one request to the next and is 0 for the first
request after a control reset. It lets the control side ignore an acknowledge
of an earlier request. Such an acknowledge arises when the core is reset while
the requester still holds a request that has been acknowledged. The core then
serves that request again after its reset, and without the tag the control
side could take that acknowledge for the next request. ``served_tag`` passes
a two-flop synchronizer of its own. It changes at the same edge as
``served_rdata``, so when its synchronized copy matches, the read data has
been stable for two ``reg_clk`` cycles whichever acknowledge is seen.

The acknowledge synchronizer resets to 1. After a control reset the bridge
therefore takes a new request only once the core's acknowledge has been seen
low for two ``reg_clk`` cycles.

An access took at most 9 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack`` in
the register testbench, against the limit of 12.

Resets
~~~~~~

The effect of a reset of one domain on a transfer is given in the following
table.

=====================  ============================================================
Reset                  Effect
=====================  ============================================================
Core reset             ``cross_ack`` is low and no request is served. The held
                       registers and the control side are untouched, so a
                       pending request is served after the reset, with the
                       registers at their reset values. A read in flight
                       completes with the value from before or after the reset.
Control reset          ``reg_ack`` and ``cross_req`` go low and the control side
                       returns to ``IDLE``. The held registers keep their values,
                       so a request that the core has already seen is served
                       with them and its write may take effect. The core
                       registers are untouched.
=====================  ============================================================

Registers
~~~~~~~~~

The register map is given in the Atemoya-PCR Interface Description, section 2.
The widths behind the counters are given in the following table. Bits above
them read 0.

================  =====  ==========================================================
Register          Width  Behaviour
================  =====  ==========================================================
``HYP_COUNT``     16     Counted lane results, at most ``HYP_LIMIT``
``TRIPLE_COUNT``  16     Triple attempts, at most ``TRIPLE_LIMIT``
``EDGE_FAILS``    20     Failed edge checks, held at 2^20 - 1
``SOLVED_COUNT``  16     Hypotheses taken by the queue
``RUN_CYCLES``    32     Cycles in which ``STATUS.PHASE`` is 1
``FRAME_COUNT``   32     Poses transferred since the core reset, wrapping
================  =====  ==========================================================

The configuration registers are copied into the ``cfg_*`` outputs by
``cfg_copy``, which the controller raises in the cycle of ``load_done``. A
``SEED`` of 0 is copied as 1. The copies load through one ``pcr_clock_gate``
enabled by ``cfg_copy``. ``CONTROL.ENABLE`` is used live. The live
configuration registers load through a gate enabled by a register write, and
the served read data and tag through a gate enabled by ``serve``.

A ``FLAGS`` bit is set by its event and cleared by a write of 1. An event in
the cycle of the clearing write wins.
