Release 1.2: identification register by functional ECO
=======================================================

Release 1.2 adds IDENT (0x000C) to release 1.1's routed top as a
functional ECO. Release 1.1's RTL, bench, constraints and scripts are
unchanged, so ``make final-top`` still builds release 1.1's top, and the
ECO is a stage that starts from that top's final database. The RTL and
bench changes are patches in ``eco/`` that make applies to a copy under
``build/eco/src``. This record covers the stage as it was brought up on the
working build; the release figures come from the clean run
(runs/clean_signoff.rst).

The change in gates
-------------------

The RTL patch makes IDENT a leg of its own in front of ``read_data``, so
the ECO needs no resynthesis of the read multiplexer:

* The APB decode drops its refusal of 0x000C. In release 1.1's netlist
  that term is one NAND of ``paddr[3]`` and ``paddr[2]`` (found through
  the input buffers), whose output feeds a NAND4 of the decode. Its load
  moves to a new tie-high, and the old NAND stays in place without a load.
* ``ident_select`` is decoded from ``smp_state`` (SMP_EXECUTE) and
  ``cap_addr[15:12,3:2]`` by a NOR4, a NAND4 and a NOR2, and reaches the
  32 bit cells through four buffers of eight loads each.
* Each of ``read_data[31:8]`` takes an OR (a 1 of IDENT) or a NOR with an
  inverted input (a 0) between its old input and its D pin.
* Each of ``read_data[7:0]`` takes a mux (A0 the old input, A1 the
  revision bit, S the select), and the revision's tie-high and tie-low
  cells feed the A1 pins.

Equivalence holds the hand-made gates to the RTL: sign-off proves the ECO's
netlist equal to the patched RTL synthesized on its own (``equiv``,
6 of 6) and to the patched RTL itself (``rtl``, 6 of 6).

Placement and the revision column
---------------------------------

The stage removes the fill within 25 um of the APB registers that the
change touches, places the new cells by legalization with every start cell
locked, and fills the gaps again. No start cell moves or goes.

The revision cells stand in one column of ten rows: tie-low, the muxes of
bits 0 to 7, tie-high. Their two tie nets are drawn by script, not routed:
a Metal2 line one track west of the column (high) and one east of it (low),
and for each mux a Via1 on the wide bar of its A1 pin with a horizontal
Metal2 stub from each line. The stub of the bit's value reaches the via,
and the other stops 0.3 um short of it, so a new revision moves that gap
from one stub to the other and changes Metal2 alone. While the router
works, the tie nets are special and routing obstructions cover the lines
and the whole width of every stub row, gap included; the wires are drawn
once the router is done, as fixed wires of the two nets.

The column needs ten rows of free sites, a mux wide with two sites to each
side, and no supply wiring on Metal2 near its lines and stubs. Within
25 um of the registers there was none (first run: "no free place"); the
search now covers 150 um around them and costs each place by its distance
plus 20 um for each signal net whose Metal2 is in the way. The column
stands at (1824.96, 994.14) um, east of the read data registers, with four
nets in the way, which are routed again.

Runs that failed on the way
---------------------------

=================================  ==========================================  ============================================
run                                failure                                     fix
=================================  ==========================================  ============================================
first stage run                    no ten free rows within 25 um               search within 150 um, cost by wires in the
                                                                               way
second                             a buffer legalized into the column's        a placement blockage over the column while
                                   margin; the router found no access to its   legalizing
                                   pin (DRT-0073)
third                              3 router violations, Off Grid: the          the via at 1.44 um
                                   tie-high via at 1.4425 um in the cell
first sign-off of the ECO top      ``routing``: 19 Metal2 spacing violations   routing obstructions over the wiring while
                                   between routed nets and the tie nets, which the router works, and the tie nets drawn
                                   the router had passed as special signal     afterwards as fixed wires of regular nets
                                   nets; ``parasitics``: 6 nets without
                                   parasitics (the two tie nets and four new
                                   nets); ``gatesim``: a new cell and a net
                                   with the same name (``eco_ident_select``)   new nets named ``ident_*``
                                   broke the netlist read; ``frozen``: the
                                   command's OpenROAD cannot read the flow's
                                   database (schema 0.139 against 0.129)       the start is release 1.1's final DEF
=================================  ==========================================  ============================================

Figures of the working build
----------------------------

From release 1.1's final database of the working build (the same database
as the clean build of ``a915d40``):

========================================  =================================================
figure                                    value
========================================  =================================================
cells added                               42: 13 OR2, 11 NOR2B, 8 MUX2, 4 BUF_4, 1 NOR4,
                                          1 NAND4, 1 NOR2_2, 2 tie-high, 1 tie-low
start cells moved, removed                0, 0 (sign-off ``frozen``: placement, clock
                                          tree, pins, pin order and outline kept)
nets routed again                         85 unwired by the stage, 2 tie nets drawn;
                                          sign-off counts 105 nets whose wiring
                                          changed, so the router moved 18 more
fill cells taken out and put back         1,806 taken out in the area
router violations, antenna violations     0, 0
stage timing, extracted                   setup +1.075 ns slow, hold +0.084 ns fast
                                          (release 1.1's final: +1.075 / +0.084)
run time from release 1.1's database      36 s for the stage, 29 s for the final views
========================================  =================================================

Every revision bit is timed through its mux's select pin
(``make revision-paths``): at the slow corner the worst setup path of each
bit runs from ``cap_addr[3]`` to its ``read_data`` register with 3.98 to
4.28 ns of slack, and at the fast corner hold is 0.50 to 0.56 ns. The check
fails on release 1.1's top, which has no revision muxes (``make
revision-paths-selftest``: 8 bits without a path).

The trial revision
------------------

The trial moves the minor revision from 2 to 3 on a copy of the ECO's final
database (``make final-trial``): bit 0's mux A1 moves from the low net to
the high one, and the two stubs of its row change length. Nothing is placed
or routed. The trial has its own RTL and bench patches
(``eco/trial_*.patch``) and design file, and its own synthesis, so its
bench expects 0xDBF0_6413 and equivalence compares against the RTL at 1.3.
Its sign-off configuration freezes base layers, pins, outline and Metal1,
Via2 to TopMetal2 against the ECO's final DEF. It is not released.

The trial's sign-off (``signoff run signoff/tutsan_dbf_trial.toml
--record`` on the working build of ``4d3145f``, whose ECO top is the one
that the clean run of ``03b3908`` rebuilt, byte for byte) gave SIGNOFF PASS with 31 checks passed, DRC and LVS
among them, and its record written to runs/signoff.csv::

    PASS  frozen       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    SIGNOFF PASS tutsan_dbf_trial: 31 passed; not applicable: rebuilt, faults, record

=====================================  ======================================
frozen figure                          trial against the ECO's top
=====================================  ======================================
base layers, pins, outline             0 changes each
Metal1, Via2 to TopMetal2              0 changes on each of the 11 layers
cells added, removed, resized, moved   0, 0, 0, 0
nets rerouted                          2 (the two tie nets)
setup / hold                           +1.057 / +0.083 ns, as the ECO's top
=====================================  ======================================

Its first run, before the record was written, had passed every check but
``record``, which has no row for a new configuration until one run writes
it.

Sign-off of the ECO's top
-------------------------

The first full sign-off of the ECO's top on the working build failed four
checks (table above). After the fixes, the second passed every check but
``record``, and a third with ``--record`` gave SIGNOFF PASS with 31 checks
passed. Its frozen check::

    PASS  frozen       5 of 5 items passed
      placement 0 changes, clock_tree 0 changes, pins 0 changes,
      pin_order 0 changes, outline 0 changes
      cells_added 42, cells_removed 0, cells_resized 0, cells_moved 0,
      nets_rerouted 105

The goals of the configuration hold cells moved and removed to 0, cells
added to 60 and nets rerouted to 120. The release figures are those of the
clean run (runs/clean_signoff.rst).

Release 2.0: the ECO on the 150 MHz top
---------------------------------------

Release 2.0 runs the same stage, unchanged but for the revision (IDENT
0xDBF0_6420) and its timing checks, on the new top's routed database. The
stage now times both modes at both corners before and after the change, at
the grade of the layout (150 MHz), and stops on a negative slack in either
(``make eco-timing-selftest`` gives it a shift mode with 1 ns of hold
uncertainty, and it stops). From the build log of the working build::

    eco: clk_smp period 6.6667 ns in func mode
    eco: func before: setup +0.391 ns (slow), hold +0.083 ns (fast)
    eco: shift before: setup +18.452 ns (slow), hold +0.083 ns (fast)
    eco: revision column at 1800.48 952.56, 1 nets in the way
    eco: 42 cells added, 0 removed, 0 moved; 82 nets rerouted, 42 of them unwired
    eco: router violations 0, antenna violations 0
    eco: func after: setup +0.391 ns (slow), hold +0.083 ns (fast)
    eco: shift after: setup +18.459 ns (slow), hold +0.083 ns (fast)

The cells are release 1.2's 42 (13 OR2, 11 NOR2B, 8 MUX2, 4 BUF_4, NOR4,
NAND4, NOR2, two tie-high and one tie-low). The column stands at
(1800.48, 952.56) um, with one net in the way, since the new top's wiring
around the read data registers differs. Sign-off's frozen check counts 97
nets rerouted (the stage counts 82, without the nets it only reconnects),
and no start cell moved, was removed or was resized. The stage took 267 s
and the final views 48 s on the working build, from the new top's
database. The clean run's times are in runs/clean_signoff.rst.

The revision paths at the grade of the layout (``make revision-paths``)::

    REVISION PATHS PASS: 8 bits timed through their muxes at slow, clk_smp 6.6667 ns, setup +3.237 ns, hold +1.461 ns
    REVISION PATHS PASS: 8 bits timed through their muxes at fast, clk_smp 6.6667 ns, setup +5.285 ns, hold +0.546 ns
    REVISION PATHS PASS: 8 bits timed through their muxes at slow, clk_smp 7.2727 ns, setup +3.825 ns, hold +1.461 ns
    REVISION PATHS PASS: 8 bits timed through their muxes at fast, clk_smp 7.2727 ns, setup +5.873 ns, hold +0.546 ns

The trial bump goes from revision 2.0 to 2.1 (``bump: revision 20 to 21,
1 bits moved``). Its sign-off at 137.5 MHz (``tutsan_dbf_trial``) passed
with 31 checks, its frozen check 14 of 14: Metal1 and Via2 to TopMetal2,
pins, outline and base layers unchanged, no cell added, removed, resized
or moved, and 2 nets rerouted (the two tie nets).
