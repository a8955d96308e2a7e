First synthesis and the element count
=====================================

Six element paths
-----------------

We set ``N_ELEM`` to 6. The requirements accept six to ten element paths per
slice after trial synthesis, and the eight-element build was that trial:
140,215 placed cells in the clean build (``runs/clean_signoff.rst``) against
about 91,000 planned. Six comes nearest. The requirements' 17 SRAMs, nine
spine SRAMs and 128 input bits are the figures for eight elements, so the
two delay SRAMs that leave with two elements are no departure from them. At
six the block has 15 SRAMs. This replaces the conclusion of the trial below,
which kept eight on the reading that the SRAM count was fixed.

Six elements, counted
---------------------

We counted the six-element synthesis (RTL ``fe2584c``) by unit, and the
routed slice and top of the release build (clean run of ``e7eb5d1``) by cell
class, with ``make cell-counts``. For the units each level is synthesized once more with its
units kept as modules of their own. That netlist is for counting only, and
the layout always takes the flat one. Kept units share no logic across their
borders, so the slice comes out 1.6% larger than its flat synthesis (18,988
against 18,689 standard cells) and the top 5.4% larger (12,387 against
11,750). The split below is good to that accuracy. SRAMs and the slices
themselves are not counted as cells.

==================  ======  ======  =====  ==================
slice unit          copies  cells   flops  moves with elements
==================  ======  ======  =====  ==================
interpolators       6       10,656  1,440  yes
fetch               2       1,876   512    yes
rotators            2       5,378   332    no
beam sum            1       360     33     no
slice control       1       511     115    no
input registers             207     185    sample bits only
total                       18,988  2,617
==================  ======  ======  =====  ==================

The input registers include the slice's reset synchronizer. Each fetch unit
holds the pending, active and held fraction and gain of its three elements,
so it grows with them.

============================  ======  ======  =====  =====  ==================
top unit                      copies  cells   flops  gates  moves with elements
============================  ======  ======  =====  =====  ==================
input                         1       276     142    15     sample bits only
delay lines                   6       3,713   822    84     yes
generator                     1       5,340   1,854  233    slot state only
clock control                 1       76      23     4      no
APB registers                 1       971     250    19     no
merge                         1       333     48     0      no
FIFO                          1       1,386   616    82     no
link out                      1       123     37     0      no
reset synchronizers, buffers          169     8      0      no
total                                 12,387  3,800  437
============================  ======  ======  =====  =====  ==================

The generator keeps 56 bits of running delay, phase and magnitude and 8 bits
of pending integer delay for each of its 24 element-beams, which is 1,536 of
its 1,854 flops. Its sine table, adders and multiplier do not depend on the
element count.

The routed counts are taken from each level's final DEF. Flops, clock gates,
ties and antenna diodes are known by their cell, tree cells are the buffers
and inverters that drive a clock net, and repair and hold buffers are the
cells that the router marks as inserted for timing. Scan buffers are the
``scan_en`` tree and the buffers at the chain ends. Everything else is logic,
including the buffers and inverters that synthesis placed. The class figures
agree with the router's own cell report at the finish stage. Fill cells are
left out (30,550 in the slice, 66,441 at the top).

============================  =======  =======  ===============
class                         slice    top      block
                                                (4 slices, top)
============================  =======  =======  ===============
logic                         15,022   6,670    66,758
flops                         2,617    3,800    14,268
clock gates                   0        435      435
tree buffers and inverters    504      1,192    3,208
repair and hold buffers       3,141    3,779    16,343
scan buffers                  67       348      616
ties                          407      437      2,065
antenna diodes                47       235      423
placed cells                  21,805   16,896   104,116
synthesized, flat             18,689   11,750   86,506
============================  =======  =======  ===============

These are the counts of the release build. Hold buffers are part of the
repair class. Of the top's 235 diodes, 196 are on nets into slice pins: the
antenna repair puts them where a net breaks the rule, 16 of them beside the
slice inputs that only sign-off's antenna model fails (runs/release.rst).
The clean run of ``4b0285f`` had 18,017 placed cells at the top, with 1,089
diodes, because a diode then stood at every slice pin. A working build
before ``215bb00`` held 1,741 ties at the top: 431 drove nothing, because
they had held the test enables of the inferred clock gates low until the
scan swap moved those enables to the scan enable, and 1,072 drove one load
each. The scan swap now removes a tie that it leaves without a load, and the
top shares its ties as the slice does.

The block places 104,116 cells (4 x 21,805 + 16,896), 14% over the planned
91,000. That plan is the requirements' estimate of 20,000 cells per slice and
11,000 at the top at eight elements, with the element paths moving the size.
To see what moves, we shared each level's placed cells out over its units in
proportion to the per-unit synthesis, and split the generator and the input
registers by their flops. This estimate was made on the working build before
the tie fixes, with the top at 19,178 placed cells, and gives:

=====================  ======================  =================
level                  fixed (placed cells)    per element
=====================  ======================  =================
slice, each            7,300                   2,420
top                    6,300                   2,150
block                  35,400                  11,800
=====================  ======================  =================

The tie fixes and the scan enable tree since then took 1,161 cells off the
top, from both parts, and the release's antenna repair at the slice pins
another 1,121 (18,017 to 16,896).

The fixed part is the two rotators, the beam sum and the control of each
slice (6,250 synthesized cells a slice, a third of it), and at the top the
APB registers, FIFO, merge, link out, clock control, reset synchronizers and
the generator's datapath. The layout also adds more at the top than in a
slice (44% over the flat synthesis against 17%), mostly as tree cells and
repair buffers. At about 11,800 per
element, 91,000 would need fewer than five elements, fewer than the requirements accept, so no
element count reaches it. The eight-element trial placed 140,215, mostly
because its rotators were larger (about 4,000 cells each against 2,689 now)
and its ties were not shared.

The planned size that the breakdown supports at six elements is therefore
about 105,000 placed cells (21,800 per slice and 18,000 at the top) with 15
SRAMs.

Not checked here: the per-unit netlists are not laid out, so the placed
share of each unit rests on its level's ratio. The counting run of the top
names the stop gates' outputs inside the clock control, because the
constraints' walk back from each slice's clock pin needs a flat netlist.

Trial at eight elements
-----------------------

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
