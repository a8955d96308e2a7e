E8 size
=======

E8's size is a stated departure from the requirements' about 91,000 placed
cells, which were found at the first trial to fit six elements and not
eight. Its locked cell settings are 40,000 a slice and 22,000 at the top,
twice the requirements' eight-element estimates, and sign-off holds each
level's synthesized count to 1.5 times its setting. The plan expected about
25,000 placed cells a slice and 22,500 at the top, about 122,500 in all.

The figures come from the working build of commit ``e775591`` (``make
VARIANT=e8 cell-counts``: each level synthesized again with its units kept
apart for counting, and the final layouts by class) and from its sign-off
runs.

=====================================  =========  =========  ==========
figure                                 slice      top        block
=====================================  =========  =========  ==========
synthesized cells (sign-off ``size``)  21,754     14,063     101,079
placed cells                           27,146     20,318     128,902
plan's placed estimate                 25,000     22,500     122,500
release 2.0, placed                    18,203     16,748     89,560
=====================================  =========  =========  ==========

The block is 4 x 27,146 + 20,318 = 128,902 placed cells, 42% above the
requirements' about 91,000 and 5% above the plan's estimate. The top's count
includes the 42 cells of the IDENT ECO, and its synthesized count is the one
sign-off takes, with IDENT.

Placed cells by class (the top before the IDENT ECO):

==========================  ======  ======
class                       slice   top
==========================  ======  ======
logic                       15,717  7,654
flops                       3,515   4,554
clock gates                 326     527
tree buffers and inverters  1,081   1,786
repair and hold buffers     5,649   4,723
scan buffers                255     365
ties                        532     518
antenna diodes              71      149
placed cells                27,146  20,276
==========================  ======  ======

Synthesized cells by unit, in the counting run:

==============================  ======  ======  =====
slice unit                      copies  cells   flops
==============================  ======  ======  =====
interpolators                   8       14,078  1,920
rotators                        2       9,295   508
fetch                           2       2,511   676
beam sum                        1       355     33
slice control                   1       671     159
input registers                         251     219
total                                   27,161  3,515
==============================  ======  ======  =====

==============================  ======  ======  =====
top unit                        copies  cells   flops
==============================  ======  ======  =====
input                           1       303     174
delay lines                     8       5,076   1,096
generator                       1       6,215   2,302
clock control                   1       76      23
APB registers                   1       918     250
merge                           1       327     48
FIFO                            1       1,385   616
link out                        1       123     37
reset synchronizers, buffers            220     8
total                                   14,643  4,554
==============================  ======  ======  =====

The counting runs keep the units apart, which costs cells across their
borders, so their totals stand above the flat synthesis that the layout
takes (27,161 against 21,754 a slice). The slice's growth over release 2.0
is mostly the two extra interpolators (about 3,500 cells) and the rotators,
which now take four elements each, and a fifth of its placed cells (5,649)
are repair and hold buffers. The top's is the two extra delay lines, the
generator's 32 element-beams and the wider sample buses into the slices.
