Top level from placement to GDS
===============================

The top was taken from its placed database through the clock trees, global
and detailed routing, fill and the GDS merge, with the routed slice's
abstract and timing views (internal ``clk_bm`` latency 1.58 to 1.89 ns at
the slow corner) and the routed slice's GDS merged. Each stage is a make
target (``cts-top``, ``grt-top``, ``route-top``, ``final-top``) on 4 threads.
The tree took 13 s, global routing 28 s, detailed routing 12 s and the
GDS merge 10 s.

Results
-------

Setup is at the slow corner, hold at the fast one unless noted. The tree and
global-route figures use the router's estimates, the final ones our own
extraction, one corner per session.

==========================  ===========  ===========  ===========
figure                      tree         global       final
                                         route
==========================  ===========  ===========  ===========
worst setup slack (slow)    +0.517 ns    +0.430 ns    +0.441 ns
worst hold slack (slow)     +0.201 ns    +0.176 ns    +0.160 ns
worst hold slack (fast)     +0.100 ns    +0.096 ns    +0.055 ns
TNS                         0            0            0
cells (no fill)             20,679       22,095       22,098
cell area                   452,461 um2  463,447 um2  463,463 um2
router violations                                     0
==========================  ===========  ===========  ===========

The typical corner gives +2.286 ns of setup and +0.124 ns of hold. The
cells include 1,182 diodes, 1,176 of them at the slice pins.

Clocks from ``clock_report.tcl`` on the final database, with the slices'
leaves taken as their clock pin's arrival plus the view's min and max
``clock_tree_path`` at the pin's slew:

================================  ==========  ==========  ==========
figure                            slow        fast        limit
================================  ==========  ==========  ==========
``clk_smp`` insertion delay       2.716 ns    1.167 ns    5.1 ns
``clk_smp`` skew across slices    0.143 ns    0.051 ns    0.7 ns
``clk_smp`` top registers         2.483 to    1.065 to
                                  2.716 ns    1.167 ns
``clk_lnk`` insertion, skew       0.386,      0.164,      2.7, 0.5 ns
                                  0.006 ns    0.002 ns
``clk_apb`` insertion, skew       0.660,      0.306,      2.7, 0.5 ns
                                  0.005 ns    0.003 ns
================================  ==========  ==========  ==========

This is only partly flat. The slices count by their views, so the skew
across them is each view's spread between min and max latency plus the
spread of the four pins, not the arrival at each slice register. The
boundary check (``boundary_latency.tcl``) puts the 4 x 289 boundary
registers from -0.109 to +0.002 ns of the slices' latest leaves at the slow
corner and from -0.026 to +0.044 ns at the fast corner (limit 0.15 ns).

What changed and why
--------------------

The first global route overflowed its reserves by 3,988 tracks, 3,037 of
them on Metal2 and nearly all in the north slice channel, where the 87 APB
wires run 1 mm down a 29.76 um gap. The rows that the floorplan left in the
channels carried a via stack from Metal1 to TopMetal1 on every row, and the
Metal2 reserve of 0.65 is meant for pin access in the rows. We now remove
the rows that lie inside a channel and give Metal2 a reserve of 0.15 there
(0.65 elsewhere, as a region cut on top of a 0.15 layer value).

The overflow then sat in the band's centre, mostly on Metal3, at the west
end of the table SRAM. That SRAM blocks Metal1 to Metal4 over 784 um of the
band, so every vertical net across it runs round its west or east end.
Cutting the Metal3 reserve from 0.5 to 0.35 took the overflow from 3,459 to
718 tracks. It also showed that the reroutes which clear congestion come
after the flow's repair on global routes and can send a net round the SRAM
(a ``nand3_1`` driving 0.257 pF, -0.675 ns). A second repair after the last
reroute cured it.

The final report stopped on VDD with ``PSM-0069``. The slices block
TopMetal1, so the TopMetal2 stripes over the north slices and the rows of
the APB strip above them had no way to the spine's grid:

::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with
   68 cell and 2 block pins. The largest: (10.080, 2716.000) - (2102.880,
   2732.940) um, 68 cell and 0 block pins, with a port; ...

This was already in the placed database. A TopMetal1 pair down the middle of
the channels now joins both parts to the spine.

The tree builder puts the top's registers up to 0.15 ns after the slices'
latest leaves at the slow corner, which just failed the boundary check on one
placement. A ``sg13g2_buf_2`` in front of each slice clock pin, added after
the tree, moves the leaves about 0.15 ns later at the slow corner and
0.05 ns at the fast one.

The first sign-off run found ``rebuffer6070`` driving 314.6 fF against a
limit of 300 fF, on a net that runs round the table SRAM. Repair on global
routes now keeps 10% of each load and slew limit in hand, which was not
enough. Sign-off times the slow corner at 1.12 times the nominal
capacitance, and three pins are still over (worst ``rebuffer6027/X`` at
322.4 fF).

=============================  ============================  ============================
change                         before                        after
=============================  ============================  ============================
channel rows and Metal2        3,988 tracks over, in the     channel clear
reserve                        north channel
Metal3 reserve 0.35            3,459 tracks over             718 tracks over
repair after the last reroute  -0.675 ns at global route     -0.016 ns
channel supply pair            VDD in three parts            one part, grid check passes
slice clock buffers            +0.046 to +0.153 ns (fails)   -0.109 to +0.002 ns
10% load and slew margin       1 pin over, 314.6 fF          3 pins over, 322.4 fF
=============================  ============================  ============================

The last global route is 418 tracks over its reserves on 238 gcell edges,
and none over the real track count (``GRT-9010 ... all have free tracks``).
Detailed routing finished clean, so the reserves were left as they are.

Sign-off
--------

The full sign-off run on the final database failed on the items in the
table, all listed in the pending file. LVS, grid, drop, routing, antennas,
clocks, slack, power and gate simulation passed, and DRC had not finished
when this was written. A run without the decks on the database before the
10% margin gave +0.177 ns of setup slack at the slow corner, +0.034 ns of
hold slack at the fast one and a drop of 0.056%, with the slice timed by its
views.

=============  ===========================================================
check          what failed
=============  ===========================================================
structure      ``apb_penable`` is never read
crossings      684 crossings without a ``[[crossing]]`` entry
equiv, rtl     registers behind the 523 inferred clock gates, whose test
               enable the scan swap puts on ``scan_mode``, which the check
               leaves free
electrical     3 pins over 300 fF at the slow corner (322.4 fF worst)
mutants        25 of 30 caught (83.3%)
levels         the slice has no full run of its own yet
record         no ``tutsan_dbf`` row in the sign-off record
=============  ===========================================================

Open
----

The table SRAM should move to the bottom or top edge of the band, so that
it no longer splits the band's east half. That is a floorplan change.
The stricter antenna deck for block pins was not run on the GDS. Repair on
global routes needs a larger load margin (about 20%, against the 12% that
sign-off adds at the slow corner) to clear the three pins over 300 fF.
