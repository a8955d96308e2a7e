tutsan-dbf integration notes
============================

``tutsan_dbf`` is handed over as one hard block, with its four beam slices
placed and routed inside it. Its west edge faces the converter block, which
sends the six elements' samples and ``clk_smp``. Its east edge faces the
serializer, which takes the beam words on ``clk_lnk``, and its north edge
carries the APB port of the control processor. From the tile the block needs
these connections, three clocks, three resets, the test pins and the supply.

Outline and pins
----------------

The block is a rectangle. Its size is set at RTL freeze from the measured
areas, as the specification derives it (Floorplan and clocking), and is
recorded in ``runs/rtl_freeze.rst``. The LEF gives it with every pin
position. The block may be placed R0 or mirrored (MX, MY, R180), but never
turned by 90 degrees. Its side pins are on Metal3, which runs horizontally,
and its north pins on Metal2 and Metal4, which run vertically.

=====  ==================================================================  ====================  ========
edge   ports                                                               layer                 pitch
=====  ==================================================================  ====================  ========
west   ``elm_data[95:0]``, ``elm_valid``, ``elm_sync``, ``clk_smp``,       Metal3                1.68 um
       ``rst_smp_n``, ``scan_mode``, ``scan_en``, ``scan_rst_n``,
       ``scan_in[11:0]``, ``scan_out[11:0]``
east   ``lnk_data[31:0]``, ``lnk_tag[3:0]``, ``lnk_valid``, ``clk_lnk``,   Metal3                1.68 um
       ``rst_lnk_n``
north  ``apb_*``, ``clk_apb``, ``rst_apb_n``                               Metal2 and Metal4,    0.96 um
                                                                           in turn
south  none
=====  ==================================================================  ====================  ========

The west pins sit in the middle of the edge, level with the spine's logic
band. Elements 0 to 2 are at the north end of the row, the clock, resets and
test pins in the middle, and elements 3 to 5 at the south end. The east pins
are near the middle of their edge, and the APB pins are centred on the north
edge over the channel between the north slices.

Blockages and keep-outs
-----------------------

The LEF is an abstract that blocks every layer the block uses, Metal1 to
TopMetal2, over the whole outline. The tile can therefore place and route
nothing over the block, and reaches each pin from outside the edge it sits
on. The block asks for no keep-out outside its outline. The tile must leave
its router room in front of the west, east and north pin rows on the pins'
layers. The block's own keep-outs (round its SRAMs and slices, and the
placement blockages in the slice channels) lie inside the outline.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal2 stripes. They
run horizontally across the block, 4.0 um wide, in pairs 4.0 um apart at a
pitch of 75.6 um. No routing layer lies above TopMetal2, so the tile cannot
drop vias onto them. Its grid must join every stripe on TopMetal2 at the
block's west and east edges. Feeding both ends of each stripe keeps the drop
along it to a quarter of that with one end fed.

The block's static IR drop is shared between its levels, as the
specification gives it (Floorplan and clocking, Power grid). The slice's
grid takes 2.0% from its TopMetal1 pins to its cells, and the top's grid
1.0% from the TopMetal2 stripes to the slice pins and its own cells. The
drops add, so together they stay within 3% of each rail. That budget counts
from the stripes. Whatever the tile loses in its own grid, and along the
stripes from the point where it feeds them, comes on top and must fit in the
tile's own budget. The measured drops are in the sign-off runs of the
release (0.024% in the slice and 0.062% at the top, runs/clean_signoff.rst).

Clocks
------

==========  ========  =========  ====================================================
clock       port      rate       source
==========  ========  =========  ====================================================
clk_smp     west      150 MHz    the converter block (137.5 MHz in tiles of the
                                 slower grade)
clk_lnk     east      125 MHz    the serializer, stopped while it retrains
clk_apb     north     50 MHz     the control processor's bus clock, stopped while
                                 the processor idles
==========  ========  =========  ====================================================

The block is signed off at both ``clk_smp`` rates from one layout, so the
same GDS, views and pins serve both speed grades. Only the functional
constraints differ between them. At 150 MHz the four beams fill 100 of the
link's 125 Mwords/s.

``clk_lnk`` and ``clk_apb`` are asynchronous to ``clk_smp`` and to each
other. Every crossing inside the block passes a synchronizer or the output
FIFO, so the tile needs no relation between them.

Inside the block, four stop gates (latch-based clock gates next to the slice
clock pins) derive ``clk_bm0`` to ``clk_bm3`` from ``clk_smp``, one per
slice. The tile supplies ``clk_smp`` alone. The gates open and close with the
``BEAM_EN`` bits of CTRL and are held open while ``scan_mode`` is 1. The
block's SDC defines each beam clock as a generated clock on its gate's
output.

The insertion delay and skew of each clock are budgeted in the
specification (Floorplan and clocking, Clock tree). For ``clk_smp`` they are
measured flat across both levels at the slow and fast corners, in
``runs/flat_timing.rst``. For ``clk_lnk`` and ``clk_apb`` they come from the
top's clock report, ``clocks_slow.txt`` and ``clocks_fast.txt`` in
``build/tutsan_dbf/final/``, which ``make final-top`` writes. The Liberty
views time every port from its clock port, so the insertion delay is part
of their arcs.

Port budgets
------------

Each budget is the time that the outside of the block may take on a path,
counted from the clock edge as it reaches the block's registers (the mean
arrival over that clock's registers). The tile's register at the other end
of such a path should therefore see its clock about as late as the block's
registers do, or the difference comes out of the budget. The minimum is
0 ns on every port, so an input must hold until that edge. The shift
budgets are 40% of the 40 ns shift period.

=====  ===============================================  =========  =====================  ========
edge   ports                                            clock      functional             shift
=====  ===============================================  =========  =====================  ========
west   ``elm_data``, ``elm_valid``, ``elm_sync`` in     clk_smp    2.9 ns                 16 ns
west   ``scan_in[9:0]``, ``scan_en``, ``scan_mode``     clk_smp    1.45 ns (a fifth of    16 ns
       in, ``scan_out[9:0]`` out                                   the period)
west   ``scan_in[10]`` in, ``scan_out[10]`` out         clk_lnk    1.6 ns                 16 ns
west   ``scan_in[11]`` in, ``scan_out[11]`` out         clk_apb    4.0 ns                 16 ns
east   ``lnk_data``, ``lnk_tag``, ``lnk_valid`` out     clk_lnk    3.6 ns                 16 ns
north  ``apb_psel``, ``apb_penable``, ``apb_pwrite``,   clk_apb    10 ns                  16 ns
       ``apb_paddr``, ``apb_pwdata`` in
north  ``apb_prdata``, ``apb_pready``, ``apb_pslverr``  clk_apb    10 ns                  16 ns
       out
=====  ===============================================  =========  =====================  ========

The resets have no budget outside the block. They are asynchronous, and the
block bounds its own paths from each reset pin to one period of the fastest
clock it reaches (one ``clk_smp`` period for ``rst_smp_n``, ``rst_lnk_n``
and ``scan_rst_n``, one ``clk_apb`` period for ``rst_apb_n``, and one shift
period in the shift mode). The tile must give them clean edges.

Resets
------

Each domain has its own reset, asserted low at any time and released
through a two-flop synchronizer on the domain's own clock. The release takes
effect on the second clock edge after it, so the clock must run for a
release to finish. A reset of one domain alone leaves the others running,
and no port accepts a transfer while the logic behind it is in reset. The
specification (Resets) gives the full effect of each.

==============  ====================================  ===========================================
reset           domain                                what the rest of the block sees
==============  ====================================  ===========================================
``rst_smp_n``   ``clk_smp`` logic, the four slices,   samples ignored, APB accesses end with
                the registers                         ``apb_pslverr``, ``lnk_valid`` stays low
                                                      until the FIFO's read side is out of
                                                      reset
``rst_lnk_n``   FIFO read side, link outputs          beams go on, their words are dropped and
                                                      counted while the FIFO's write side is in
                                                      reset, ``lnk_valid`` stays low until the
                                                      read side is out of reset
``rst_apb_n``   APB slave                             registers keep their values, beams go on
==============  ====================================  ===========================================

At power-up the sequence is:

#. Hold ``rst_smp_n``, ``rst_lnk_n`` and ``rst_apb_n`` low, with
   ``scan_mode`` and ``scan_en`` at 0, until all three clocks run.
#. Release the three resets, in any order. After the release of
   ``rst_smp_n`` the stop gates stay open for four cycles, so every slice
   leaves reset with the top.
#. Over APB, load the coefficients (the broadcast window serves all four
   slices), write the track table's bank and then CTRL with ``TRACK_EN``,
   ``BANK`` and ``BEAM_EN``.
#. The converter block sends ``elm_valid`` every fourth ``clk_smp`` cycle
   and ``elm_sync`` once per sync period. The load is carried out in round 0
   of the next sync period. Words leave on the link once 272 samples have
   been written since the release and each enabled slice has rejoined, which
   STATUS shows in ``LOADED`` and ``JOINED``.

After a later ``rst_smp_n`` alone the registers are back at their reset
values, so software repeats the last two steps.

Identification
--------------

Software finds out which block it is driving by reading IDENT at 0x000C,
once ``rst_smp_n`` has been released. The interface document (Register map)
lists its fields and what the earlier releases answer there. A driver
should first check the block code, then take the number of element paths
and beams from the register rather than assume them, because they set the
track table's rows (row ``6b + e`` of a bank at six elements) and which
slices' coefficient windows exist. The major and minor revision tell the
driver which release it is driving.

The revision byte is changed by metal alone. Its eight bits come from one
tie-high and one tie-low cell, each bit through its own multiplexer, and a
new revision only changes which tie each multiplexer's data pin is wired
to. Such a revision keeps every cell and its placement, the pins and the
outline, so the tile's layout around the block stays as it is.

Scan
----

The test pins are ``scan_mode``, ``scan_en``, ``scan_rst_n``,
``scan_in[11:0]`` and ``scan_out[11:0]``, all on the west edge. There are
twelve chains, each in one clock domain. Their lengths are measured after
layout and recorded in ``runs/scan_shift.rst``.

=========  ===============================================  ===========================
chains     ports                                            clock
=========  ===============================================  ===========================
0 to 7     ``scan_in[7:0]``, ``scan_out[7:0]``, two per     ``clk_smp`` through slice
           slice (slice ``k`` has chains ``2k`` and           ``k``'s stop gate
           ``2k + 1``)
8, 9       ``scan_in[9:8]``, ``scan_out[9:8]``               ``clk_smp``
10         ``scan_in[10]``, ``scan_out[10]``                 ``clk_lnk``
11         ``scan_in[11]``, ``scan_out[11]``                 ``clk_apb``
=========  ===============================================  ===========================

To shift:

#. Set ``scan_mode`` and ``scan_en`` to 1. The stop gates open, and every
   flop, the reset synchronizers' own flops included, takes its reset from
   ``scan_rst_n``.
#. Run ``clk_smp``, ``clk_lnk`` and ``clk_apb`` at 25 MHz.
#. Pulse ``scan_rst_n`` low, then hold it high for the whole shift.
#. Shift. Each chain shows its first bit at its ``scan_out`` after as many
   edges as it has flops, so a tester pads the shorter chains.

The functional resets may move during shift, because no flop takes its
reset from them while ``scan_mode`` is 1. Only shift is timed and simulated.
Capture (``scan_en`` at 0 with ``scan_mode`` at 1) is neither timed nor
exercised.

Stopping and restarting clocks
------------------------------

Every stop below may fall at any phase of the clock.

* A slice is stopped by clearing its ``BEAM_EN`` bit and restarted by setting
  it. It rejoins at a sync pulse and sends again within two sync periods,
  with its latency unchanged. Output ``k`` of beam ``b`` is written to the
  FIFO in cycle ``6k + L + b`` after a restart as before it (specification,
  Latency). No gated pulse is shorter than 45% of a ``clk_smp`` period.
* ``clk_lnk`` may stop for any time. The beams go on, and the FIFO takes
  their words until its 16 entries are full. Later words are dropped, counted
  in DROP_COUNT and flagged in ``FIFO_DROP``, and each beam's next word
  carries the gap flag. With all four beams running, an empty FIFO fills in
  24 ``clk_smp`` cycles (175 ns). When the clock returns, the link sends the
  held words one per cycle. A link reset released, or ``rst_smp_n``
  asserted, while the clock is stopped can keep the FIFO's write side in
  reset until the clock returns, and the words of that time are then dropped
  and counted, not held.
* ``clk_apb`` may stop between APB transfers, as when the processor idles.
  The registers live in ``clk_smp`` and go on working. A stop inside a
  transfer is not covered by the testbench.
* ``clk_smp`` runs whenever the block is in use. The block stops its slices'
  branches itself.

The four-state run that shows these is recorded in ``runs/four_state.rst``.

Idle power
----------

Idle is every beam stopped with tracking on and the link idle (CTRL = 0x10),
as the specification defines it (Idle power), which also gives its limit
against four-beam power. ``runs/idle_power.rst`` gives the standard-cell
power of both cases in mW at the typical corner with extracted parasitics,
the SRAMs' power beside them, and the ratio.

Hand-off files
--------------

``make handoff`` writes the hand-off into ``build/handoff/``, one folder for
each level (``dbf_slice`` and ``tutsan_dbf``). The top is the released one,
which from release 1.2 is the top after the identification register's ECO.
The views that it writes from the final databases are kept in
``build/handoff_views/`` and made again when a database changes. ``make
all`` builds both levels and the ECO and ends with it.

===========  ===================================  ==========================================
view         format                               for each level
===========  ===================================  ==========================================
layout       GDS                                  one, the top's with the slices merged in
abstract     LEF                                  one, with each pin's antenna figures
timing       Liberty                              slow (1.08 V, 125 C), typ (1.20 V, 25 C)
                                                  and fast (1.32 V, -40 C)
netlist      Verilog                              one, the top's instantiating ``dbf_slice``
parasitics   SPEF                                 slow (maximum RC), typ and fast (minimum
                                                  RC)
constraints  SDC                                  ``func_150`` and ``func_137`` (the functional
                                                  mode at 150 and 137.5 MHz) and ``shift``
===========  ===================================  ==========================================

The abstract of each level states, for every signal pin, the gate area
behind an input, the diffusion area behind an output or behind an input
with a diode inside, and the ratio already gathered inside the block
(``ANTENNAMAXAREACAR``), so that the tile's antenna repair can judge its
nets into the block by them. The build checks the gate and diffusion
figures against the routed layout. The SPEF and the Liberty views are
extracted with the technology LEF's via resistance, as sign-off extracts.

A manifest in ``build/handoff/`` names every file with its level, its corner
or mode, its SHA-256, the final folder that the level came from, and the
commit that it was built from. The top's netlist and SPEF
cover the top's own cells and nets. For a flat gate-level simulation or
timing run, the slice's netlist and SPEF go into each of the four slice
instances, as ``runs/flat_timing.rst`` does it.
