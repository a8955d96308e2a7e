Beam slice at six elements: floorplan to routed views
=====================================================

The six-element slice was taken from synthesis to its routed views with
``make final-slice slice-routed-views``, on 6 threads throughout. The whole
run, from synthesis to the three timing views, takes under a minute, so each
change below was tried in a full run rather than judged at one stage. The
figures are from the last run (run B) unless a row names another.

Stages
------

Setup is at the slow corner and hold at each corner, with the committed
functional constraints read behind the tree. The tree and global route rows
use the router's own wire estimates. The routed, ECO and final rows use
extracted wires with the capacitance scaled as sign-off scales it (1.12 at
the slow corner, 0.88 at the fast one). Every slack is the signed worst
slack, and TNS was 0 at every stage behind the tree.

=============  =======  ==========  =======  ==========  ==========  ========
stage          cells    cell area   setup    hold slow   hold fast   overflow
               (count)  (um2)       (ns)     (ns)        (ns)        (tracks)
=============  =======  ==========  =======  ==========  ==========  ========
placed         21,073   333,265     +0.156   -0.512      --          --
clock tree     21,505   340,367     +0.426   +0.242      +0.101      --
global route   21,635   340,621     +0.467   +0.223      +0.101      0
routed         21,659   340,752     +0.237   --          +0.055      --
ECO, final     21,793   341,755     +0.236   +0.372      +0.113      --
=============  =======  ==========  =======  ==========  ==========  ========

The tree has 504 buffers over 2,619 sinks, a latency of 1.284 to 1.341 ns and
a skew of 57 ps as built. Repair behind the tree added 388 buffers and 295
hold buffers, and 58 more hold buffers at global route. The first global
route left 2,482 tracks over the adjusted capacity on 959 edges, and the
reroutes cleared all of them. The detailed router ended with no violations,
1,032,704 um of wire and 160,184 vias. Antenna repair put in 23 diodes at
global route, and the detailed router bridged 59 more nets and added 2
diodes.

The ECO found hold 0.055 ns at the fast corner on an SRAM input and setup
0.237 ns, against the 0.08 ns that it keeps in hand::

    eco: before: setup 0.237, hold 0.055, slew 0, capacitance 0, fanout 0, antennas 0
    eco: 134 cells added, 0 removed, 54 resized, 0 moved; 353 nets touched, 107 of them unwired
    eco: after: setup 0.236, hold 0.113, slew 0, capacitance 0, fanout 0, antennas 0
    eco: router violations 0

Run again on its own output, it found nothing to fix and passed the
database on unchanged (byte for byte).

Floorplan
---------

The two coefficient SRAMs stand side by side against the top edge, each over
the band where its three interpolators lie, so no SRAM stands in front of
another's pins and no wire runs round an SRAM. This makes the core as wide as
the two SRAMs with their keep-outs (about 1610 um), and 53% utilization then
gives a height of about 540 um.

**Run A** had the SRAMs 40 um apart, with only their two keep-outs between
them. It routed cleanly and met timing, but the floorplan check read 71.7%
starting utilization and 80.5% placed, and sign-off gave 81.8%. Both take
the core from the rows' outline, and the rows ended at the SRAMs' keep-outs,
141 um below the top edge, over the whole width.

**Run B** adds a 20 um channel of rows between the keep-outs, which runs up to
the top edge. The floorplan check then passes at 52.9%, and the core is 20 um
wider and 7.6 um lower.

We also tried to hold interpolators 0 to 2 to the band below SRAM 0 and 3 to 5
to the band below SRAM 1 with placement regions. The placer closes a region
that holds cells to all other cells, so with the two bands covering the
logic area, global placement found no room for the rest and stopped. We
dropped the regions. Without them the placer puts the sample history of
interpolator 0 (128 flops) in the right half, near the sample pins, while its
coefficient register and accumulator sit below SRAM 0. Every other
interpolator lies wholly below its own SRAM.

========================  ==========  ==========  ==========  ==========
run                       start util  setup       hold fast   sign-off
                          (check)     (ns)        (ns)        setup (ns)
========================  ==========  ==========  ==========  ==========
A: keep-outs only         71.7%       +0.190      +0.112      +0.287
B: 20 um channel          52.9%       +0.236      +0.113      +0.317
regions for the bands     stopped     --          --          --
========================  ==========  ==========  ==========  ==========

Ties
----

The eight-element slice held 882 tie cells, one for each of its 412 constant
SRAM pins and the rest on flops without a reset. At six elements the flow's
own repair left 772 after placement, again one for each of the 412 SRAM pins.
``flow/common/ties.tcl`` now runs after the placement repair and builds the
ties again, at most 8 loads each within 50 um, with an SRAM's pins grouped
along its pin edge and each tie placed just outside the keep-out below its
group. In run A without dont_touch, the clock tree step split the SRAM ties
again into one for each pin, and the final slice had 756. With the new ties under
dont_touch the final slice has 407.

==============================  ================  ================
ties                            before (flow's)   after (shared)
==============================  ================  ================
on the 412 SRAM pins            412               64
on flops and other cells        360               343
total                           772               407
eight-element slice, total      882               --
==============================  ================  ================

On the final slice the farthest load of a tie is 35 um away on average and
64 um at most, for a group of SRAM pins seen from outside the keep-out. The
flow's own ties on the eight-element slice had 30 um and 79 um.

Stage table
-----------

``runs/runs.csv`` used to show 0.000 as WNS for every stage that met setup.
The placement report printed the worst negative slack, which is 0 whenever
timing is met, and the Makefile showed those lines. The stage reports now end
with a summary of signed figures (``wns`` and ``whs`` for the worst setup and
hold slack, ``tns`` and ``ths`` for the totals), and the new rows of the
run table take them from there::

    slow: summary
    slow: wns +0.236
    slow: tns +0.000
    slow: whs +0.372
    slow: ths +0.000

Timing views
------------

Each corner's view is written in a run of its own, with only that corner's
libraries loaded, from the functional constraints without their
``set_driving_cell`` lines, and with the wires scaled to that corner. The
clock-to-output delay of ``bm_valid`` in each view (first table entry, least
slew and load) stands next to the same path timed on the routed slice at that
corner (clock pin to port, falling output, with the 20 fF port load and the
early derate):

==========  ===========  ==============
corner      view         routed slice
==========  ===========  ==============
slow        1.770 ns     1.881 ns
typical     1.082 ns     1.147 ns
fast        0.706 ns     0.743 ns
==========  ===========  ==============

The fast view is within 40 ps of the fast timing and far from the slow
figure, and the median over all 69 outputs is 0.39 of the slow view.

``check_views.py`` fails a set of views where any output is not fastest in
the fast view, or where the fast view reaches 0.8 of the slow one. ``make
views-check-selftest`` gives it the slow view as the fast one and sees it
fail.

Open and unchecked
------------------

* The shared ties run up to 50 um along the SRAMs' pin rows, beside their
  data wires, where coupling could disturb a constant input such as the
  BIST enable. We did not analyse crosstalk on these nets.
* The ECO times the functional mode only. Sign-off's shift mode gave the same
  worst hold as the functional mode, on the same endpoint.
* The views still come from the kit's single extraction model, scaled by a
  constant factor at each corner.
