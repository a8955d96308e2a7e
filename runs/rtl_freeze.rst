RTL freeze
==========

The six-element RTL is frozen at commit ``fe2584c``. The change from eight
element paths (commit ``fe2584c``) and the reset synchronizer fix before it
(``1e0cf52``, finding F1 of the design review) are the only RTL changes since
the eight-element freeze at ``27ca3af``. Both levels are taken to GDS from
it, the bench passes all its runs bit-exact with every line and every branch
covered, and the bench catches 28 of 30 general mutants and 19 of 20 in
control logic (runs/mutants.rst, the clean sign-off run of ``4b0285f``). Later RTL changes need a reason from a
report, a review or a failing test.

The outline follows from the measured areas:

======================================  ================================
item                                    value
======================================  ================================
slice standard cells, synthesized       276,194 um2 (18,689 cells)
slice SRAMs (two 256x64)                186,361 um2
slice core at 53% starting              1629.60 x 536.76 um (52.9%)
slice die                               1639.20 x 551.88 um
top standard cells, synthesized         269,235 um2 (11,753 cells)
top SRAMs (six 2P 256x16, one 64x64)    395,612 um2
spine (two SRAM rows and the band)      3308.16 x 498.96 um
logic band                              207.90 um (55 rows)
channel between the slices of a pair    29.76 um
die                                     3328.32 x 1659.42 um (5.52 mm2)
======================================  ================================

The slice's width is set by its two coefficient SRAMs side by side
(2 x 784.48 um, their keep-outs and a 20 um channel of rows between them),
and its height by 53% starting utilization. The die is two slices and their
channel wide. Its height is the two slices, the two SRAM rows with the strips
beside them, the band, and the APB strip above the north slices. At 53% the
top's cells would need 508,000 um2 of free area, and the SRAM rows already
leave about 522,000 um2 beside their SRAMs, so the band is set by the 55 rows
that the buses between ports, SRAM rows and slices need, not by area. The
eight-element die was 2112.96 x 2744.28 um (5.80 mm2).

This outline, 3328.32 x 1659.42 um, is the goal for the locked limits.

E8
--

E8's RTL is frozen at commit ``9ead69f``: its own package, rotator and
track generator in ``rtl/e8/``, the units it shares with the six-element
block in ``rtl/``, and the identification register and bench patches in
``eco/``. Nothing under ``rtl/``, ``eco/``, ``tb/``, ``model/`` or
``tests/`` has changed from ``9ead69f`` to ``506cdee``. The first full
pass is the working build of ``e775591``, where both E8 levels gave
SIGNOFF PASS at 137.5 MHz (flow/e8/README.rst, Results); the clean run of
``506cdee`` repeats it from committed files with every own check
(runs/clean_signoff.rst). Later RTL changes need a reason from a report, a
review or a failing test.

The output FIFO's reset crossings (runs/reset_crossing.rst) changed
``rtl/dbf_async_fifo.sv`` and ``rtl/tutsan_dbf.sv`` after the freeze, which E8
shares with the six-element block, so both tops were built again from
``a36e385`` on. The slices and their RTL are unchanged.

The outlines follow from the measured areas, as at six elements: the
slice's width from its two coefficient SRAMs and its height from the
synthesized cell area at 53% starting utilization, the top's width from two
slices and their channel and its height from the slices, the two rows of
four delay SRAMs and the 55-row band (flow/e8/README.rst, Slice and Top).

======================================  ================================
item                                    value
======================================  ================================
slice synthesized cell area             352,849 um2 (21,754 cells)
slice SRAMs (two 256x64)                186,361 um2
slice core at 53% starting              1629.60 x 627.48 um (52.7%)
slice die                               1639.20 x 642.60 um (1,053,350 um2)
top spine (two SRAM rows and the band)  3308.16 x 498.96 um
logic band                              207.90 um (55 rows)
channel between the slices of a pair    29.76 um
top die                                 3328.32 x 1840.86 um (6,126,971 um2)
======================================  ================================

The slice's figures come from its floorplan log in the clean run of
``506cdee`` and the top's from its floorplan generator's line in the same
run; the die areas are the sign-off reports'. These outlines are the ones
E8's outline goals will be set from at its release.
