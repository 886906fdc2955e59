pcr_match_store
---------------

The match store holds up to 512 matches in three 512x32 two-port macros
(``pcr_sram_512x32``) that act as one 96-bit word. Port 0 is shared. While
``run`` is low it takes the writes of the match input, and while ``run`` is
high it serves the reads of the sampler. Port 1 serves the stream. The store
contains no register of its own, so ``rst_n`` is not used.

The bits of a match word are placed as given in the following table.

==============  ============  =================================
Instance        Match bits    Contents
==============  ============  =================================
``u_bank0``     31:0          p x, p y
``u_bank1``     63:32         p z, q x
``u_bank2``     95:64         q y, q z
==============  ============  =================================

Ports
~~~~~

The ports are given in the following table.

=============  ===  =====  ======================================================
Port           Dir  Width  Function
=============  ===  =====  ======================================================
``clk``        in   1      Core clock
``rst_n``      in   1      Core reset, not used
``run``        in   1      0: port 0 writes for the match input; 1: it reads
``wr_enable``  in   1      Write request, taken while ``run`` is 0
``wr_addr``    in   9      Write address
``wr_data``    in   96     Write data
``rd_enable``  in   1      Read request on port 0, taken while ``run`` is 1
``rd_addr``    in   9      Read address on port 0
``rd_data``    out  96     Port 0 read data
``p1_enable``  in   1      Read request on port 1
``p1_addr``    in   9      Read address on port 1
``p1_data``    out  96     Port 1 read data
=============  ===  =====  ======================================================

Timing
~~~~~~

Requests go straight from the ports to the macro pins through the ``run``
multiplexer. The macros register them at the next rising edge. For a request
in cycle c, the events are given in the following table.

=====================================================  ============================
Event                                                  Time
=====================================================  ============================
Request at the port                                    cycle c
Request registered by the macros                       rising edge at the end of c
Write performed, or read data driven                   falling edge in cycle c + 1
Read data taken by the reader's capture register       rising edge at the end of c + 1
=====================================================  ============================

The read data is valid only around the rising edge at the end of cycle
c + 1 (section 5.2), and is unknown in a cycle without a read. The reader
therefore has one capture register clocked at that edge with no logic before
it. After the macro's output delay, the register's setup time and the
uncertainty, about 3.2 ns are left for the wire to it (section 8.2).

Port 0 performs at most one access per cycle, and port 1 one read, in every
cycle. ``run`` may change in any cycle, and takes effect for the requests of
that cycle. Port 1 never reads the word that port 0 writes in the same cycle,
because the stream runs only in the run and drain phases, when port 0 does
not write.
