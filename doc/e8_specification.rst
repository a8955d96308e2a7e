E8 specification
================

E8 is the eight-element derivative of tutsan-dbf release 2.0. It forms the
same four beams from eight element paths instead of six, one 16-bit I/Q
word per beam every six cycles of ``clk_smp``, with the same latency. It
runs at 137.5 MHz only. The tutsan-dbf specification holds for E8 section by
section, with the figures that this document gives in place of the
six-element ones. Module, instance, clock, mode and port names are the same,
so a section of the tutsan-dbf specification reads for E8 once its counts are
taken from here.

Sizes
-----

=================================  ==================  ==================
figure                             release 2.0         E8
=================================  ==================  ==================
element paths (``N_ELEM``)         6                   8
``elm_data``                       96 bits             128 bits
delay SRAMs (one a element)        6                   8
coefficient SRAMs (two a slice)    8                   8
track table SRAM                   1                   1
SRAMs in all                       15                  17
element-beams                      24                  32
delayed samples into the slices    384 bits            512 bits
``IDENT``                          0xDBF0_6420         0xDBF0_8420
sample clock                       150 or 137.5 MHz    137.5 MHz
=================================  ==================  ==================

Frames, rounds, the sync period, the coarse delay, the interpolation, the
beam words, the FIFO, the resets and scan are as in the tutsan-dbf
specification. The sync period is still a multiple of 9 samples and at
least 27.

Rotation, sum and rounding
--------------------------

The formulas are unchanged, and the sum runs over eight elements. Eight
coherent full-scale elements add 8,112 to an output, a quarter of the
16-bit range.

Each rotator serves the four elements of one coefficient memory in the six
cycles of an output. The elements' results are ready in consecutive cycles,
so the fourth arrives in step 3, and both sums must be complete at the end
of step 5 as at six elements, or a cycle would be added to every beam. Four
elements in the four-product form need 16 real products, more than two
multipliers give in six cycles, so each complex product is formed from three
real ones::

    k1 = (yr_i + yr_q) * gi
    k2 = yr_i * (gq - gi)
    k3 = yr_q * (gi + gq)
    zi = k1 - k3
    zq = k1 + k2

Two multipliers of 16 by 12 bits form the twelve products:

====  ================================  ================================
step  multiplier 0                      multiplier 1
====  ================================  ================================
0     ``k2`` of element 0, live         ``-k3`` of element 0, live
1     ``k1`` of element 0, bank A       ``k2`` of element 1, live
2     ``k1`` of element 1, bank B       ``-k3`` of element 1, bank B
3     ``k1`` of element 2, bank A       ``k2`` of element 3, live
4     ``k1`` of element 3, bank B       ``-k3`` of element 3, bank B
5     ``-k3`` of element 2, bank A      ``k2`` of element 2, bank A
====  ================================  ================================

A live product uses the interpolator's result in its ready step. Bank A
takes element 0 in step 0 and element 2 in step 2, and bank B takes element
1 in step 1 and element 3 in step 3, each with its gains, its pair sum
``yr_i + yr_q`` and its gain sum and difference. The live products take the
gain sum and difference from registers that copy them every cycle. The held
gains change only at the end of an apply-edge cycle (``p = 2`` or ``8``),
which is never the cycle before a ready step (``p = 11`` to ``14`` and ``5``
to ``8``), so the copies always match the gains of the ready step itself.
``-k3`` is formed as ``yr_q * ~(gi + gq) + yr_q``. Every product is exact, so
the beam words are those of the formulas.

Partial sums stay within the 28 bits of each rotator's sums: at most one
element is unfinished at a time, and four whole elements and one ``k1``
stay below 2^27 at full scale.

The four-multiplier form was compared at the first synthesis and takes
3,697 more cells a slice (runs, E8 rotator).

Track generator
---------------

The track table holds two banks of 32 rows. Row ``32*bank + 8*b + e``
belongs to element ``e`` of beam ``b``, so the 32 element-beams take every
row of a bank. The generator keeps ``DR``, ``PR`` and ``MR`` for each of
the 32 element-beams.

The generator issues the row of element-beam ``(e, b)`` to the table in round
cycle ``BEAM_ISSUE[b] + e``, plus one for elements 4 to 7 of beam 1, with
``BEAM_ISSUE = (2, 10, 19, 28)``:

====  ===============  =====================  =====================
beam  issue cycles     latest issue for the   latest issue for the
                       delay switch           apply
====  ===============  =====================  =====================
0     2-9              10                     13
1     10-13, 15-18     20                     20
2     19-26            29                     27
3     28-35            2 of the next round    4 of the next round
====  ===============  =====================  =====================

The memory is read in the cycle after the issue. The other four cycles of
the round (0, 1, 14 and 27) issue APB accesses to the table. Beams 0 to 2
must issue 24 rows between the sync cycle and their apply points, so some
run without an APB cycle is at least 12 cycles long in any schedule; with
beam 1 split round cycle 14, the longest runs are cycles 2-13 and 15-26, and
an APB access to the table waits at most 12 cycles. Before the first sync,
or with no round running, the APB has the table in every cycle.

A row issued in cycle ``c`` is written back to the generator's state at the
end of cycle ``c + 4``, in time for a delay switch in cycle ``c + 5``, and
its fraction and gain are in time for an apply sent in cycle ``c + 7``. The
switch and apply cycles (``dbf_input`` and the generator) are those of
release 2.0, and the table's last two columns follow from them. Every beam
meets both with at least one cycle to spare, and the first issue of the next
round comes after both, so the rules of "When updates take effect" hold for
E8 unchanged.

Latency
-------

The latency table of the tutsan-dbf specification holds for E8 as it
stands: ``L = 21``, the slice's 14 cycles included, so the worst beam
(``b = 3``) still meets ``L + b <= 24`` with no cycle to spare.

Slice boundary timing
---------------------

The pin timing is unchanged. Memory 0 serves elements 0 to 3 and memory 1
elements 4 to 7. Both fetch in the same four consecutive cycles of each six:
in slot ``q`` (0 to 3) memory 0 fetches for element ``q`` and memory 1 for
element ``q + 4``, with the address loaded at ``p = 2 + q`` for the even
output and at ``p = 8 + q`` for the odd one. The other two cycles of each
six (``p = 0, 1, 6, 7``) serve APB accesses, so a coefficient access waits
at most four cycles for its slot.

Identification register
-----------------------

``IDENT`` reads 0xDBF0_8420: block code 0xDBF0, eight element paths, four
beams and revision 2.0. It is added to E8's routed top by the same ECO as in
release 2.0, so a revision bump remains a change of Via1 and Metal2 alone.

Planned size
------------

The locked cell settings of E8 are 40,000 a slice and 22,000 at the top,
twice the requirements' eight-element estimates, and sign-off holds the
synthesized count of each level to 1.5 times its setting. The plan expects
about 25,000 placed cells a slice and 22,500 at the top, about 122,500 in
all. That is some 35% above the requirements' about 91,000, which were found
to fit six elements and not eight, so E8's size is a stated departure, given
by level, unit and class in its records.

Floorplan
---------

The slice is a rectangle at 53% starting utilization. Each coefficient SRAM
faces the four interpolators that it serves, each rotator sits between its
interpolators and the beam sum, and the pins face the spine. At the top, two
slices stand on each side of the spine with channels of at most 30 um. The
eight delay SRAMs stand in two rows of four, north row R0 and south row MX,
with their pins on the logic band and a gap in each row under the channel
between the slices for the slice buses. The table SRAM stands beside the
generator. The west edge carries the 128 data pins with ``elm_valid`` and
``elm_sync``, the ``lnk_`` pins are on the east edge and the APB on the
north edge.
