Release 1.0 changes to the flow
===============================

Release 1.0 is the six-element design of ``4b0285f`` with four changes to
the flow and one to the records, each found by reading what had landed
(review rows G1 to G5).
None of them touches the RTL. The "before" figures come from a build of
``b6e9674``, whose layout equals that of the clean run of ``4b0285f``
(runs/clean_signoff.rst, earlier runs), and the "after" figures from the
release build, the clean run of ``e7eb5d1`` (runs/clean_signoff.rst), unless
a row says otherwise.

Via resistance in every extraction (G1)
---------------------------------------

The layout flow sources the platform's RC script for its wire estimates.
That script sets the via layers' resistance in the database to 2 ohm, and
the extractor takes a via's resistance from the database. So the ECO
stage, the slice's timing views and the hand-off SPEF were all extracted
with vias ten times lighter than the technology LEF's 20 ohm, which
sign-off uses. The top's own clock and boundary scripts already put the
LEF's figures back, the rest did not.

We now set the cut layers' resistance from the technology LEF inside
``write_corner_spefs`` (``flow/common/backend/corner_parasitics.tcl``), the
one procedure through which every extraction of the flow goes, and the
flow's final report gets the same by a hook. That file says where each
figure comes from: wire resistance and capacitance from the kit's
extraction rules (the file sign-off reads, set once in the Makefile), via
and contact resistance from the technology LEF, and the corner spread of
1.12 and 0.88 on capacitance. A routing layer's resistance in the
database does not matter, because the extractor takes wire resistance from
the rules' tables. We checked that on the routed slice: the SPEF came out
the same with the platform's and the LEF's layer values, and only the
vias moved it.

The hand-off SPEF at the slow corner, summed over every resistor:

=========================  ====================  ====================
SPEF                       before (2 ohm vias)   after (20 ohm vias)
=========================  ====================  ====================
``dbf_slice_slow.spef``    771,903 ohm           3,664,531 ohm
``tutsan_dbf_slow.spef``   1,057,711 ohm         3,649,495 ohm
=========================  ====================  ====================

Worst slack of the slice's boundary paths (``make final-slice`` writes
``boundary_slow.txt`` and ``boundary_fast.txt``), in ns. The middle column
is the "before" database extracted the new way, so it isolates the
extraction from the ECO's new repairs:

==============================  =========  ==============  =========
path, corner                    before     same database   after
==============================  =========  ==============  =========
setup from inputs, slow         +1.164     +1.138          +1.138
setup to outputs, slow          +0.766     +0.760          +0.779
hold from inputs, fast          +0.117     +0.111          +0.125
hold to outputs, fast           +0.147     +0.139          +0.139
hold from inputs, slow          +0.372     +0.366          +0.392
hold to outputs, slow           +0.469     +0.472          +0.420
==============================  =========  ==============  =========

The worst setup from the inputs is a scan input, whose budget is loose.
Nothing went negative, so nothing needed closing again. Inside the
slice, the ECO stage now starts from 0.220 ns of setup and 0.053 ns of
hold at its margin (0.237 and 0.055 before), and adds 146 cells where it
added 134. At the top the ECO reads 0.068 ns of fast hold (0.049 before),
above its margin, and runs only because it has 16 diodes to place (G5);
it then adds 53 cells in all and ends at 0.103 ns (``eco.log``)::

    eco: before: setup 0.740, hold 0.068, slew 0, capacitance 0, fanout 0, antennas 0
    eco: 16 block pins get a diode
    eco: 53 cells added, 0 removed, 23 resized, 0 moved; 130 nets touched, 59 of them unwired
    eco: after: setup 0.740, hold 0.103, slew 0, capacitance 0, fanout 0, antennas 0

The top reads the slice through its timing views, so the slower vias show
there too. Sign-off of both levels, before (clean run of ``4b0285f``) and
after:

=================================  ==========  ==========
figure                             before      after
=================================  ==========  ==========
slice setup, slow corner           +0.317 ns   +0.318 ns
slice hold, fast corner            +0.111 ns   +0.115 ns
top setup, slow corner             +0.718 ns   +0.748 ns
top hold, fast corner              +0.075 ns   +0.100 ns
flat boundary pairs, slow corner   0.083 ns    0.110 ns
=================================  ==========  ==========

The top's hold gained from the ECO's hold repair, which now runs whenever
the ECO has diodes to place (below). The flat boundary pairs lost 27 ps of
their margin to the 0.15 ns rule and keep 40 ps (runs/flat_timing.rst).

Pictures (G2)
-------------

``make pictures``, which ``make all`` runs last, draws both routed levels
from their final GDS with KLayout (``flow/common/layout_picture.py``) at
the die's true aspect ratio: 1600 x 539 pixels for the slice and
1600 x 798 for the top. The slice picture outlines its two coefficient
SRAMs and the cells of each interpolator group, the top picture its six
delay SRAMs, the table SRAM and the four slices. Each title gives the
level, the die size and the build's commit. The script exits with an
error and writes nothing when a label matches no instance.

The interpolator groups are drawn from the registers that keep their
unit's name after synthesis (about 240 per element). Their boxes overlap,
because the placer spreads each group over the width of its slice; the
filled cells show where each group sits. The pictures in ``doc/images``
come from the release build, the clean run of ``e7eb5d1``.

Skew bound of the tree builder (G3)
-----------------------------------

The skew bound of both levels' clock trees is an option of the router's
own tree builder, which OpenROAD's command does not take. It now comes from
``tools/tools.mk`` as ``PNR_CTS_ARGS``, reaches the layout flow as
``CTS_TOOL_ARGS``, and each level's settings keep only the bound
(``CTS_SKEW_BOUND = 0.1``). The expanded tree command is the same text as
before at both levels.

To show that the tree did not change, we built ``b6e9674`` to its final
views, then checked out ``342aea6`` (the move alone) in the same folder and
rebuilt both tree stages:

=================================  ========================================
item                               result
=================================  ========================================
slice tree database (4_cts.odb)    byte for byte the same
                                   (``36892a59...``)
top tree database (4_cts.odb)      byte for byte the same
                                   (``bb1eef80...``)
top clock reports, slow and fast   the same files, for example
                                   ``clk_smp: 3660 top sinks from 2.043 to
                                   2.165 ns, skew 0.122 ns``
tree command in both levels' logs  ``-max_skew 0.1`` as before
=================================  ========================================

Antenna figures of the abstracts (G5)
-------------------------------------

The routed slice's abstract LEF carries the antenna figures of each pin,
written by the router's abstract writer. Every input states the gate area
behind it, every output the diffusion area of its driver, and the 47
inputs that have a diode inside the slice state its diffusion area too.
The abstract of the placed slice carries none, and the top's global-route
hook had been written against that one. It put a diode beside every slice
input and beside every gate that a slice output drives, whatever the net.

We now check both levels' routed abstracts against their layout
(``flow/common/check_pin_antennas.py``). The script sums, for each pin,
the gate and diffusion areas of the cell pins on its net in the routed
DEF, from the cells' own LEF figures, and fails the views stage when a
figure is missing or more than 1% away. ``make pin-antennas-selftest``
strips the figures from the slice's abstract and sees the check fail
(305 misses). Both abstracts pass:

================  ====================================================
abstract          signal pins
================  ====================================================
``dbf_slice``     142 inputs with gate area, 47 inputs with gate and
                  diffusion area, 69 outputs with diffusion area
``tutsan_dbf``    131 inputs with gate area, 39 inputs with gate and
                  diffusion area, 83 outputs with diffusion area
================  ====================================================

With the figures checked, the hook no longer places diodes, and the
antenna repair after global and detailed routing judges each net into a
slice by the pin's own figures. The first build so made (``c83b22a``)
failed sign-off's antenna check on 16 nets into slice inputs, at cumulative
ratios of 204 to 244 on Metal4 and Metal5::

    FAIL  antenna      0 of 1 items passed, 50 s
            fail nets: 16 nets break an antenna rule: g_delay[0].u_delay.beam_data[31]
            on Metal4 at u_slice1/smp_data[15] (ratio 204.51, at most 200.00), ...

Sign-off adds the ratio that the slice's abstract says is already gathered
inside the slice (``ANTENNAMAXAREACAR``) to the top's own, and the router's
check and repair give it less weight: on the same net they read 152.19 on
Metal4 and found no violation anywhere. So the top's ECO stage now runs
OpenROAD's check, the one sign-off runs, on the DEF of the routed top
(``flow/top/backend/block_pin_antennas.tcl``). It listed the same 16 pins,
the ECO put a diode beside each, just outside the slice's keep-out, and the
same check after the ECO lists none, which the build requires. Sign-off's
antenna check then passed.

Diodes in the top's final DEF (``flow/top/diode_report.py``):

================================  ==========  ==========  ==========
diodes                            before      repair      release
                                              alone
================================  ==========  ==========  ==========
placed by the hook                1,040       0           0
placed by the ECO at slice pins   0           0           16
in the final DEF                  1,089       219         235
on nets into slice pins           1,019       180         196
elsewhere                         70          39          39
sign-off antenna check            PASS        FAIL, 16    PASS
================================  ==========  ==========  ==========

The strict antenna deck (runs/top_antenna.rst) judges the merged GDS, with
the slices' own wires and gates, and found no violation in any of the three
builds: 31 rules and 0 violations on both GDS before (clean run of
``4b0285f``), with repair alone (``c83b22a``) and in the release build. So
the 16 nets that sign-off failed at the slice pins are within the deck's
ratio once the real wiring on both sides is seen, and the ECO's diodes
follow sign-off's stricter model of the block pins.

Records (G4)
------------

The old ``runs/signoff.csv`` held the top's setup and hold slack of an
earlier build (0.7067 and 0.0680 ns, recorded from ``b23b85f``), while the
README quoted the clean run of ``4b0285f`` (+0.718 and +0.075 ns). Every
figure of the release (README, CHANGES.rst, ``runs/signoff.csv``,
``runs/runs.csv``, and the records of the release) now comes from the
release run, the clean run of ``e7eb5d1``, and names it. ``runs/runs.csv``
is written by ``scripts/run_table.py`` from that run's build folder, and the
sign-off tables by ``scripts/signoff_figures.py`` from its reports.
``runs/signoff.csv`` was recorded from a working run of ``4b3b516``, the
same code, and the clean run's record check compared its figures against
it (16 of 16 items at both levels). Records of earlier builds say which
build they describe.
