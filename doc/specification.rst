tutsan-dbf specification
========================

tutsan-dbf is the digital beamformer of the phased-array receiver tile. It
takes eight antenna elements, each sampled as 8-bit I and Q at 34.375 MS/s
(one sample every fourth cycle of the 137.5 MHz ``clk_smp``, oversampled by
3/2), and forms four independent beams by true time delay. Each beam leaves
as one 16-bit I/Q word every six cycles (22.917 MS/s). The block is built in
IHP SG13G2 and is sized at about 91,000 placed cells and 17 SRAMs.

Each beam is computed in its own beam slice (``dbf_slice``), a hardened block
placed four times. The top level (``tutsan_dbf``) holds what the four beams
share: the coarse delay memories, the track generator, the clock stop gates,
the APB registers and the output FIFO.

This document is the reference for the RTL, the reference model
(``model/``) and the testbench. Ports and registers are listed in the
interface document. Where this document gives a number that a test needs, it
is given here once.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat16(v)`` limits ``v`` to
-32768..32767.

========================  ==========================================================
quantity                  format
========================  ==========================================================
element sample            8-bit signed I and 8-bit signed Q
coefficient tap           10-bit signed, 256 is a gain of 1.0
fractional delay ``f``    8 bits, units of 1/256 sample
integer delay ``Dint``    8 bits, held to 2..254 samples
complex gain              11-bit signed I and Q, 511 is close to a gain of 1.0
beam word                 16-bit signed I (bits 15:0) and Q (bits 31:16)
========================  ==========================================================

Frames, rounds and the sync period
----------------------------------

``elm_valid`` is high for one cycle in every four. ``elm_sync`` is high
together with ``elm_valid`` on the first sample of a sync period. Samples are
numbered ``n`` from the first sync after reset, so the sync sample is
``n = 0``. The sync period ``P`` (in samples) must be a multiple of 9 and at
least 27, so that every sync period holds a whole number of rounds.

A frame is 12 cycles and holds three samples (``i = 0, 1, 2``, that is
``n = 3m + i`` in frame ``m``) and two outputs per beam: the even output
``k = 2m`` and the odd output ``k = 2m + 1``. A round is three frames
(36 cycles, 9 samples, 6 outputs per beam). Frames and rounds restart at
every sync, and the first round of each sync period is round 0 of that
period. A sync that does not fall on a round boundary of the running count
sets ``SYNC_ERR``, and the count restarts at it all the same. A valid that is
not four cycles after the previous one sets ``VALID_ERR``.

Output ``k`` of a beam represents the signal at sample time
``1.5k - 2 - D``, where ``D = Dint + f/256`` is the delay of that
element-beam and 2 samples is the group delay of the six-tap interpolator.

Coarse delay
------------

Every element has its own two-port 256x16 delay memory, written in turn
with every sample taken since reset. The samples that a beam's interpolator sees
form a contiguous stream: for each sample period the delay line delivers
``x[n - Dint]`` to the slice, where ``Dint`` is the integer delay of that
element-beam in force for sample ``n``.

* When ``Dint`` rises by one, sample ``n - Dint`` is the one delivered for
  ``n - 1``. The delay line sends nothing for that period (no strobe), so the
  stream does not repeat.
* When ``Dint`` falls by one, the stream would skip sample ``n - Dint - 1``.
  Port A reads that sample in one of its idle cycles and the delay line
  sends it to the slice just ahead of the regular sample.
* A larger change happens only on a track load (see below). The stream is
  then not contiguous, and the words formed across the jump are dropped.

The delay line never reads the address that is being written in the same
cycle. With one write every four cycles and beam reads in the cycles after
it, the two collide only for ``Dint = 255``, which the clamp excludes.

Interpolation
-------------

For output ``k`` of a beam and each element, the window is six consecutive
stream samples ``w0`` (oldest) to ``w5`` (newest), and the coefficient phase
``phase`` selects one 64-bit word of the coefficient memory.

* Even output ``k = 2m``: the reference sample is ``nref = 3m``,
  ``carry = 0`` and ``phase = f``.
* Odd output ``k = 2m + 1``: the reference sample is ``nref = 3m + 2``,
  ``carry = (f >= 128)`` and ``phase = (f + 128) mod 256``.

The window is ``wj = x[nref - Dint - carry - 5 + j]``, with ``Dint`` in
force for sample ``nref``. In the slice, ``w5`` is the newest history entry
at the end of the reference sample's strobe cycle (``p = 2`` or ``p = 10``,
whether or not a strobe came), or the one before it when ``carry`` is 1.

The adding of 128 folds in the half-sample offset of every odd output of
the 3/2 decimation.

Tap ``j`` of the coefficient word lies in bits ``10j+9:10j`` (bits 63:60 are
not used) and multiplies ``wj``. I and Q are filtered with the same taps::

    y  = sum over j of tap[j] * wj        (exact, at most 20 bits signed)
    yr = (y + 16) >>> 5                   (16 bits signed)

The coefficient set for phase ``p`` interpolates the point
``2 + p/256`` samples before ``w5``. The project's filter (tests/cases) is a
minimum mean-square-error design for L = 6 taps over 67% of the Nyquist band
(alpha = 0.67), the choice of the reference memo on the ATA digital
subsystem architecture, section "Optimization of the
Oversampling/Interpolation Tradeoff". Its peak error is 2.0% over 95% of
that band, the measure the memo uses (2.35% after quantization to 10 bits),
and rises to 5.2% at the band edge itself.

Rotation, sum and rounding
--------------------------

Each element's interpolated sample is multiplied by its complex gain
``(gi, gq)``, and the eight products are added::

    zi = yr_i * gi - yr_q * gq
    zq = yr_i * gq + yr_q * gi
    S  = sum over the elements of z       (exact)
    out_i = sat16((S_i + 256) >>> 9)
    out_q = sat16((S_q + 256) >>> 9)

A full-scale sample (127) through a unity tap and a gain of 511 gives about
1,016 at the output, so eight coherent elements stay well inside 16 bits.

Track generator
---------------

The track table holds two banks of 32 rows, one row per element-beam. Row
``32*bank + 8*b + e`` belongs to element ``e`` of beam ``b``.

==========  ==========  ====================================================
bits        field       meaning
==========  ==========  ====================================================
15:0        DSTART      start delay, 8.8 samples
29:16       DSTEP       delay step per round, signed, units of 2^-16 sample
39:30       PSTART      start phase, units of 1/1024 turn
51:40       PSTEP       phase step per round, signed, units of 2^-16 turn
59:52       MSTART      start magnitude, 128 is a gain of 1.0
63:60       MSTEP       magnitude step per round, signed, units of 1/256 of
                        an MSTART step
==========  ==========  ====================================================

The generator keeps, for each element-beam, a delay ``DR`` (24 bits, 8.16
samples), a phase ``PR`` (16 bits, units of 2^-16 turn) and a magnitude
``MR`` (16 bits, 8.8). After reset ``DR = 2.0``, ``PR = 0`` and ``MR = 0``.
Once the first sync has been seen, the generator runs a round every 36 cycles
whatever the beam enables and ``TRACK_EN``, and in slot ``s = 8b + e`` of the
round it updates element-beam ``(e, b)`` from its row in the active bank. The
four other cycles of the round (1, 2, 11 and 28) serve APB accesses to the
table, spread so that none waits more than 16 cycles:

* In a load round: ``DR = clamp(DSTART * 256)``, ``PR = PSTART * 64``,
  ``MR = MSTART * 256``.
* Otherwise, with ``TRACK_EN`` set: ``DR = clamp(DR + DSTEP)``,
  ``PR = (PR + PSTEP) mod 65536``, ``MR = MR + MSTEP`` limited to 0..65535.
* Otherwise the values are held, and sent again unchanged.

``TRACK_EN`` and ``BANK`` are sampled at the start of each round. Until a
requested load is carried out, the rounds keep reading the bank that was
active before, so software must not rewrite that bank before the load.
``clamp`` limits the delay to 2.0 .. 254 + 65535/65536 samples
(0x020000 .. 0xFEFFFF) and sets ``CLAMP`` when it acts. Since
``|DSTEP| < 1/8`` sample, the integer delay moves by at most one per round.

A load is requested when ``TRACK_EN`` goes from 0 to 1 and when ``BANK``
changes while ``TRACK_EN`` is 1. It is carried out in round 0 of the next
sync period that begins after the request reached ``clk_smp``, so every tile
of an array that got the request in the same sync period loads together.
Software writes the shadow bank and then changes ``BANK``.

The sent values are ``Dint = DR[23:16]``, ``f = DR[15:8]``, and the complex
gain::

    idx = PR[15:6]                         (1/1024 turn)
    c   = round(511 * cos(2 pi idx / 1024))
    s   = round(511 * sin(2 pi idx / 1024))
    gi  = (MR[15:8] * c + 64) >>> 7
    gq  = (MR[15:8] * s + 64) >>> 7

``round`` rounds half away from zero. The table of ``s`` for a quarter wave
is generated by ``rtl/gen_sine_rom.py``.

When updates take effect
------------------------

Rounds are numbered from the first sync after reset. The values computed in
round ``r`` for element-beam ``(e, b)`` take effect together for the delay
line and the slice:

* The delay line uses the new ``Dint`` for sample ``n_u = 9r + 2b + 4`` and
  later.
* The slice uses the new ``f`` and gain for output
  ``k_u = 6r + (3, 4, 5, 7)[b]`` and later, the first output whose reference
  sample is at or after ``n_u``.

So the four beams of one element change their integer delay at least two
samples apart, and port A has an idle cycle for each skipped sample. Every
element-beam is updated on the same output of every round.

In a load round the stream jumps, so outputs ``k_u`` to ``k_u + 5`` of each
beam are dropped. The first word written after them carries the gap flag.

Beam words and the output FIFO
------------------------------

A beam's word for output ``k`` is written to the output FIFO when all of the
following hold, and is dropped otherwise:

* the beam is enabled and its slice has rejoined (below);
* at least 272 samples have been written since ``rst_smp_n`` was released,
  counted when the word reaches the FIFO. The memory holds 256 samples, a
  window reaches six samples and the carry beyond the delay, and up to seven
  more samples arrive during the pipeline's latency, so no word is formed
  from contents older than the reset;
* the output is not one that a load drops;
* the FIFO is out of reset on both sides and not full.

The tag is ``{gap, sync_mark, beam[1:0]}``. ``gap`` is 1 when a word of that
beam was dropped since its last written word, and on its first word after
reset. ``sync_mark`` is 1 on output ``k = 0`` of each sync period, the
output whose reference is the sync sample. Words dropped at a full FIFO, or
while the link side is in reset, are counted in ``DROP_COUNT`` and set
``FIFO_DROP``.

The link side pops one word per ``clk_lnk`` cycle while the FIFO is not
empty and presents it on ``lnk_data``, ``lnk_tag`` and ``lnk_valid`` from
registers.

Latency
-------

The word for output ``k`` of beam ``b`` is written into the FIFO in cycle
``6k + L + b``, counted from the cycle in which the sync sample is at the
``elm_`` ports. ``L`` is fixed, so the latency from the element ports to the
FIFO write is ``4 (D + 2) + L + b`` cycles. The requirement is
``L + b <= 24`` for every beam. Cycles are counted so that the word is
written at the clock edge that ends cycle ``6k + L + b``.

===============================================  ============================
stage                                            cycles
===============================================  ============================
input register, delay-memory write                2
wait for the beam's read slot                     0 to 3 (``b``)
read into the beam register, slice input          2
register
slice: fetch, six-tap MAC, rotation, sum          13 (``BM_DELAY``)
merge register                                    1
odd reference sample after ``6k``                 2
**L**                                             **20**
===============================================  ============================

So the worst beam is written 23 cycles beyond the programmed delay and the
group delay. The link side adds three to four ``clk_lnk`` cycles from the
FIFO write to the edge that first samples the word on ``lnk_valid``, when
the FIFO is empty, and up to one more in the first link cycles after
``rst_lnk_n`` is released.

Idle power
----------

Idle is defined as CTRL = 0x10: every beam stopped, tracking on, samples
still arriving, the FIFO empty and no APB transfer. Its standard-cell power,
the SRAMs excluded, must be at most 15% of the power with all four beams
running (CTRL = 0x1F) on the same stimulus, both at the typical corner with
extracted parasitics.

Stopping and restarting a beam
------------------------------

A beam is stopped by its gate at any phase; its slice keeps its state. The top
ignores a stopped slice. When the beam is enabled again, the top holds
``frm_restart`` high for the first cycles of the reopened clock, and the slice
then:

#. waits for the next ``frm_sync`` (a sync seen while ``frm_restart`` is high
   does not count);
#. takes the updates of the round that begins at that sync, which all reach
   it after the sync;
#. sends words from the first output that those updates govern, provided
   that its history has received at least nine samples since its clock
   resumed; otherwise from the same output of the next round.

The nine samples are counted for each element at the slice pins, so a sample
period without a strobe (a rising integer delay) does not count and a
restored sample does. Beams enabled by one CTRL write see ``frm_restart``
fall in the same cycle of their own slice timing. Its words then fall on the
same cycles as before the stop, and it is back within two sync periods. An APB access to the coefficient memory of a stopped
slice opens its gate for the access and holds ``frm_restart`` high
throughout, so such a wake-up never counts as a rejoin.

Slice boundary timing
---------------------

Every slice input is registered near its pin and every output comes from a
register. Each side of the boundary gets 40% of the period. The top's
registers on a path into or out of a slice are clocked within 0.15 ns of the
slice register at the other end of that path, at both corners, measured flat
across both levels. Times below are at the slice pins, in slice cycles ``p`` of the
frame (0 to 11), where ``p = 0`` is the cycle in which ``frm_sync`` is high.
Slice ``b`` runs ``b`` cycles behind slice 0, so the four slices use the
delay memories' port B and the FIFO in turn.

==================  ===========================================================
signal              timing at the slice pins
==================  ===========================================================
``frm_sync``        high for one cycle at ``p = 0`` of the first frame of a
                    sync period
``smp_valid[e]``    regular sample ``i`` of the frame at ``p = 4i + 2``; a
                    sample restored after a falling integer delay at
                    ``p = 4i`` or ``4i + 1``, just ahead of the regular one;
                    never at ``p = 4i + 3``
``gen_valid``       one element's pending fraction and gain, in any cycle of
                    the round before its ``gen_apply``
``gen_apply``       at ``p = 1``, the pending values govern the even output of
                    this frame on; at ``p = 7``, the odd output
``bm_valid``        the even output of frame ``m`` at ``p = 5`` of frame
                    ``m + 1``, the odd output at ``p = 11`` of frame ``m + 1``
                    (13 cycles after its reference strobe, ``BM_DELAY``)
``frm_restart``     level; high while the beam is off and for at least the first
                    four cycles after its gate reopens
==================  ===========================================================

The coefficient memory serves one fetch per element per output. Elements 0
to 3 fetch from memory 0 and elements 4 to 7 from memory 1, in four
consecutive cycles, and the other two cycles of the six serve APB accesses.
The coefficient address leaves a register and passes only the arbitration
mux; the word read is captured by the MAC's coefficient register, and the
first tap is multiplied in the next cycle. Before its first sync after a
restart, a slice gives the APB every cycle of its memories.

A ``gen_valid`` in the same cycle as a ``gen_apply`` waits for the next
apply. The pending and active values have no reset. The nine samples that a
rejoin needs are counted at the pins from the first cycle in which
``frm_restart`` is low. The frame counter realigns at every ``frm_sync``,
even while ``frm_restart`` is high, and ``bm_valid`` is low from the second
cycle after ``frm_restart`` rises. A register frozen while the clock was
stopped can still show ``bm_valid`` in the first cycle after the gate
reopens, so the top ignores ``bm_valid`` while it holds ``frm_restart``.

A coefficient access on the ``cfg_`` port is a request held until
``cfg_done``. Each 64-bit word is written in two halves: the low half (offset
0) is held in the slice, and the whole word is written when the high half
(offset 4) arrives, so a fetch never sees half of a new word. One held half
serves both memories of a slice. ``cfg_ready``
is a register that follows the slice's own synchronized reset, and the top
issues no request while it is low.

Resets
------

Each domain has an asynchronous-assert, synchronous-release reset, and a reset
of one domain alone leaves the others running.

=============  ============================================================================
reset          what it does
=============  ============================================================================
rst_smp_n      Resets the top's ``clk_smp`` logic, the registers and every slice (each
               slice releases through its own synchronizer). The stop gates are held open
               while it is asserted and for four cycles after, so every slice releases
               with the top. Clears both FIFO pointers; the link sends nothing until both
               sides are out of reset. Element samples are ignored. APB accesses end with
               ``apb_pslverr``. The registers return to their reset values, so software
               writes CTRL again after the release; words then wait for 272 samples,
               the next sync and a load.
rst_lnk_n      Clears both FIFO pointers. Words written meanwhile are dropped and counted,
               ``lnk_valid`` stays low, and the beams go on running.
rst_apb_n      Resets the APB slave and its side of the request handshake. The registers
               live in ``clk_smp`` and keep their values, so the beams go on running. An
               access in progress is abandoned; a request that had already reached
               ``clk_smp`` completes there.
=============  ============================================================================

Scan
----

In the ``shift`` mode ``scan_mode`` and ``scan_en`` are 1, the stop gates are
open, every reset comes from ``scan_rst_n`` and all clocks run at 25 MHz.
There are twelve chains, each within one clock domain and stitched by
location in the layout.

=========  ===================================  ===============  ==========
chain      path                                 domain           flops
=========  ===================================  ===============  ==========
0 to 7     ``scan_in[2k+j]`` through slice      ``clk_bm`` of    1,651 each
           ``k``'s chain ``j`` to                slice ``k``
           ``scan_out[2k+j]``
8, 9       top                                  ``clk_smp``      2,200, 2,201
10         top                                  ``clk_lnk``      59
11         top                                  ``clk_apb``      93
=========  ===================================  ===============  ==========

The two flops of each top reset synchronizer are cleared by their functional
reset pin even in the scan modes, so ``rst_smp_n``, ``rst_lnk_n`` and
``rst_apb_n`` must be held high during shift. Only the synchronizers'
outputs are replaced by ``scan_rst_n``.
