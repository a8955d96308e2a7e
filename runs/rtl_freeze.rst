RTL freeze
==========

The RTL is frozen at commit ``27ca3af``. Both levels were taken to GDS from
it, the slice's whole sign-off run passed on it, the twelve testbench runs
pass with 99% of lines and 99% of branches covered, and the bench catches 26
of 30 general mutants and 18 of 20 in control logic. Later RTL changes need a
reason from a report, a review or a failing test.

The outline follows from the measured areas:

=====================================  ==============================
item                                   value
=====================================  ==============================
slice standard cells, synthesized      365,878 um2
slice SRAMs (two 256x64)               186,361 um2
slice core at 53% starting             1020.96 x 1020.60 um
slice die                              1031.52 x 1039.50 um
slice cell area after routing          458,824 um2 (61.6% with SRAMs)
top standard cells, synthesized        319,975 um2
spine (two SRAM rows and the band)     2092.80 x 608.58 um
logic band                             317.52 um high, 44.6% filled
row gap under the slice channel        406.13 um
channel between the slices of a pair   29.76 um
die                                    2112.96 x 2744.28 um
=====================================  ==============================

The die is two slices and their channel wide, and two slices and the spine
high. The spine's height follows from the delay SRAMs (136.97 um each, two
rows) and the band, which is sized for the top's cells at 45% of the spine's
free area.

The RTL changes between the first full synthesis and the freeze, each with
its reason:

=========  ==================================================================
commit     change and reason
=========  ==================================================================
e3a1913    the first top RTL already took two changes from the runs: the APB
           table cycles are spread to 1, 2, 11 and 28 of the round, so no
           table access waits more than 16 cycles (steps and swap runs), and
           the post-reset hold-back is 272 samples, because the model showed
           that 256 lets a long delay's window read samples from before the
           reset
15c9faa    the APB slave takes up an access whose setup cycle fell while it
           was still held in reset (reset_apb run)
27ca3af    the delay memory's address check is armed by the first reset
           (gate-level runs from an all-ones start), and the APB slave reads
           ``penable`` (the structure check's unread input)
=========  ==================================================================
