tutsan-dbf specification
========================

tutsan-dbf is the digital beamformer of the phased-array receiver tile. It
takes six antenna elements, each sampled as 8-bit I and Q at 34.375 MS/s
(one sample every fourth cycle of the 137.5 MHz ``clk_smp``, oversampled by
3/2), and forms four independent beams by true time delay. Each beam leaves
as one 16-bit I/Q word every six cycles (22.917 MS/s). The block is built in
IHP SG13G2 with 15 SRAMs. Why it has six element paths is explained under
Planned size below.

The same block also runs ``clk_smp`` at 150 MHz, for tiles whose converters
give 37.5 MS/s per element, and each beam then leaves at 25 MS/s. Both speed
grades come from one layout, with the same function, latency in cycles,
outline and pins. Every figure in this document that is given in cycles
holds at both, and a time in nanoseconds is for 137.5 MHz unless the 150 MHz
figure is given beside it.

Each beam is computed in its own beam slice (``dbf_slice``), a hardened block
placed four times. The top level (``tutsan_dbf``) holds what the four beams
share: the coarse delay memories, the track generator, the clock stop gates,
the APB registers and the output FIFO.

This document is the reference for the RTL, the reference model
(``model/``) and the testbench. Ports and registers are listed in the
interface document, and what the tile needs from the block is in the
integration notes. Where this document gives a number that a test needs, it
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
least 27. A multiple of 9 gives every sync period a whole number of rounds,
and the lower bound leaves a restarted slice time to refill its history
within the sync period in which it rejoins. Six elements leave the round as
it was, so the rule is the same as at eight.

A frame is 12 cycles and holds three samples (``i = 0, 1, 2``, that is
``n = 3m + i`` in frame ``m``) and two outputs per beam: the even output
``k = 2m`` and the odd output ``k = 2m + 1``. A round is three frames
(36 cycles, 9 samples, 6 outputs per beam). Frames and rounds restart at
every sync, and the first round of each sync period is round 0 of that
period. A sync that does not fall on a round boundary of the running count
sets ``SYNC_ERR``, and the count restarts at it all the same. Some
element-beams have then been stepped in the cut round and others not, so the
beam words are not defined from that sync until the next load. A valid that is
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
``(gi, gq)``, and the six products are added::

    zi = yr_i * gi - yr_q * gq
    zq = yr_i * gq + yr_q * gi
    S  = sum over the elements of z       (exact)
    out_i = sat16((S_i + 256) >>> 9)
    out_q = sat16((S_q + 256) >>> 9)

A full-scale sample (127) through a unity tap set (taps adding up to 256)
gives ``yr = 1016``, and with a gain of 511 each element adds 1,014 to the
output. Six coherent full-scale elements give 6,084, less than a fifth of the
16-bit range, so ``sat16`` acts only on inputs far beyond full scale.

In the slice, each of the two rotators serves the three elements of one
coefficient memory with two real multipliers, which form the 12 real
products of an output in its six cycles. For each element, a cycle A adds
``yr_i * gi - yr_q * gq`` to the I sum and a cycle B adds
``yr_i * gq + yr_q * gi`` to the Q sum. The sums are exact, so the order of
the terms does not show in the result, and the beam words follow the
formulas above. The rotator takes each element's interpolated sample,
together with the gain that was in force at that element's fetch, in the one
cycle in which the interpolator's result is ready, and cycles A and B use
these copies. A gain applied while an output is still in the rotator
therefore governs only the outputs fetched after the apply.

The rotator's schedule is fixed, so its operand select, the kind of cycle
(A or B), the restart of each sum and the I sum's load come from registers
that are loaded with the next cycle's decode of the step ring. Cycle A forms
``-yr_q * gq`` as ``yr_q * ~gq + yr_q``, so both products and the sum stay in
one multiply-accumulate and nothing stands between the operand registers and
the multipliers but the select.

Track generator
---------------

The track table holds two banks of 32 rows. Row ``32*bank + 6*b + e`` belongs
to element ``e`` of beam ``b``, so the 24 element-beams take rows 0 to 23 of
a bank. Rows 24 to 31 of each bank are not read by the generator, and the APB
reads and writes them like any other row.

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

The generator keeps, for each of the 24 element-beams, a delay ``DR``
(24 bits, 8.16 samples), a phase ``PR`` (16 bits, units of 2^-16 turn) and a
magnitude ``MR`` (16 bits, 8.8). After reset ``DR = 2.0``, ``PR = 0`` and
``MR = 0``. Once the first sync has been seen, the generator runs a round
every 36 cycles whatever the beam enables and ``TRACK_EN``.

Round cycles are counted from the cycle in which the sync sample is at the
``elm_`` ports, and cycle 0 counts as cycle 36 of the round before. The
generator issues the row of element-beam ``(e, b)`` to the table in round
cycle ``BEAM_ISSUE[b] + e`` (``e = 0..5``), with
``BEAM_ISSUE = (2, 11, 19, 28)``, and the memory is read in the cycle after
the issue. The generator therefore issues in cycles 2-7, 11-16, 19-24 and
28-33. The other twelve cycles of the round (0, 1, 8, 9, 10, 17, 18, 25, 26,
27, 34 and 35) issue APB accesses to the table, so none waits more than six
cycles. Each element-beam is updated from its row in the active bank:

* In a load round: ``DR = clamp(DSTART * 256)``, ``PR = PSTART * 64``,
  ``MR = MSTART * 256``.
* Otherwise, with ``TRACK_EN`` set: ``DR = clamp(DR + DSTEP)``,
  ``PR = (PR + PSTEP) mod 65536``, ``MR = MR + MSTEP`` limited to 0..65535.
* Otherwise the values are held, and sent again unchanged.

``TRACK_EN`` is sampled for each round, and ``BANK`` for a load round, in
round cycle 2, as the round's first row is issued. Until a requested load is
carried out, the rounds keep reading the bank of the last load (bank 0 after
reset), whatever ``BANK`` reads, so software must not rewrite that bank
before the load.
``clamp`` limits the delay to 2.0 .. 254 + 65535/65536 samples
(0x020000 .. 0xFEFFFF) and sets ``CLAMP`` when it acts. Since
``|DSTEP| <= 1/8`` sample, the integer delay moves by at most one per round.

A load is requested when ``TRACK_EN`` goes from 0 to 1 and when ``BANK``
changes while ``TRACK_EN`` is 1. It is carried out in round 0 of the next
sync period that begins after the request reached ``clk_smp``, so every tile
of an array that got the request in the same sync period loads together. A
request counts for the period that begins at a sync when the new CTRL value is
in its ``clk_smp`` register by the clock edge that begins the cycle in which
the sync sample is at the ``elm_`` ports. A CTRL change at that edge's
successor or later waits for the following sync.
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
* the FIFO's write side is out of reset and the FIFO is not full.

The tag is ``{gap, sync_mark, beam[1:0]}``. ``gap`` is 1 when a word of that
beam was dropped since its last written word, and on its first word after
reset. ``sync_mark`` is 1 on output ``k = 0`` of each sync period, the
output whose reference is the sync sample. Words dropped at a full FIFO, or
while its write side is in reset, are counted in ``DROP_COUNT`` and set
``FIFO_DROP``. Words that a reset clears from the FIFO are lost without a
count or ``FIFO_DROP``, and after ``rst_lnk_n`` alone they set no gap flag on
the next word of their beam.

The link side pops one word per ``clk_lnk`` cycle while the FIFO is not
empty and presents it on ``lnk_data``, ``lnk_tag`` and ``lnk_valid`` from
registers.

Each reset clears its own side of the FIFO at once: ``rst_smp_n`` the write
side, ``rst_lnk_n`` the read side and the link outputs. The other side takes
the reset on its own clock edges, through a handshake of levels that cross
in two-flop synchronizers, so the link outputs change only on ``clk_lnk``
edges and the write side's readiness and full flag, which the drop decision
reads, only on ``clk_smp`` edges. A clear runs as follows:

#. The write side holds, and words are dropped and counted. It holds at once
   on ``rst_smp_n``, two to three cycles after ``rst_lnk_n`` falls, and,
   for a link reset too short for its own synchronizer to see, once the read
   side's request has crossed.
#. The read side stops within three ``clk_lnk`` edges of seeing the hold (at
   once in its own reset), clears its pointer and ``lnk_valid`` goes low.
#. The write side clears its pointer 12 cycles into the hold, or once it has
   seen ``rst_lnk_n`` low for four cycles, if the read side is seen stopped,
   and waits 4 more cycles for the cleared pointer to cross.
#. The write side lets go once ``rst_lnk_n`` is released and the read side is
   seen stopped since the hold began, and the read side runs once it sees
   the write side let go.

A read side reset asks for a clear only if the read side has taken words
since it last saw the write side hold. Words presented before the read side
stops are sent whole, so a word on the link when ``rst_smp_n`` falls is
still sampled. After ``rst_lnk_n`` every running beam is back on the link
within 28 ``clk_smp`` and 8 ``clk_lnk`` cycles of the release. If
``clk_lnk`` is stopped when ``rst_lnk_n`` is released, the write side either
stays in reset, dropping and counting words, until the clock returns, and
the beams are then back within the same bound of its return, or, if the
read side saw the hold before the clock stopped, lets go and takes words as
for a stopped link. After ``rst_smp_n`` the write side lets go some 20
cycles after the release, long before the first word can be formed. If
``clk_lnk`` is stopped when ``rst_smp_n`` is asserted, the write side stays
in reset, dropping and counting words, until the clock returns.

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
slice: fetch, six-tap MAC, rotation, sum          14 (``BM_DELAY``)
merge register                                    1
odd reference sample after ``6k``                 2
**L**                                             **21**
===============================================  ============================

The 150 MHz grade keeps every count in this table. Its changes for timing
(the rotator's early decode and the coefficient read's staging register)
add no cycle on the sample stream, and the staging register lengthens only
a coefficient read, whose handshake waits for ``cfg_done``.

The rotator's two cycles per element cost the slice one cycle over the
eight-element design. The worst beam (``b = 3``) is written 24 cycles beyond
the programmed delay and the group delay, so it meets ``L + b <= 24`` with
no cycle to spare. The link side adds three to four ``clk_lnk`` cycles from the
FIFO write to the edge that first samples the word on ``lnk_valid``, when
the FIFO is empty, and up to one more in the first link cycles after
``rst_lnk_n`` is released. The first word written while ``clk_lnk`` is
stopped over the release of ``rst_lnk_n`` is sampled by the sixth ``clk_lnk``
edge after the clock returns.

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
   that every element's history has received at least nine samples between
   the first cycle in which ``frm_restart`` is low and the ``gen_apply`` of
   that output; otherwise from the same output of the first later round for
   which this holds.

The nine samples are counted for each element at the slice pins, so a sample
period without a strobe (a rising integer delay) does not count and a
restored sample does. ``frm_restart`` falls at slice ``b``'s pins six cycles
after the new ``BEAM_EN`` bit is in CTRL's ``clk_smp`` register, in the same
cycle for every beam that one CTRL write enables. ``frm_sync`` reaches slice
``b`` 2 + ``b`` cycles after the sync sample is at the ``elm_`` ports, so the
rule above gives the first word of a restarted beam from the ports. Its words
then fall on the same cycles as before the stop, and it is back within two
sync periods. An APB access to the coefficient memory of a stopped slice
opens its gate for the access and holds ``frm_restart`` high throughout, so
such a wake-up never counts as a rejoin.

Slice boundary timing
---------------------

Every slice input is registered near its pin and every output comes from a
register. The timing budget of the paths across the boundary is derived
under Floorplan and clocking. Times below are at the slice pins, in slice
cycles ``p`` of the frame (0 to 11), where ``p = 0`` is the cycle in which
``frm_sync`` is high.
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
``bm_valid``        the even output of frame ``m`` at ``p = 6`` of frame
                    ``m + 1``, the odd output at ``p = 0`` of frame ``m + 2``
                    (``BM_DELAY`` = 14 cycles after the odd output's
                    reference strobe at ``p = 10``, and 16 after the even
                    output's at ``p = 2``)
``frm_restart``     level; high while the beam is off and for at least the first
                    four cycles after its gate reopens
==================  ===========================================================

Each coefficient memory serves one fetch per element per output. Memory 0
serves elements 0 to 2 and memory 1 elements 3 to 5. Both fetch in the same
three consecutive cycles of each six. In slot ``q`` (0 to 2) memory 0 fetches
for element ``q`` and memory 1 for element ``q + 3``, with the address loaded
at ``p = 2 + q`` for the even output and at ``p = 8 + q`` for the odd one.
The other three cycles of each six serve APB accesses.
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
serves both memories of a slice. A read takes the addressed half word
into a staging register (``read_half``) in the cycle after the memory's
read, and into ``cfg_rdata`` with ``cfg_done`` one cycle later, so that no
path runs from a memory's output to the output pins in one cycle. ``cfg_ready``
is a register that follows the slice's own synchronized reset, and the top
issues no request while it is low.

Identification register
-----------------------

IDENT (0x000C) is a read-only register that gives the block code, the
element and beam counts of the build (``N_ELEM`` and ``N_BEAM``) and the
revision. Its fields and the value of this release are in the interface
document (Register map). The APB side decodes it with CTRL, STATUS and
DROP_COUNT, so an access to it passes to ``clk_smp`` by the same handshake,
takes the same wait states, and ends with ``apb_pslverr`` when ``clk_smp``
is in reset. A write ends without an error and changes nothing.

In ``clk_smp`` the word is a leg of its own in front of the read-data
register. A register read of 0x000C selects it, and every other access
passes through unchanged. Release 1.2 adds the leg to release 1.1's routed
top as a functional ECO, so the rest of the block is release 1.1's.

The revision byte (bits 7:0) is not a constant, which synthesis would fold
into the read logic. It comes from one tie-high and one tie-low cell
through eight kit multiplexers (``dbf_ident_revision``), one for each bit,
selected by the IDENT read and with a data pin joined to one tie or the
other. Every bit's path is therefore timed whatever its value, and a later
revision changes only the metal between the multiplexers and the ties.

Resets
------

Each domain has an asynchronous-assert, synchronous-release reset, and a reset
of one domain alone leaves the others running.

=============  ============================================================================
reset          what it does
=============  ============================================================================
rst_smp_n      Resets the top's ``clk_smp`` logic, the registers and every slice (each
               slice releases through its own synchronizer). The stop gates are held open
               while it is asserted and for four cycles after, so every slice releases with
               the top. Clears the FIFO's write side at once and its read side within
               three ``clk_lnk`` edges, and ``lnk_valid`` stays low until both sides are
               out of reset (Beam words and the output FIFO). If ``clk_lnk`` is stopped
               when ``rst_smp_n`` is asserted, the write side stays in reset, dropping and
               counting words, until the clock returns. Element samples are ignored. APB accesses
               end with ``apb_pslverr``. The registers return to their reset values, so
               software writes CTRL again after the release; words then wait for 272
               samples and the next sync, and until the first load they are formed from the
               generator's reset values (delay 2.0, phase and magnitude 0) and the steps
               taken since.
rst_lnk_n      Clears the FIFO's read side and the link outputs at once and its write side
               on ``clk_smp`` edges. Words are dropped and counted while the FIFO's write
               side is in reset, ``lnk_valid`` stays low until the read side is out of
               reset, and the beams go on running.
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
location in the layout. Their lengths are measured after layout, see
``runs/scan_shift.rst``.

=========  ==========================================  ==============================
chain      path                                        domain
=========  ==========================================  ==============================
0 to 7     ``scan_in[2k+j]`` through slice ``k``'s      ``clk_bm`` of slice ``k``
           chain ``j`` to ``scan_out[2k+j]``
8, 9       top                                         ``clk_smp``
10         top                                         ``clk_lnk``
11         top                                         ``clk_apb``
=========  ==========================================  ==============================

While ``scan_mode`` is 1, the two flops of every reset synchronizer take
their asynchronous reset from ``scan_rst_n`` as well, not from the functional
reset pin, and the synchronizers' outputs are replaced by ``scan_rst_n``. The
functional resets (``rst_smp_n``, ``rst_lnk_n``, ``rst_apb_n``) can therefore
move during shift without changing what the chains hold.

Planned size
------------

The requirements plan the block at about 91,000 placed cells and accept six
to ten element paths per slice after a trial synthesis. The eight-element
build was that trial, and it placed 140,215 cells (``runs/first_synthesis.rst``).
Six element paths come nearest the plan, so ``N_ELEM`` is 6
(``rtl/dbf_pkg.sv``). The requirements' 17 SRAMs, nine spine SRAMs and
128 input bits are the figures for eight elements. At six the block has
96 input bits and 15 SRAMs:

============  ==================================  ===========  ==============================
memory        kit macro                           count        place
============  ==================================  ===========  ==============================
coarse delay  RM_IHPSG13_2P_256x16_c2_bm_bist     6            spine, three in each row
track table   RM_IHPSG13_1P_64x64_c2_bm_bist      1            spine, in the logic band
coefficients  RM_IHPSG13_1P_256x64_c2_bm_bist     2 per slice  slices
============  ==================================  ===========  ==============================

At six elements release 1.0 placed 104,116 cells (21,805 in each slice and
16,896 at the top). Release 1.1 gates the slice's enabled registers and
removes layout-added cells at their causes, and places 88,090 (17,802 in
each slice and 16,882 at the top), within the requirements' 91,000
(``runs/recovery.rst``). About 35,000 placed cells of release 1.0 (the
slices' rotators, sums and control, and the top's registers, FIFO, link,
clock control and generator datapath) did not move with the element count,
and each element added about 11,800; the count by unit and cell class is in
``runs/first_synthesis.rst``.

Floorplan and clocking
----------------------

A spine runs west to east through the middle of the die and holds the top's
seven SRAMs and all of its logic. The four slices sit two north and two
south of it. They are one hardened block, placed R0 (north-west), MY
(north-east), MX (south-west) and R180 (south-east), so that every slice's
pin edge faces the spine and its clock pin lies next to the die centre. The
layout follows the data: elements enter at the west end of the spine, the
delayed samples leave for the slices through its middle, and the beam words
come back to the FIFO at its east end. APB enters at the north edge and runs
down the channel between the north slices.

Spine
~~~~~

The spine has two rows of three delay SRAMs, elements 0 to 2 in the north
row (R0) and elements 3 to 5 in the south row (MX), with their pins facing a
logic band between the rows. The band holds the input registers, the delay
control, the beam sample registers, the generator, the APB block, the merge
and the FIFO. A gap in each row, under the slice channels, carries the slice
buses on Metal2 and Metal4 straight down into the band, so no slice bus
crosses an SRAM. The SRAMs close round that gap, because each delay line
sends its four beams' samples to the slices there. The first two elements of
a row stand west of the gap and the third east of it.

The table SRAM stands in the north row between the gap and element 2, with
its pins down into the band beside the generator. At eight elements it stood
in the middle of the band's east half, where it split the band and sent
every vertical net round one of its ends. In the row it leaves the band
whole. The parts of the rows that hold no SRAM take logic like the band.

Inside the slice the two coefficient SRAMs stand side by side along the edge
away from the spine, memory 0 (elements 0 to 2) farther from the die centre,
with their pins facing the interpolators that they serve. Every macro has a
keep-out of 10 um at the top and 20 um in the slice. The slice channels
carry a hard placement blockage and no rows, because they hold only the APB
wires.

Sizes
~~~~~

The sizes follow from the kit's SRAM outlines, the slice's pin row and the
synthesized cell areas. The SRAM outlines are 419.95 x 136.97 um (delay),
784.48 x 64.36 um (table) and 784.48 x 118.78 um (coefficients). The rows
are 3.78 um high and the sites 0.48 um wide.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - quantity
     - rule
     - value
   * - slice width
     - the two coefficient SRAMs with their keep-outs between them (784.48 +
       40 + 784.48 on the site grid), and 4.80 um at each side
     - 1,619.04 um
   * - slice height
     - synthesized cells plus the two coefficient SRAMs (186,361 um2), over
       0.53, divided by the core width of 1,609.44 um, and 7.56 um at the top
       and bottom
     - ``runs/rtl_freeze.rst``
   * - slice pin row
     - 258 signal pins one site apart, with 3.84 um between the nine groups,
       ending 5.76 um from the slice corner nearest the die centre
     - 154 um
   * - slice channel
     - 62 sites, within the 30 um limit
     - 29.76 um
   * - row gap
     - the channel, every slice pin (the farthest 159.97 um from the
       channel) and a keep-out of 10 um on each side, 2 x (14.88 + 159.97 +
       10)
     - about 370 um
   * - core width
     - two slices and the channel. The SRAM rows need less, since their
       widest part, the table SRAM, element 2 and the 3.36 um between them
       east of the gap, reaches 184.85 + 1,207.79 um from the centre
     - 3,267.84 um
   * - die width
     - the core and 10.08 um at each side
     - 3,288.00 um
   * - logic band height
     - the top's synthesized cells at 45% of the spine's free area (the band
       and the parts of the rows outside the SRAMs and their keep-outs), and
       at least 27 rows (102.06 um) for the buses between the ports, the
       rows and the slices
     - ``runs/rtl_freeze.rst``
   * - spine height
     - two SRAM rows (the SRAM on the row grid), a strip of 11.34 um between
       each row and its slices, and the band
     - ``runs/rtl_freeze.rst``
   * - die height
     - two slices, the spine, the 22.68 um strip above the north slices that
       carries the APB pins, and 11.34 um at the south and north
     - ``runs/rtl_freeze.rst``

Scan flops, the clock tree and repair add 25 to 35% to the synthesized cell
area, which the starting utilizations of 53% and 45% leave room for. The
measured areas and the outline they give are recorded at RTL freeze.

Pins
~~~~

=================  ================================================  =====================  ==========
edge               ports                                             layer                  pitch
=================  ================================================  =====================  ==========
top, west          ``elm_*``, ``clk_smp``, ``rst_smp_n``,            Metal3                 1.68 um
                   ``scan_*`` (127)
top, east          ``lnk_*``, ``clk_lnk``, ``rst_lnk_n`` (39)        Metal3                 1.68 um
top, north         ``apb_*``, ``clk_apb``, ``rst_apb_n`` (87)        Metal2 and Metal4 in   0.96 um
                                                                     turn
slice, spine edge  all 258 signal pins                               Metal2 and Metal4 in   0.48 um
                                                                     turn
=================  ================================================  =====================  ==========

The west and east pins are centred on the band. On the west edge elements 0
to 2 are nearest the north row, the clock, resets and scan ports in the
middle, and elements 3 to 5 nearest the south row. The 87 APB pins need
83 um, more than the 29.76 um mouth of the north channel, so they spread over
the strip above the north slices and turn into the channel. The south edge
has no pins.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - slice
     - top
   * - signal layers
     - Metal1 to Metal5
     - Metal1 to Metal5
   * - grid
     - Metal1 rails joined to TopMetal1 stripes (2.2 um wide, 75.6 um
       pitch), which are the supply pins, and Metal5 straps every 20 um over
       each SRAM
     - Metal1 rails, TopMetal1 and TopMetal2 stripes at 75.6 um pitch with
       the supply pins on TopMetal2, Metal5 straps every 20 um over the spine
       SRAMs, and a TopMetal1 pair down each slice channel
   * - static IR drop
     - 2.0%
     - 1.0%, fed at the TopMetal2 pins

The slices block TopMetal1 over their outline, so the top reaches them from
its TopMetal2 stripes through TopMetal1 to TopMetal2 vias. The drops of the
two levels add, because the current for a slice cell passes the top's grid
to the slice's TopMetal1 pins and then the slice's own grid. The two shares
together keep every cell within 3% of each rail. The slice keeps Metal5 free
of core straps, which would run beside the Metal1 rails and block the rail
vias of the other net.

Clock tree
~~~~~~~~~~

``clk_smp`` enters at the west edge, and its trunk runs along the band to the
spine centre. There four stop gates (latch-based clock gates with a test
enable) drive ``clk_bm0`` to ``clk_bm3`` into the slice clock pins, each gate
two rows from its slice's pin. The gate enables are registered from the trunk
near the gates and change only on a clock edge, never through a reset. The
top's own ``clk_smp`` registers are clock-gated by their enables, so that an
idle block clocks only the input registers, the delay memories' write side,
the frame counter and the generator.

The slice's timing view gives its internal latency on ``clk_bm``. The tree
builder takes each slice clock pin as a sink with that latency and delays
the rest of ``clk_smp`` to match, so the top's registers land next to the
slices' leaves.

======================================================  =====================================
item                                                    budget
======================================================  =====================================
``clk_smp`` trunk, port to the stop gates               1.8 ns
stop gate to slice clock pin                            0.5 ns
inside the slice                                        2.0 ns
``clk_smp`` insertion delay, port to any register       4.3 ns planned, 5.1 ns limit
``clk_smp`` skew across all four slices                 0.7 ns
top register against the slice register on the same     within 0.15 ns at the slow and fast
path across the boundary                                corners, measured flat across both levels
``clk_lnk`` and ``clk_apb``                             insertion 2.7 ns, skew 0.5 ns
======================================================  =====================================

Slice boundary budget
~~~~~~~~~~~~~~~~~~~~~

Each side of the slice boundary gets 40% of the ``clk_smp`` period, 2.91 ns
(2.67 ns at 150 MHz), for its logic and wire between the register and the
pin. The other 20%,
1.45 ns, covers the setup uncertainty of 0.22 ns (3% of the period), OCV of
about 0.25 ns on the clock paths that the two registers do not share (5% of
about 2.5 ns on each side of the branch near the stop gates), and the
0.15 ns by which the registers' clocks may differ. That leaves about 0.84 ns
of margin. Balancing the registers is what makes the split work. At the full
skew of 0.7 ns the margin would shrink to 0.29 ns, and a top register clocked
that much earlier than its slice register would need hold padding on every
slice input. At 150 MHz the 20% is 1.33 ns and the setup uncertainty
0.2 ns, which leaves about 0.73 ns of margin.

The west inputs have the same kind of hold cost. Element data may change
right after the edge that launched it (no minimum input delay is promised),
while the input registers are clocked at the ``clk_smp`` insertion delay, so
each west input gets delay cells of about that latency at the slow corner.
The flow's hold repair inserts them, and the sign-off run checks hold on
every input at both corners.
