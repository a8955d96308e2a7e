Top level at six elements
=========================

The top was laid out again for six element paths: six delay SRAMs, three per
row, the table SRAM and four copies of the landscape slice. It was taken
from synthesis through the clock tree, routing, the clock balance, the ECO
and the GDS merge on 4 threads, with the routed slice that passed its own
sign-off. Every stage is a make target, and the whole back end takes about
five minutes.

Floorplan
---------

The six-element slice is 1639.20 x 551.88 um, wide enough for its two
coefficient SRAMs side by side, so the die is two slices and their 29.76 um
channel wide. A first floorplan against a square slice of 944 um showed
that three delay SRAMs to a row do not fit under two such slices: the row
gap under the channel must span both slices' pins (160 um each side), and
the two SRAMs on one side need 843 um. With the landscape slice the rows
have 1,400 um to either side of the gap.

The SRAMs now close round the gap, because each delay line sends four beams'
samples to the slices there. The north row holds elements 0 and 1 west of
the gap and the table SRAM and element 2 east of it; the south row holds
elements 3 to 5 west of the gap, so that the row under the generator stays
free. The first floorplan had element 5 east of the gap, under the table,
and a band of 27 rows (102 um). Its global route ran 4,074 tracks over the
reserves, mostly beside the table's west end, where the band alone was left
for the buses along the spine. With the south row's SRAMs all west of the
gap and 40 rows (151 um) it fell to about 200 tracks, and at 55 rows
(208 um) to 37 tracks on 14 gcell edges, none over the real track count.
Detailed routing was clean each time.

=======================  ===============  ===============================
figure                   value            from
=======================  ===============  ===============================
die                      3328.32 x        two slices, channel, margins;
                         1659.42 um       slices, SRAM rows, band, strip
spine (rows and band)    3308.16 x
                         498.96 um
band                     207.90 um        least height, 55 rows
row gap                  370.56 um        farthest slice pin 160 um
                                          from the channel, keep-out
channel                  29.76 um         at most 30 um
spine cells, synthesis   269,235 um2      11,753 cells
spine SRAMs              395,612 um2      6 x 57,521 + 50,489
placed utilization       22.3% of the     generator's figure; the band
                         spine's free     minimum, not the area, sets it
                         area
=======================  ===============  ===============================

The floorplan check passes (97 checks) against the new rules: three delay
SRAMs to a row in element order, every spine SRAM's pins towards the band
with no macro in front, the table SRAM in the north row and no macro in the
band, slice pins over the gap, and the channel at most 30 um. Its self-test
covers the new faults (the table in the band, in the south row, turned).

Table SRAM
----------

In the eight-element floorplan the table SRAM split the band, so vertical
nets ran round its ends and repair had to run again after the last
reroute. With three delay SRAMs to a row the north row has room east of the
gap, and the table SRAM now stands there, flush with the delay SRAMs' tops,
its pins down into a bay of the band. The comparison keeps the same
outline and slice, with the table where the old script put it (the middle
of the band's east half, ``TOP_TABLE_SLOT=band``), and reads both at
global route, one corner a session with wires scaled as sign-off scales
them:

=====================================  ===================  ===================
figure at global route                 table in the band    table in the row
=====================================  ===================  ===================
tracks over the reserves               35 on 15 edges       37 on 14 edges
worst setup slack, slow                +0.577 ns            +0.703 ns
worst setup path                       table read into      delay SRAM read
                                       ``u_track.row[19]``  into ``beam_data``
worst hold slack, fast                 +0.083 ns            +0.081 ns
hold buffers at global route           165                  95
=====================================  ===================  ===================

With the 208 um band the congestion is the same either way. The table's
read, the worst path of the whole spine while the table sat in the band,
is no longer among the five worst in its clock group, and the generator
needs fewer hold buffers. The repair after the last reroute changed two
cells and added one buffer.

Routing, clock balance and ECO
------------------------------

After detailed routing a scripted stage balances the clock of the top's
boundary registers against the slice registers on their paths (run record
*Boundary clock balance*), and the shared ECO stage then runs on its
output. Sign-off reads the ECO's database. On the final build the ECO
fixed the last hold at the fast corner (+0.049 to +0.074 ns) with 46 cells
and 14 resizes, and routed the 114 touched nets again without a router
violation; there was no load, slew, fanout or antenna fault.

Results
-------

The final build is the committed flow on 4 threads, with the tie cells
shared before repair and the via resistances set as sign-off sets them.
Setup is at the slow corner and hold at the fast one unless noted; all
figures come from our own timing, one corner a session, with wires scaled
to each corner as sign-off scales them.

==========================  ===========  ===========  ===========  ===========
figure                      placement    tree         global       final
                                                      route
==========================  ===========  ===========  ===========  ===========
worst setup slack (slow)    +0.555 ns    +0.619 ns    +0.636 ns    +0.697 ns
worst hold slack (slow)                  +0.234 ns    +0.250 ns    +0.258 ns
worst hold slack (fast)                  +0.075 ns    +0.065 ns    +0.069 ns
TNS                         0            0            0            0
tracks over the reserves                              35 on 13
                                                      edges
router violations                                                  0
==========================  ===========  ===========  ===========  ===========

The placement figure has ideal clocks; its hold (-0.691 ns at the slow
corner) waits for the tree. The typical corner gives +3.148 ns of setup and
+0.162 ns of hold. The final top has 17,754 standard cells
(377,094 um2), 1,094 of them diodes, most at the slice pins, and 438 tie
cells. ``clk_smp`` reaches the top's registers at 1.895 to 2.133 ns at the
slow corner on the flat timing (limit 5.1 ns), and the slices' leaves spread
by 0.099 ns (limit 0.7 ns); ``clk_lnk`` and ``clk_apb`` have 0.008 and
0.010 ns of skew.

Sign-off's gate-level simulation then showed that the scan swap had put
the test enables of the inferred clock gates on ``scan_mode`` (run record
*Top-level sign-off*). With them on ``scan_en`` the top was built again
from synthesis with the same scripts: setup +0.713 ns, hold +0.077 ns at the
fast corner and +3.031 ns of setup at the typical corner, 35 tracks over the
reserves on 12 edges, no router violation, and 18,017 standard cells
(380,247 um2). That build passed sign-off.

Before the rebuild the scan inputs lost their port buffers: repair folded
the stitched chain's buffer on ``scan_in[11]``, which drives a single flop,
into the port, and sign-off's electrical check failed it. The scan input
buffers now stay.

The first full sign-off run of this build failed one check: scan chain 10
(``clk_lnk``) ended on ``u_fifo.g_sync[2].u_sync_wr_gray.meta``, the first
stage of a FIFO synchronizer, which feeds only its second stage and must not
drive ``scan_out[10]``. The stitch moved a first stage away from the chain
end but then followed the same flop, and the FIFO's five Gray synchronizers
sit side by side, so the flop it moved to the end was a first stage too.
The shared stitch now moves the last flop that is no first stage to the
end (here ``u_fifo.g_sync[3].u_sync_wr_gray.q``), and the floorplan check,
which failed on the same end, passes.

Outline for the freeze record
-----------------------------

================================  ==================================================
item                              value and how it follows
================================  ==================================================
slice cells, synthesized          276,194 um2 (18,689 cells)
slice SRAMs                       186,361 um2 (two 256x64)
slice core at 53% starting        1629.60 x 536.76 um: the width holds the two
                                  coefficient SRAMs side by side with their
                                  keep-outs and a 20 um channel of rows, the
                                  height gives (276,194 + 186,361) / 874,704 = 52.9%
slice die                         1639.20 x 551.88 um = 904,642 um2
spine cells, synthesized          269,235 um2 (11,753 cells)
spine SRAMs                       395,612 um2: six 256x16 (345,123) and the
                                  64x64 table (50,489)
die                               3328.32 x 1659.42 um = 5.523 mm2
================================  ==================================================

The die is two slices, their channel and two margins wide (2 x 1639.20 +
29.76 + 2 x 10.08 um), and two slices, the two SRAM rows with their strips,
the band, the APB strip and two margins high, each rounded up to whole rows.
At 53% the spine's cells would need 508,000 um2 of free area; the SRAM rows
alone leave 522,000 um2 beside their SRAMs, so the band's least height of
55 rows sets the outline, and 53% gives the same die. The eight-element die
was 2112.96 x 2744.28 um (5.80 mm2).

Not covered
-----------

The builder's tree lands 0.1 to 0.2 ns off its aim from build to build, and
the balance takes that up after routing; a build that lands further off
would need more rounds. The via resistances are set as sign-off sets them
only in the top's own scripts, so the shared ECO stage still times the top
with the platform's lower values. Release 1.0 sets them in every extraction
(runs/release.rst).
