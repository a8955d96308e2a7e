Release 1.0 baseline: layout-added cells and power by cause
===========================================================

The block places 104,116 cells (four slices of 21,805 and a top of 16,896)
against about 91,000 planned, and its standard cells take 120.96 mW with
four beams tracking. The next release recovers area and power, and this
record is the baseline that its figures are compared against. It splits the
cells that the layout added to each level by the stage and the repair that
added them and by what they drive, and it splits the power of the idle-power
runs by group, slice, unit and kind of cell. Every figure comes from the
clean build of ``e7eb5d1`` (release 1.0). Nothing was built again for it.

Method
------

A cell is layout-added when its name is in the final DEF of its level and
not in the synthesized netlist of that level. Fill, decap and tap cells and
the macros are left out. ``scripts/cell_origin.tcl`` lists the instances of
every saved database of a level, and ``scripts/added_cells.py`` takes the
first database that holds a name as the stage that added it. Besides the
stage databases of the build (``place``, ``cts``, ``grt``, ``route``,
``balance`` at the top, ``eco``) we read three of the placement flow's own
results, so that the placement stage splits into floorplan, global placement
(with the port buffers and the scan trees) and resize.

The kind of a cell comes from its name (``rebuffer``, ``hold``, ``fanout``,
``input``, ``output``, ``load_slew``, ``clkbuf``, ``scan_``, ``tie_``,
``ANTENNA``). For every buffer and inverter in the class "repair and hold
buffers" the script follows the chain of such buffers forward to the pins it
finally drives and backward to the cell that drives the chain. A buffer
whose final loads fall into more than one class counts as "several". Units
are read from the load names. Synthesis flattened both levels and kept unit
names on flops only, so a numbered cell takes the unit that most of its
loads have. The class table is that of ``flow/common/backend/cell_counts.py
classes``, and it matches the README's Targets table (21,805 and 16,896).

The power split reads the same netlists, parasitics and activity files as
``make power-idle`` and sets up the same session (``scripts/power_split.tcl``
follows ``scripts/idle_power.tcl``). It then asks for the power of every
leaf cell at the typical corner and sums it by slice, by unit and by kind.
A run fails unless the leaf sum equals the report's standard-cell groups and
the recorded figure of the idle-power run to within 0.1%.

Commands
--------

The targets read a build and write only into ``BASELINE``::

    make baseline BUILD=<clean build> BASELINE=<folder>
    make baseline-cells    # both levels, about 10 s
    make baseline-power    # both scenarios, about 20 s

Both checks of the split passed on the release build::

    four_beam: standard cells: 120.957 mW by cell, 120.957 mW by group (0.0000%)
    four_beam: standard cells: 120.957 mW against 120.957 mW recorded (0.0002%)
    four_beam: POWER SPLIT PASS
    idle: standard cells: 13.052 mW by cell, 13.052 mW by group (0.0000%)
    idle: standard cells: 13.052 mW against 13.052 mW recorded (0.0010%)
    idle: POWER SPLIT PASS

Given 14.0 mW as the recorded idle figure, the split reads ``6.7705%`` and
``POWER SPLIT FAIL``, and the router ends with status 1.

Layout-added cells
------------------

Of the 104,116 placed cells, 22,655 (21.8%) were added by the layout: 4,166
in each slice and 5,991 at the top.

=======================  =====  ======  ======  ======  =====  =====  ======  =====  =====
slice, by class          floor  global  resize  place   cts    grt    route   eco    total
                         plan   place
=======================  =====  ======  ======  ======  =====  =====  ======  =====  =====
antenna diodes           0      0       0       0       0      23     24      0      47
tree cells               0      0       0       0       504    0      0       0      504
repair and hold buffers  0      2,117   119     0       652    107    0       146    3,141
scan buffers             0      67      0       0       0      0      0       0      67
ties                     0      0       407     0       0      0      0       0      407
total                    0      2,184   526     0       1,156  130    24      146    4,166
=======================  =====  ======  ======  ======  =====  =====  ======  =====  =====

=======================  =====  ======  ======  =====  =====  =====  =======  =====  =====
top, by class            floor  global  resize  cts    grt    route  balance  eco    total
                         plan   place
=======================  =====  ======  ======  =====  =====  =====  =======  =====  =====
antenna diodes           0      0       0       0      9      210    0        16     235
tree cells               0      0       0       1,192  0      0      0        0      1,192
repair and hold buffers  233    2,022   722     549    216    0      0        37     3,779
scan buffers             0      348     0       0      0      0      0        0      348
ties                     0      0       437     0      0      0      0        0      437
total                    233    2,370   1,159   1,741  225    210    0        53     5,991
=======================  =====  ======  ======  =====  =====  =====  =======  =====  =====

No cell first appears in the top's placed database after the resize step,
and none in its balance stage. By kind, counting each slice four times:

===============  =====  =====  ======
kind             slice  top    block
===============  =====  =====  ======
rebuffer         2,212  2,614  11,462
tree cells       504    1,192  3,208
hold             499    459    2,455
ties             407    437    2,065
port buffers     251    239    1,243
fanout           152    288    896
scan buffers     67     348    616
antenna diodes   47     235    423
load slew        24     92     188
other repairs    3      87     99
total            4,166  5,991  22,655
===============  =====  =====  ======

The other repairs are 3 ``max_cap`` buffers in the slice, and 19 ``max_cap``
buffers and 68 ``remap`` gates at the top. Cell counts of the final DEF by
class:

==========================  ======  ======
class                       slice   top
==========================  ======  ======
logic                       15,022  6,670
flops                       2,617   3,800
clock gates                 0       435
tree buffers and inverters  504     1,192
repair and hold buffers     3,141   3,779
scan buffers                67      348
ties                        407     437
antenna diodes              47      235
placed cells                21,805  16,896
==========================  ======  ======

Buffers from timed global placement
-----------------------------------

In the slice, timed global placement adds 2,194 ``rebuffer`` cells (1,246
buffers and 948 inverters), all of them still in the placed database. 1,866
of them reach the final layout, and the repair after the clock tree adds
346 more, so the final slice holds 2,212. At the top the count of the placed
database (2,662) is not what placement added. The floorplan's own timing
repair leaves 453
``rebuffer`` cells, and global placement removes part of them and adds
2,858. The placed database holds 2,662 (1,946 of them from global
placement). The final top holds 2,614, of which 1,783 come from global
placement, 393 from the resize step, 233 from the floorplan and 205 from the
repair after the tree.

What the final rebuffers drive, by the class of their final loads:

=====================  =====  =====
final loads            slice  top
=====================  =====  =====
flop D                 0      303
flop SCE/SCD (scan)    346    185
flop reset             35     314
clock gate enable      0      37
SRAM address           16     108
SRAM data              105    155
SRAM write/enable      0      7
slice inputs           0      130
output ports           0      2
other logic only       1,555  972
several classes        155    401
total                  2,212  2,614
=====================  =====  =====

Traced back, the slice's rebuffers start at a flop Q (608), an SRAM output
(183), an input port (264) or logic (1,157). In the slice, 380 of them sit on
the scan enable (264 on ``scan_en`` itself, 116 behind the ``scan_en_tree``),
next to the 67 cells of the scan enable tree. Others sit on
``u_ctrl.window_load[0]`` and ``[1]`` (89), ``u_ctrl.apply_edge`` (44) and
the valid bits of the input registers (35 to 40 each). At the top, 323 sit
on ``scan_en`` and 295 on the ``clk_smp`` reset behind the ``scan_mode``
mux (net ``_02629_``, driven from ``u_rst_smp.held``).

========================  =====  =======================  =====
slice, unit of loads      cells  top, unit of loads       cells
========================  =====  =======================  =====
g_element*.u_interp       840    u_track                  821
u_rotator0, u_rotator1    389    g_delay*.u_delay         675
u_fetch0, u_fetch1        302    top registers            267
u_ctrl                    144    u_fifo                   104
u_beam_sum                12     u_regs                   81
input registers           8      u_link                   80
several units             517    u_merge                  36
\                                u_input, resets, other   18
\                                several units            532
total                     2,212  total                    2,614
========================  =====  =======================  =====

To see whether those paths had slack without them, we read the placed
database of each level at the slow corner with placement wire estimates,
removed every ``rebuffer`` buffer with ``remove_buffers`` (the inverters
stay, because they cannot be removed one at a time), timed it, and then ran
``repair_design`` and ``repair_timing -setup`` on the result. This took a
few seconds and was not made a target. Clocks are ideal at this stage, hold
was not checked and the repaired cells were not legalized.

====================  ========================  ===========================
figure                slice                     top
====================  ========================  ===========================
buffers removed       1,246 (948 inverters      1,330 (1,332 inverters
                      kept)                     and delay cells kept)
setup as placed       +0.156 ns                 +0.804 ns
setup without them    -0.844 ns, TNS -27.3 ns   -31.8 ns (recovery),
                                                -5.23 ns (``clk_smp``)
failing endpoints     76 (40 interpolators,     2,010 (1,925 recovery
                      34 rotators, 2 control)   pins, 85 ``clk_smp``)
after repair          +0.473 ns, none failing   +0.649 ns, none failing
cells the repair      868                       1,999
added
====================  ========================  ===========================

So the paths did not all have slack without the buffers, but in the slice a
repair after placement meets timing with 378 fewer cells than the buffers it
replaces, and with more slack. At the top the buffers do design-rule work
on the reset and scan enable nets, and repair puts back more cells than were
removed.

Repair and hold buffers
-----------------------

The hold buffers of the slice end at the input registers' D pins (221, all
fed from input ports) and at the coefficient SRAMs (243 on data, 17 on the
address, 8 on enables, from ``cfg_wdata_reg`` and ``u_ctrl.held_low``). At
the top they end at SRAM data (186) and address (121), mostly in the delay
lines (236), at ``u_track`` (112) and at ``u_input`` (99). They were added
after the tree (295 and 332), at global route (58 and 77) and in the ECO
(146 and 37), and 13 at the top's resize step.

======================  =====  =====
hold buffers, by load   slice  top
======================  =====  =====
flop D                  221    100
flop SCE/SCD (scan)     1      32
SRAM address            17     121
SRAM data               243    186
SRAM write/enable       8      13
other logic             0      5
several classes         9      2
total                   499    459
======================  =====  =====

The ``fanout`` buffers mostly drive logic (139 of 152 in the slice, 147 of
288 at the top). The top's ``load_slew`` buffers sit on the reset nets and
the slice pins and the SRAM pins. The port buffers drive the input registers
and the output ports as expected.

Tree cells and ties
-------------------

=============  =====  =====
tree cell      slice  top
=============  =====  =====
sg13g2_buf_1   1      0
sg13g2_inv_1   5      0
sg13g2_buf_2   4      6
sg13g2_inv_2   17     10
sg13g2_buf_4   360    53
sg13g2_inv_4   88     923
sg13g2_buf_8   4      90
sg13g2_inv_8   24     75
sg13g2_buf_16  0      20
sg13g2_inv_16  1      15
total          504    1,192
=============  =====  =====

The kit has no flop without a reset, so every flop that has none in the RTL
gets its ``RESET_B`` tied high. The 407 ties of the slice drive 2,464 such
pins, 412 constant SRAM pins and 6 others. The 437 of the top drive 1,745,
1,050 and 5.

Power by group, instance and unit
---------------------------------

Typical corner, both levels routed with their extracted SPEF, activity of
the 8,378 ns window of the idle-power runs. Figures are in mW.

=============  ========  =========  =======  =======  ========  =========  =======  ======
group          four-beam                               idle
-------------  -------------------------------------  ------------------------------------
\              internal  switching  leakage  total    internal  switching  leakage  total
=============  ========  =========  =======  =======  ========  =========  =======  ======
sequential     46.970    4.563      0.010    51.543   4.606     0.514      0.010    5.131
combinational  12.742    28.465     0.011    41.218   0.629     1.894      0.010    2.533
clock          11.630    16.565     0.001    28.196   2.890     2.497      0.001    5.389
macro (SRAMs)  29.062    0          0.002    29.064   3.542     0          0.002    3.544
total          100.404   49.594     0.024    150.020  11.667    4.906      0.023    16.596
=============  ========  =========  =======  =======  ========  =========  =======  ======

Standard-cell power by instance and by kind of cell:

================  =========  ======  ================  =========  ======
instance          four-beam  idle    kind              four-beam  idle
================  =========  ======  ================  =========  ======
top               19.160     13.035  synthesized       82.085     7.663
u_slice0          25.435     0.004   tree cells        26.763     4.215
u_slice1          25.458     0.004   rebuffer          10.287     0.913
u_slice2          25.409     0.004   fanout            0.758      0.078
u_slice3          25.494     0.004   port buffers      0.497      0.052
\                                    hold              0.346      0.097
\                                    other             0.222      0.035
total             120.957    13.052  total             120.957    13.052
================  =========  ======  ================  =========  ======

The synthesized cells include the top's clock gates (1.60 mW four-beam, 1.25
mW idle). Rebuffers take 8.5% of the four-beam power, almost all of it as
switching power (8.55 mW), because they sit on active nets. A stopped slice
costs its leakage alone.

=======================  =========  ======  ===========================  =========
top unit                 four-beam  idle    slice unit (u_slice0)        four-beam
=======================  =========  ======  ===========================  =========
u_track                  4.875      4.647   interpolators                11.501
clock tree               4.763      4.214   clock tree                   5.500
g_delay*.u_delay         3.969      1.165   rotators                     5.016
clock gates              1.602      1.255   fetch                        1.829
u_fifo                   0.994      0.085   input registers              0.780
drivers of SRAM pins     0.722      0.483   control                      0.478
u_merge                  0.565      0.246   beam sum                     0.237
u_input                  0.489      0.478   drivers of SRAM pins         0.033
drivers of slice pins    0.376      0.000   reset synchronizer, other    0.061
u_link                   0.334      0.099   clock gates                  none
u_regs                   0.276      0.273
u_clk_ctrl, resets       0.095      0.089
no named load            0.099      0.000
total                    19.160     13.035  total                        25.435
=======================  =========  ======  ===========================  =========

Units hold the cells of their names and the numbered cells attributed to
them through their loads. Cells whose loads are SRAM or slice pins are
listed apart. The slice has no clock gates. Its tree takes 5.5 mW, and the
interpolators' registers and logic take 11.5 mW.

Sign-off power against the idle-power run
-----------------------------------------

Sign-off's power check of the top reports 50.62 mW, and the idle-power run
gives 120.96 mW of four-beam standard-cell power. Both use the typical corner
(typ_1p20V_25C) and the same standard-cell Liberty, so the corner plays no
part. Two things differ. The two figures count different cells, and they
average activity over different spans.

Sign-off's figure is the top's standard cells (9.452 mW: clock 4.765,
sequential 4.000, combinational 0.687), the top's seven SRAMs (0.403 mW),
and each slice as a macro at the 10.19 mW of the slice's own sign-off run
(10.133 mW of standard cells and 0.058 mW for its two SRAMs). The check's
note says so (``each dbf_slice counts with the 10.19 mW of its own run``),
and the top's per-instance table gives the slice instances no power of
their own. The idle-power
figure is standard cells only and lists the SRAMs apart.

=====================  ===============  ===============  =====
part                   sign-off         idle-power run   ratio
                       (workload mean)  (four-beam
                                        window)
=====================  ===============  ===============  =====
top standard cells     9.452            19.160           2.03
slice standard cells   4 x 10.133       4 x 25.449       2.51
standard cells         49.984           120.957          2.42
top SRAMs              0.403            15.277
slice SRAMs            0.230            13.788
total                  50.616           150.020          2.96
=====================  ===============  ===============  =====

Sign-off's activity is the mean over the whole workload test, 314,723 ns
long (``workload_ns``). The set-up ends at 261,523 ns with CTRL 0x1F, so the
beams track for the last 53,200 ns, 16.9% of the run. The case streams 1,817
samples, which at four ``clk_smp`` cycles a sample is 52.9 us. The slice
clock ``clk_bm`` ran for 16,063 of the 43,273 ``clk_smp`` cycles (37.1%),
so each slice is clocked for 8,748 cycles outside the tracking span as
well. We did not check what the slices do then. The idle-power run records
8,378 ns inside steady four-beam tracking with every slice clock running.
The entry ``bench.seconds`` of ``design.json`` (40) does not set the
workload's length, because the bench simulated the 315 us in 3.7 s.

The window accounts for most of the factor, as these checks show:

- The slice's clock group at sign-off is 2.136 mW against 5.500 mW of slice
  tree in the idle-power run, a ratio of 0.388 against a clock-on share of
  0.371.
- With its clock running 37.1% of the time at full tracking activity, a
  slice would take 0.371 x 25.449 = 9.44 mW. Sign-off has 10.13 mW, 7%
  more, although a slice that is clocked but not tracking should take less
  than one that tracks.
- At the top, sign-off's tree takes 3.764 mW. The idle-power run gives
  4.214 mW with the slices stopped and 4.763 mW with them running, which at
  37.1% of running slices would be 4.418 mW, so sign-off is 15% lower here.

Neither residual (7% more in the slice, 15% less in the top's tree) could
be pinned down. The runs differ in their parasitics (sign-off's own
extraction against the flow's SPEF), in how activity is set (sign-off sets
rates on every pin from counters in its own simulation, the idle-power run
reads SAIF) and in the power tool. We did not run either with the other's
inputs. The SRAM figures differ by a factor of about 46 in all (38 to 60
an SRAM, with 0.03 to 0.06 mW an SRAM at sign-off and 1.7 to 2.4 mW in the
idle-power run). The idle-power
record already calls its SRAM column an estimate, because the SRAM pins find
no match in the SAIF file. Sign-off annotates every pin. The cause of the
gap was not traced further.

Causes and fixes
----------------

By cells, over the whole block:

1. Timed global placement keeps its buffers: 11,462 ``rebuffer`` cells (11%
   of the block), 2,212 a slice and 2,614 at the top. In the slice, a repair
   after placement meets timing with 378 fewer cells for the buffers alone,
   so the slice should not keep the buffers of its timed placement. 380 of
   each slice's rebuffers and 323 at the top sit on the scan enable beside
   its own tree. Scan enable should not be timed in the functional mode,
   where it is constant. At the top, 295 rebuffers form the ``clk_smp``
   reset tree. A reset tree built on purpose, as the scan enable tree is,
   should replace them.
2. Tree cells: 3,208, of which 923 are ``sg13g2_inv_4`` at the top.
3. Hold buffers: 2,455. In the slice, 221 pad the input registers from the
   slice's input ports and 268 pad the coefficient SRAM inputs, and at the
   top 320 pad SRAM inputs. The slice's minimum input delays and the clock
   latency at the SRAM clock pins are the places to fix, not the data pins.
4. Ties: 2,065, nearly all on the reset pins of flops without a reset and on
   constant SRAM pins. Each tie serves six or seven pins, and a higher tie
   fanout would cut most of them.
5. Port buffers (1,243), fanout buffers (896) and scan buffers (616).

By four-beam standard-cell power (120.96 mW):

1. Synthesized cells: 82.1 mW, of which the interpolators take 11.5 mW a
   slice. The slices have no clock gates.
2. Tree cells: 26.8 mW (22%), 5.5 mW a slice and 4.8 mW at the top, and
   4.2 mW of the 13.05 mW idle figure. Clock gating in the slices' enabled
   registers would cut both the tree and the flops' clock power.
3. Rebuffers: 10.3 mW (8.5%), 8.3 mW of it in the slices. The fix is that
   of the first cause by cells.
4. Fanout, port, hold and other added buffers: 1.8 mW together.

Not run
-------

- The removal check above is a one-off session, not a target. It covers the
  buffers only (the inverters stay), the slow corner, ideal clocks and
  placement wire estimates. Hold and legalization were not checked.
- The sign-off residuals (7% in the slice, 15% in the top's tree) and the
  SRAM factor of about 46 were not pinned down, because neither power run
  was repeated with the other's parasitics or activity.
- Power by unit is given for one running slice (``u_slice0``). The other
  three match it to within 0.3%.
