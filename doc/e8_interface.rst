E8 interface
============

E8, the eight-element derivative, has the ports, registers and memory access
of the tutsan-dbf interface, at 137.5 MHz only. This document gives what
differs. Everything it leaves out reads as in the tutsan-dbf interface.

Ports
-----

=================  =====  ========  ===============================================================
port               dir    edge      function
=================  =====  ========  ===============================================================
clk_smp            in     west      137.5 MHz sample clock from the converter block
elm_data[127:0]    in     west      element ``e`` (0 to 7): I in bits ``16e+7:16e``, Q in ``16e+15:16e+8``
=================  =====  ========  ===============================================================

Every other port, its edge and its function are those of release 2.0.

Registers
---------

``IDENT`` (0x000C) reads 0xDBF0_8420:

=======  ========  ==============================================================
bits     name      function
=======  ========  ==============================================================
3:0      MINOR     minor revision, 0
7:4      MAJOR     major revision, 2
11:8     BEAMS     number of beams (``N_BEAM``), 4
15:12    ELEMENTS  number of element paths (``N_ELEM``), 8
31:16    CODE      block code, 0xDBF0
=======  ========  ==============================================================

The track table's rows are laid out as in the E8 specification (Track
generator): row ``32*bank + 8*b + e`` for element ``e`` of beam ``b``, so
every row of both banks belongs to an element-beam.

Where requests meet
-------------------

These cases differ from release 2.0. Each APB access of E8 takes the same
wait states as in release 2.0 apart from the longer waits given here.

============================================  ========================================================
case                                          outcome
============================================  ========================================================
APB access to the table during rounds          issued in one of the four APB cycles of the round (0,
                                               1, 14 and 27); it waits at most 12 cycles, against six
                                               in release 2.0
APB write to rows 24 to 31 of either bank      these rows belong to beam 3 and act as every other
                                               row; in release 2.0 no beam read them
APB coefficient access against a fetch         the fetches have their fixed four cycles of every six
                                               and the APB takes one of the other two (``p = 0, 1, 6,
                                               7``), so it waits at most four cycles, against three in
                                               release 2.0, and a fetch sees the old or the new whole
                                               word
Longest APB coefficient access, to one slice   a write ends at most 17 ``clk_smp`` and 7 ``clk_apb``
or all four, stopped or running                cycles after it starts, and a read at most 20 and 7,
                                               against 16 and 19 ``clk_smp`` cycles in release 2.0
============================================  ========================================================

At 137.5 MHz a table access that waits the full 12 cycles ends at most 21
``clk_smp`` and 7 ``clk_apb`` cycles after it starts (292.7 ns), against 15
and 7 cycles (249.1 ns) in release 2.0, and E8's testbench holds every table
access to that bound.
