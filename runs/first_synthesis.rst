First synthesis and the element count
=====================================

Both levels were synthesized at full size with ``N_ELEM`` = 8, and the slice
and the top were then placed. The planned size is about 91,000 placed cells
and 17 SRAMs.

===========================  ===========  ===========  ==================
level                        synthesized  placed       commit
===========================  ===========  ===========  ==================
slice (each of four)         25,381       28,870       23b1c40
top without slices           14,206       19,784       dc0034f
whole block                  115,730      135,264      dc0034f
===========================  ===========  ===========  ==================

The placed counts include buffers, ties and scan; the slice has 2,484
placement buffers and 882 ties. The slice's cells split as eight
interpolators of about 1,740, two rotators of about 4,000, two fetch units of
about 1,160 and about 1,200 for control, beam sum and input registers. The top
without clock gating was 22,409 cells; inferring 527 clock gates took it to
14,206.

An element costs the slice about 2,350 placed cells (its interpolator, its
share of the fetch unit and its input registers, at the slice's ratio of
1.14 placed to synthesized cells) and the top about 700 (a delay line and its
beam registers), so one element costs about 10,100 placed cells over the four
slices and the top. Six elements would give about 115,000 placed cells and
seven about 125,000. Six would come nearest
91,000, but it would also drop two delay SRAMs (17 to 15), which the
requirements fix together with the eight elements, and cut the array's
signal-to-noise gain by 1.2 dB. We keep ``N_ELEM`` at 8. The size difference comes from the rotators and
the top's generator state, which do not scale with the element count, and it
stays listed as open in the README.
