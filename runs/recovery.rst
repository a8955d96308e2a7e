Release 1.1: area and power recovery
====================================

Release 1.1 takes cells and power out of release 1.0 at their causes, with
the same RTL, function, latency, modes, corners and targets. The causes
come from the baseline record (runs/baseline_1_0.rst), and each lever below
was judged on the build that added it. The builds are named by the commit
whose flow they ran. Figures of the release itself come from its clean run
(runs/clean_signoff.rst).

==========================  =========================================================
build                       what it holds
==========================  =========================================================
release 1.0                 the clean run of ``e7eb5d1``
gating trial                the slice of ``3b95a85`` (clock gating alone), to the tree
``9ffffb4``                 gating, tree cells of drive 4 and more, timed placement
                            without its trial buffers, the slice's scan pins free,
                            the top's ECO in two rounds
``a67dcf3``                 the above, the SRAM clocks scheduled early at both
                            levels, and the top's balance with strong cells and the
                            earlier stage
==========================  =========================================================

Each build was made with ``make`` in a folder of its own; where a build
started from a copy of an earlier one, the stages whose inputs had not
changed stayed, as ``make`` decides by content. The lever figures are the
flow's own final reports (``final/timing_*.txt``, ``final/gated_*.txt``,
``final/boundary_*.txt``), ``make cell-counts``' class table of the final
DEF, ``make power-idle`` and ``make baseline-power``, and, where named, the
flat timing. The steps of ``9ffffb4`` after the gating trial (tree cells,
placement buffers, scan pins) were judged together on that build, each with
the figures of its own stage that the sections below give; the power,
boundary and idle figures of those steps are the build's.

Cells by class
--------------

==========================  ==========  ==========  ==========  ==========  ==========  ==========
class                       slice 1.0   slice       slice       top 1.0     top         top
                                        9ffffb4     a67dcf3                 9ffffb4     a67dcf3
==========================  ==========  ==========  ==========  ==========  ==========  ==========
logic                       15,022      11,034      11,124      6,670       6,673       6,795
flops                       2,617       2,617       2,617       3,800       3,800       3,800
clock gates                 0           261         261         435         435         435
tree buffers and inverters  504         770         768         1,192       1,259       1,308
repair and hold buffers     3,141       2,888       2,401       3,779       3,801       3,597
scan buffers                67          178         166         348         327         335
ties                        407         403         403         437         441         441
antenna diodes              47          61          62          235         174         171
placed                      21,805      18,212      17,802      16,896      16,910      16,882
cell area, um2              341,844     321,067     317,743     372,776     372,784     372,873
==========================  ==========  ==========  ==========  ==========  ==========  ==========

The block: 104,116 placed cells in release 1.0, 89,758 at ``9ffffb4`` and
88,090 at ``a67dcf3`` (4 x 17,802 + 16,882), against at most 91,000. Cell
area 1,740,152 um2, then 1,656,052 and 1,643,845 um2. The top's cell area
is the final database's area less the four slices' outlines and its seven
SRAMs.

Timing and power by build
-------------------------

=======================================  ===============  ===============  ===============
figure                                   release 1.0      ``9ffffb4``      ``a67dcf3``
=======================================  ===============  ===============  ===============
slice setup slow / hold fast (flow), ns  +0.220 / +0.115  +0.215 / +0.117  +0.229 / +0.125
slice hold slow (flow), ns               +0.345           +0.384           +0.331
top setup slow / hold fast (flow), ns    +0.740 / +0.103  +0.639 / +0.106  +1.075 / +0.084
top hold slow (flow), ns                 +0.261           +0.292           +0.250
boundary pairs, slow / fast (flow), ns   0.089 / 0.050    0.133 / 0.057    0.096 / 0.046
boundary pairs, slow (flat timing), ns   0.110            0.150 (fails)    see below
four-beam standard-cell power, mW        120.957          95.770           95.567
idle standard-cell power, mW             13.052           13.544           13.357
idle against four-beam                   10.79%           14.14%           13.98%
=======================================  ===============  ===============  ===============

Power is that of ``make power-idle`` at the typical corner, on the block's
gate netlist with both levels' extracted SPEF (runs/idle_power.rst). With
the slice of ``9ffffb4`` in release 1.0's top it read 95.216 mW four-beam
and 13.052 mW idle (13.71%): the slice levers alone cut 25.7 mW, and the
top built against the new slice gave back about 0.5 mW.

The levers
----------

Slice clock gating (review rows P5 and P1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice had no clock gate: every register that loads at the sample rate,
the output rate or in its element's slot held its value through a
multiplexer while its clock toggled every cycle. The trial turned inferred
gating on in the slice's synthesis alone (the latch-based gate with test
enable, ``sg13g2_slgcp_1``, whose test enable the scan swap puts on
``scan_en``) and left the registers behind the output pins (``bm_data``,
``bm_valid``, ``cfg_rdata``, ``cfg_done``, ``cfg_ready``) ungated; the
input registers load every cycle and have no enable.

With the committed constraints synthesis took only 28 gates for 212 bits,
and kept every multiplexer: the registers' clear comes out of the reset
synchronizer behind the ``scan_mode`` multiplexer, and the tool takes no
enable from a register whose clear is neither a port nor timed. The slice
therefore synthesizes from a copy of its constraints that gives the reset
and ``scan_mode`` a clocked input delay in place of the reset's bound and
hold exception, as the top has done since release 1.0
(tools/README.rst). Layout and sign-off read the committed constraints.

==============================  ===============  ===============
gating trial, slice             release 1.0      gated
==============================  ===============  ===============
clock gates (bits behind them)  0                261 (2,012)
synthesized cells               18,691           14,563
synthesized area, um2           462,555          434,768
placed cells                    21,075           16,906
cells at the tree               21,507           18,059
tree cells                      504              818
setup slow at placement / tree  +0.156 / +0.426  +0.300 / +0.324
hold fast at the tree           +0.101           +0.100
==============================  ===============  ===============

The message of the gating commit (``3b95a85``) quotes 14,398 cells and
433,222 um2: that synthesis still gated the registers behind the output
pins; the table is the committed one's.

The saving at placement, 4,169 cells, is twice the estimate of about 2,000
a slice: the synthesized netlist lost 4,128 cells, most of them the hold
multiplexers of the history and coefficient registers, 261 gates included.
The tree then grew by 314 cells, an inverter behind each gate and a few
more. The outline shrinks with the cells at the
same 53% starting utilization, from 1639.20 x 551.88 um to 1639.20 x
521.64 um, and the top follows (3328.32 x 1598.94 um).

The tree builder put each gate behind one inverter, 230 of them of drive 1
and 30 of drive 2, and balanced gated against free registers far better
than the architecture feared. Clock latency by group, final database of
``a67dcf3``, mean of early and late arrival, ns
(``final/gated_slow.txt``, ``final/gated_fast.txt``):

=====================  =========  ====================  ====================
group                  registers  slow: min, mean, max  fast: min, mean, max
=====================  =========  ====================  ====================
at the slice pins      250        1.289, 1.351, 1.431   0.572, 0.594, 0.621
free, not at the pins  355        1.304, 1.359, 1.397   0.574, 0.597, 0.610
behind clock gates     2,012      1.315, 1.347, 1.400   0.579, 0.596, 0.618
=====================  =========  ====================  ====================

Gated against pin registers: -0.004 ns slow, +0.002 ns fast. The same split
runs after the tree (``cts_gated_*.txt``) and stops the flow if the gated
mean moves more than 0.05 ns from the pin registers'. No register at a pin
is behind a gate, which the report also checks. So the gated branches
needed no trims of their own. The enables are timed against each gate's own
clock by the flow and by sign-off's gating checks.

Clock cells of drive 4 and more (P3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 had drive-1 and drive-2 cells on the clock nets of both levels:
5 ``inv_1``, 17 ``inv_2``, 4 ``buf_2`` and a ``buf_1`` in the slice's tree,
and 10 ``inv_2`` and 6 ``buf_2`` at the top, put there by the top's balance
trims. The slice's tree builder now takes the top's cell list (buffers and
inverters of drive 4, 8 and 16), also behind each gate, and the top's
balance resizes and inserts only among those. ``make clock-cells-check``
lists every driver of a clock net in both final DEFs and fails on a buffer
or inverter under drive 4; the release 1.0 build fails it with 16, and a
self-test on a slice with one tree inverter made drive 2 fails too. The
gates themselves exist in drive 1 only, and each drives a strong inverter.

Timed placement without its trial buffers (layout-added cells)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The baseline found that timed global placement kept the buffers of its two
trial repairs: 2,194 ``rebuffer`` cells in each slice and 2,858 at the top,
added with slack in hand. Both levels now keep none
(``GPL_KEEP_OVERFLOW = 0``); the repair after placement and the repair
after the tree buffer what misses. The slice's placement went from 16,906
to 16,477 cells (its repair added 1,007 fanout, load and length buffers in
place of the rebuffers), and after the tree the slice's repair added 859
rebuffers where release 1.0 had 2,212 in the final slice. The price is
that the placed slice misses setup on its own (-1.230 ns at the slow corner
with ideal clocks in the release build, runs/runs.csv), which the repair
after the tree takes to +0.426 ns. At the top the
repair after placement put back about as many as were dropped (16,896 to
16,910 final), the same that the baseline's removal check had shown.

The slice's scan pins free in the layout (P2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's constraints held ``scan_en`` and ``scan_mode`` at 0 in the
layout too, so no repair saw a shift path. With gated branches a chain step
runs between registers of different latency. The constraints now leave both
free when the layout flow sets ``SCAN_PORTS_FREE``, as the top's do, and
give them the data inputs' share of the period; sign-off holds them by case
analysis in each mode. The slice's sign-off then judges shift hold at the
fast corner with the rest: every slack item passed in both modes at
``a67dcf3`` and in the release run (runs/clean_signoff.rst).

The SRAM clocks scheduled early (layout-added cells)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold on the SRAM inputs took 268 delay cells a slice and 320 at the top
(baseline), while those inputs had 4.6 to 6.5 ns of setup slack at the slow
corner and the slice's slowest path was the coefficient read into
``u_ctrl.cfg_rdata`` (+0.215 ns). After the tree, each SRAM clock pin now
moves up the tree to the nearest net of its polarity whose clock arrives
0.5 ns earlier at the slow corner and that has room under the fanout limit
(``flow/common/backend/early_macro_clock.tcl``); a branch left without a
load goes. At ``a67dcf3`` the two coefficient SRAMs' clock pins moved
from 1.35 to 0.76 ns and the top's 13 SRAM clock pins from 1.93 to 2.08 ns
to 1.32 to 1.55 ns (slow corner, placement wires).

Slice: hold buffers 497 to 324, rebuffers 859 to 754, placed cells 18,212
to 17,802, setup +0.215 to +0.229 ns, hold at the fast corner +0.117 to
+0.125 ns. Top: repair and hold buffers 3,801 to 3,597. Four-beam power
95.770 to 95.567 mW, idle 13.544 to 13.357 mW.

The top's boundary balance (P3, P1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the gated slice the top's boundary pairs came out worse. At
``9ffffb4`` the balance stopped at 0.134 ns on the flow's estimate, and the
flat timing read 0.150 ns at the slow corner, at the 0.15 ns limit, which
it failed. The latest pairs were delay-line registers behind the top's own
drive-1 gates, and the balance can only delay a leaf, by a stronger driver
or one buffer more. It may now also move a late branch one stage earlier:
the cell at the head of the leaf's branch, or behind a gate the gate
itself, takes its clock from above the buffer that drives it, judged on
every boundary leaf below it. With that, strong cells only and the early
SRAM clocks, ``a67dcf3`` ends at -0.096 to +0.069 ns at the slow corner and
-0.046 to +0.013 ns at the fast corner on the flow's estimate. Its sign-off
passed at both levels, but its flat timing stopped before timing anything:
two leaf inverters of the top drove nets without a load and without
parasitics, because a move had taken a trim buffer, their only load, up
the tree. A move that would leave a net without a load is no longer taken;
the release build's figures follow in runs/flat_timing.rst.

Tried and not kept:

- The slice view for the top's tree builder aimed 4% early, so that the
  builder would put the top's registers before the slice registers and
  leave the balance room to delay them (the routed tree reads some 4% later
  than the builder's estimate). The builder padded the slice clock pins
  instead (0.741 to 1.037 ns) and the pairs at the tree went to +0.011 to
  +0.212 ns. Withdrawn.
- A trim of the slice's pin-register leaves after the slice's tree, towards
  their median at both corners: 24 of 50 leaves resized, the spread of the
  final slice's pin registers at the slow corner went from 0.142 to 0.124
  ns, but the top's tree then read its pairs up to 0.261 ns late, over the
  tree stage's 0.25 ns check. Withdrawn.
- The top without its early SRAM clocks and without the earlier stage, on
  the same slice: 0.149 ns at the slow corner (flow), against 0.112 ns
  with the early SRAM clocks alone.

Idle power after each lever (P4)
--------------------------------

The idle ratio was read after each lever (table above): 10.79%, 13.71% with
the new slice alone, 14.14% and 13.98%. Idle power comes almost all from the
top (13.341 of 13.357 mW at ``a67dcf3``; a stopped slice takes 4 uW of
leakage): the track generator 4.65 mW, the clock tree 4.41 mW, the clock
gates 1.25 mW and the delay lines 1.15 mW. None of the levers touches the
idle side. Four-beam power would have to fall below 89.0 mW (13.357 /
0.15) for the ratio to pass 15%; the levers took it to 95.567 mW, 20.99%
below release 1.0, so no idle-side lever was needed. By group, mW:

=============  ===================  ==============  ===================  ==============
group          four-beam, 1.0       idle, 1.0       four-beam, a67dcf3   idle, a67dcf3
=============  ===================  ==============  ===================  ==============
sequential     51.543               5.131           33.188               5.120
combinational  41.218               2.533           35.689               2.494
clock          28.196               5.389           26.690               5.743
=============  ===================  ==============  ===================  ==============

The clock group includes the gates. Idle clock power rose by 0.35 mW with
the top's new tree; we did not trace it further.

Each running slice takes 18.9 mW (25.4 in release 1.0): interpolators 7.91,
clock tree 3.88, rotators 4.19, clock gates 1.21, input registers 0.76 mW.
The top takes 19.83 mW with four beams.

Interpolator 0 (H4)
-------------------

In release 1.0 interpolator 0's history registers sat at x = 1,184 to 1,393
um, among interpolators 3 to 5 and next to the slice pins (all slice pins lie
at x = 1,479 to 1,633 um, facing the die centre), while its coefficient,
tap and accumulator registers sat at 330 to 480 um, under coefficient SRAM
0, which serves it. Its samples enter at the pins, its coefficients come
from SRAM 0 at the left, and its products go to rotator 0 at the left too.
What pulled the history to the pins was its enable: each of the 128 history
bits held its value through a multiplexer selected by ``push``, the sample
valid of its element from the input register at the pins, and timed
placement kept buffers along that net. With gating, ``push`` drives 16
gate enables instead, and without the trial buffers the history follows its
taps: interpolator 0's history now lies at 360 to 559 um, with its
coefficient register at 45 to 525 um, beside interpolators 1 and 2. The
samples of elements 0 to 2 now cross the slice once, from the pins to the
input registers at the left, within the input's share of the period.

============  ==================  ==================
interp 0      release 1.0, um     ``a67dcf3``, um
============  ==================  ==================
history       1,184 to 1,393      360 to 559
coef          362 to 480          45 to 525
acc_i         329 to 449          454 to 526
============  ==================  ==================

The layout picture of the release build shows the six groups in their
colours (doc/images/routed_slice.png).
