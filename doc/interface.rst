tutsan-dbf interface
====================

This document lists what is seen at the ports of ``tutsan_dbf`` and in its
registers. The processing itself is in the specification.

Ports
-----

=================  =====  ========  ===============================================================
port               dir    edge      function
=================  =====  ========  ===============================================================
clk_smp            in     west      150 or 137.5 MHz sample clock from the converter block
rst_smp_n          in     west      reset of the ``clk_smp`` domain and the slices, active low
elm_data[95:0]     in     west      element ``e`` (0 to 5): I in bits ``16e+7:16e``, Q in ``16e+15:16e+8``
elm_valid          in     west      one cycle in four, with each sample
elm_sync           in     west      with the valid of sample 0 of a sync period
scan_mode          in     west      1 in scan modes: stop gates open, resets from ``scan_rst_n``
scan_en            in     west      scan shift enable
scan_rst_n         in     west      reset of every domain in scan modes, synchronizers included
scan_in[11:0]      in     west      chain inputs
scan_out[11:0]     out    west      chain outputs
clk_lnk            in     east      125 MHz link clock, stops while the serializer retrains
rst_lnk_n          in     east      reset of the link side, active low
lnk_data[31:0]     out    east      beam word: Q in bits 31:16, I in 15:0
lnk_tag[3:0]       out    east      bits 1:0 beam, bit 2 sync mark, bit 3 gap
lnk_valid          out    east      one word in this ``clk_lnk`` cycle
clk_apb            in     north     50 MHz APB clock, stops while the processor idles
rst_apb_n          in     north     reset of the APB slave, active low
apb_*              --     north     APB3 slave, 16-bit byte address, 32-bit data
=================  =====  ========  ===============================================================

Element samples are taken when ``elm_valid`` is high. The link has no
back-pressure: a word is presented for exactly one ``clk_lnk`` cycle.

Register map
------------

Addresses are byte addresses; every access is a 32-bit word. Every register
and memory lives in the ``clk_smp`` domain, so an APB reset changes none of
them. Each access passes from ``clk_apb`` to ``clk_smp`` by a four-phase
request and acknowledge with held data, and ``apb_pready`` is low until it
completes.

=================  ======  ===============================================================
address            access  contents
=================  ======  ===============================================================
0x0000             RW      CTRL
0x0004             RW1C    STATUS
0x0008             RO      DROP_COUNT; a write of any value clears it
0x000C             RO      IDENT; writes are ignored
0x1000 - 0x11FC    RW      track table, row ``r`` at ``0x1000 + 8r`` (bits 31:0) and
                           ``+4`` (bits 63:32); bank 1 from row 32, rows laid out as in
                           the specification (Track generator)
0x4000 - 0x7FFC    RW      coefficients of slice ``s`` at ``0x4000 + 0x1000 s``; memory
                           ``m`` at ``+0x800 m``; word ``w`` at ``+8w`` (bits 31:0) and
                           ``+8w+4`` (bits 63:32)
0x8000 - 0x8FFC    WO      the same coefficient layout, written to all four slices
=================  ======  ===============================================================

Any other address, an address that is not a multiple of four and a read of
the broadcast window end with ``apb_pslverr`` in the first cycle, without
reaching ``clk_smp``, and change nothing. Writes to read-only bits are
ignored. An access that finds ``clk_smp`` in reset ends with ``apb_pslverr``
after eight wait states unless ``clk_smp`` leaves reset in time. One that
starts after the release of ``rst_smp_n`` always completes, and for a release
during the wait either outcome can occur. A register access takes five wait
states when ``clk_apb`` is 50 MHz, and up to six when it follows the previous
access with no idle cycle.

CTRL (0x0000), reset value 0

=======  ========  ===================================================================
bits     name      function
=======  ========  ===================================================================
3:0      BEAM_EN   beam ``b`` runs when bit ``b`` is 1; 0 stops its slice's clock
4        TRACK_EN  1 steps the tracks every round; a rise requests a load
5        BANK      the bank that a load takes; a change with TRACK_EN set requests a load
31:6     --        read as 0
=======  ========  ===================================================================

STATUS (0x0004), reset value 0. Bits 3:0 are set by hardware and cleared by
writing 1.

=======  ==========  ==============================================================
bits     name        function
=======  ==========  ==============================================================
0        SYNC_ERR    a sync arrived off a round boundary
1        VALID_ERR   a valid arrived other than four cycles after the previous one
2        CLAMP       the generator held a delay to 2..254 samples
3        FIFO_DROP   a beam word was dropped at the FIFO
7:4      JOINED      read only: beam ``b``'s slice has rejoined and sends words
8        LOADED      read only: a load has been carried out since reset
31:9     --          read as 0
=======  ==========  ==============================================================

DROP_COUNT (0x0008) counts the words dropped at the FIFO (full, or its write
side in reset), and stops at 65535 in bits 15:0.

IDENT (0x000C) identifies the block and its build. It reads 0xDBF0_6420 in
release 2.0, that is block code 0xDBF0, six element paths, four beams and
revision 2.0 (0xDBF0_6412 in release 1.2).

=======  ========  ==============================================================
bits     name      function
=======  ========  ==============================================================
3:0      MINOR     minor revision, 0
7:4      MAJOR     major revision, 2
11:8     BEAMS     number of beams (``N_BEAM``), 4
15:12    ELEMENTS  number of element paths (``N_ELEM``), 6
31:16    CODE      block code, 0xDBF0
=======  ========  ==============================================================

IDENT is new in release 1.2. Releases 1.0 and 1.1 have no register at
0x000C and answer any access to it with ``apb_pslverr``.

Memory access
-------------

A 64-bit word of the track table or a coefficient memory is written in two
halves. The low half (offset 0) is held; the whole word is written when the
high half (offset 4) arrives, to the same word or not. A read returns the
addressed half of the word as it is in the memory; a held low half is not
visible. The track table's held half and each slice's held half are separate.

``rst_smp_n`` clears the track table's held half to 0, but a slice's held
half has no reset and keeps the last low half written to that slice. After a
reset, software writes both halves of a word before relying on it.

Where requests meet
-------------------

============================================  ========================================================
case                                          outcome
============================================  ========================================================
APB access to the table during rounds          issued in one of the twelve APB cycles of the round
                                               (specification, Track generator); it waits at most
                                               six cycles
APB access to the table before the first       served in the next cycle; the table is given to the
sync, or with no round running                 APB whenever no round runs
APB write to the active bank during rounds     the round reads the row either before or after the
                                               write, never half of it; software writes the shadow
                                               bank and then changes BANK
APB write to rows 24 to 31 of either bank      changes no beam, because the generator never reads
                                               these rows; a read returns what was written
BANK change against a round                    takes effect as a load in round 0 of the next sync
                                               period; the running round completes unchanged
APB coefficient access against a fetch         the fetches have their fixed three cycles of every six
                                               and the APB takes one of the other three, so a fetch
                                               sees the old or the new whole word
APB coefficient access to a stopped slice      its gate opens for the access, with ``frm_restart``
                                               held high; the slice does not rejoin
APB coefficient access to a slice before its   served in any cycle
first sync
Longest APB coefficient access, to one slice   a write ends at most 16 ``clk_smp`` and 7 ``clk_apb``
or all four, stopped or running                cycles after it starts, and a read at most 19 and 7
STATUS write of 1 against the hardware         a bit set in the cycle of the write stays set
setting that bit
DROP_COUNT write against a drop                a word dropped in the cycle of the write is counted,
                                               so the count restarts at 1
APB access while ``clk_smp`` is in reset       ends with ``apb_pslverr`` and changes nothing, unless
                                               ``clk_smp`` leaves reset during the wait (Register
                                               map)
``rst_smp_n`` during an access                 ends with ``apb_pslverr`` unless ``clk_smp`` had
                                               already acknowledged it
``rst_apb_n`` during an access                 abandoned; a request already seen in ``clk_smp``
                                               completes there, and the next access waits until the
                                               acknowledge is low
``rst_lnk_n`` or ``rst_smp_n`` against a       both FIFO pointers clear; words are dropped and
FIFO write                                     counted while the FIFO's write side is in reset, and
                                               ``lnk_valid`` stays low until the read side is out of
                                               reset; a word already on the link is held for its whole
                                               ``clk_lnk`` cycle (specification, Beam words and the
                                               output FIFO)
``rst_lnk_n`` released while ``clk_lnk`` is   the write side stays in reset, dropping and counting
stopped                                        words, until the clock returns, or, if the read side
                                               saw the hold before the clock stopped, takes words as
                                               for a stopped link
FIFO full                                      the word is dropped and counted, and that beam's next
                                               written word carries the gap flag
Element samples during ``rst_smp_n``           ignored
============================================  ========================================================
