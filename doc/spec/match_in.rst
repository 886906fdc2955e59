pcr_match_in
------------

The match input terminates the matcher port at the west pins. Every
matcher-side input goes into a flip-flop of the input register, and
``match_valid`` and ``match_last`` also pass one AND gate, with the
``match_ready`` output, into the flip-flop that drives ``match_ready``. The
only paths inside the 3.5 ns left by the matcher's 6.5 ns input delay
therefore run from pin to flip-flop, those two through one gate. A transfer
is decoded one cycle after it happens, from the registered copies of
``match_valid`` and ``match_ready``. A two-entry skid buffer (the input register and one skid
register) absorbs the transfer that the registered ready cannot prevent, and a
write stage one cycle later drives port 0 of the match store and counts the
frame. The skid data and the write stage's address and data are clocked
through ``pcr_clock_gate`` instances, enabled only in the cycles in which they
load, since the match port is idle for most of a frame.

Ports
~~~~~

The ports are given in the following table.

===============  ===  =====  ===============================================================
Port             Dir  Width  Function
===============  ===  =====  ===============================================================
``clk``          in   1      Core clock
``rst_n``        in   1      Core reset, active low, asynchronous assert
``load_enable``  in   1      Load phase, level, from the controller
``match_valid``  in   1      Matcher port, taken into a flip-flop, and through one gate into
                             the ``match_ready`` flip-flop
``match_ready``  out  1      Matcher port, driven from a flip-flop
``match_data``   in   96     Matcher port, taken into a flip-flop
``match_last``   in   1      Matcher port, taken into a flip-flop, and through one gate into
                             the ``match_ready`` flip-flop
``wr_enable``    out  1      Store write, one match
``wr_addr``      out  9      Store address, valid with ``wr_enable``
``wr_data``      out  96     Store data, valid with ``wr_enable``
``load_start``   out  1      One-cycle pulse with the write of the first match
``load_done``    out  1      One-cycle pulse when the frame's last match is taken
``match_count``  out  10     N, valid from ``load_done`` until the next frame starts
``overflow``     out  1      One-cycle pulse with the first dropped match of a frame
===============  ===  =====  ===============================================================

Operation
~~~~~~~~~

A match is taken from the buffer in every cycle in which the buffer holds one
and the unit is allowed to load. Loading is allowed while the registered copy
of ``load_enable`` is high and the current frame has not yet ended. The skid
register is emptied before the input register. A taken match is written to the
next address, starting at 0 for the first match of a frame, and ``match_count``
counts the matches written. The first 512 matches of a frame are written. A
later match is taken and dropped, ``match_count`` stays at 512 and the first
dropped match of the frame pulses ``overflow``. The match flagged last pulses
``load_done`` and ends the frame, whether it is written or dropped.

After ``load_done`` the unit takes no match until ``load_enable`` has been low
for at least one cycle and is high again. The controller must therefore hold
``load_enable`` low for at least one cycle between two frames, and high
throughout a frame.

The events for a match transferred at the pins in cycle t, with the buffer
otherwise empty and loading allowed, are given in the following table.

==========================================================  =====
Event                                                       Cycle
==========================================================  =====
``match_valid`` and ``match_ready`` high                    t
Input register holds the match                              t + 1
``wr_enable``, ``wr_addr``, ``wr_data`` at the store        t + 2
``load_start``, ``load_done``, ``overflow`` as they apply   t + 2
Match store macros sample the write                         t + 3
==========================================================  =====

``match_ready`` is registered as ``load_enable`` and not (frame ended) and
not (the match flagged last transferred at the pins in this cycle), which is
exactly the permission to load in the next cycle. It therefore rises one
cycle after ``load_enable`` rises and falls one cycle after it falls. While
loading is allowed it stays high and one match is taken in every cycle. A
match transferred in the last cycle before loading stops lands in the skid
register, which is emptied first as soon as loading resumes, so no third entry
is ever needed. ``match_ready`` falls at the edge after the match flagged
last is transferred, so no match of the next frame is taken before its load
phase.

``match_count`` counts up during a frame and holds N from the ``load_done``
cycle until the first match of the next frame is taken. ``run`` of the match
store may rise in the cycle after ``load_done``, since the last write reaches
the macros at the next edge.

Reset
~~~~~

The core reset clears both buffer entries, the frame state, ``match_ready``
and every output pulse. A match held in the buffer is lost, and a partly
loaded frame is abandoned. ``match_ready`` rises no earlier than the first
edge after ``rst_n`` has risen with ``load_enable`` high.
