Identification register ECO
===========================

IDENT (0x000C) is added to the routed top as a functional ECO, without
touching the RTL, bench, constraints or layout scripts that build the top.
The RTL and bench changes are patches in ``eco/``, which
``scripts/eco_sources.mk`` applies to copies under ``build/eco/src``; this
folder holds the layout side. Release 1.2 added the register to release
1.1's top. Release 2.0 adds it in the same way to its own top, which is
built for the 150 MHz speed grade, and reads 0xDBF0_6420.

==========================  =====================================================
file                        what it does
==========================  =====================================================
``eco.mk``                  synthesis of the patched RTL for equivalence, the
                            ECO stage, the final views, the trial, the revision
                            path check and release 1.2's top for the drop-in
                            check
``ident_eco.tcl``           the ECO stage on the top's final database
``revision_wiring.tcl``     the revision column: its place, its reservation
                            while the router works, and the tie wiring
``revision_bump.tcl``       a new revision on a finished top, Metal2 alone
``revision_paths.tcl``      each revision bit's path through its mux, timed
==========================  =====================================================

The stage finds what it changes by query: the 32 ``read_data`` registers
and their inputs, the select terms (``smp_state`` and ``cap_addr``), and the
APB decode's refusal of 0x000C, the one cell that takes both ``paddr[3]`` and
``paddr[2]`` through the input buffers. That cell is a NAND, whose loads are
then tied high, or an ``a21oi`` whose AND term it is, whose ``A1`` is then
tied low (the E8 top's synthesis gave the latter once the output FIFO
changed). It stops if any of them is missing or is not what it expects.
Equivalence of the result with the patched RTL is sign-off's ``equiv`` and
``rtl`` checks.

New cells are legalized with every start cell locked, so no start cell
moves. Fill comes out only around the APB registers and the revision
column, and goes back once the routing is done.

The revision column is placed where ten rows of free sites, a mux wide
with two sites each side, are nearest to the low byte's registers with the
fewest signal wires on Metal2 in the way of its tie wiring. Supply wiring
on Metal2 and clock wiring rule a place out. The wiring is drawn after
routing, so the two tie nets are special while the router works and
routing obstructions cover every line and stub row, gap included. Each
mux's A1 pin has a Via1 on its wide bar (2.865 um from the cell's left
edge, 1.14 um up), and the unused stub of a bit stops 0.3 um short of that
via's Metal2. ``revision_bump.tcl`` moves the gap of each bit that changes
and reconnects the mux's A1 pin, so a bump changes Metal2 and the netlist
only.

Timing of the stage
-------------------

The stage times the top before and after the change in both modes, at the
slow and fast corners, with extracted wires. The functional mode reads
``constraints/tutsan_dbf.func.sdc`` at the period that make exports
(``CLK_SMP_PERIOD``, 6.6667 ns in release 2.0), and the shift mode reads
``constraints/tutsan_dbf.shift.sdc``. Hold does not depend on the grade, and
the slower grade only adds setup slack, so the faster grade is the one
timed. The log gives one line per mode and point in time, for example::

    eco: func before: setup +0.487 ns (slow), hold +0.084 ns (fast)
    eco: shift before: setup +18.747 ns (slow), hold +0.084 ns (fast)
    eco: func after: setup +0.487 ns (slow), hold +0.084 ns (fast)
    eco: shift after: setup +18.745 ns (slow), hold +0.084 ns (fast)

Those lines come from release 1.1's top with revision 2.0 at 150 MHz. The
stage repairs no timing, because a repair would resize or move start cells,
which the frozen check forbids. A negative slack in either mode stops it,
and the message gives the start's slack beside it, so a top that failed
before the change is told apart from one that the change broke. ``make
eco-timing-selftest`` runs the stage with 1 ns of hold uncertainty in a
copy of the shift constraints, and must see it stop on shift hold alone.

Revision paths
--------------

``make revision-paths`` times each of the eight revision bits through its
mux's select pin on the released top, at the slow and fast corners and at
both grades (6.6667 and 7.2727 ns), four runs in all. Each run prints one
verdict with the worst setup and hold of the eight bits. A run fails if a
bit has no path or a negative slack, and also if the clock period that the
constraints give is not the grade that it was asked for. ``make
revision-paths-selftest`` must fail on the top without the ECO, which has
no revision muxes.

Trial revision
--------------

``make final-trial`` moves the revision from 2.0 to 2.1 on a copy of the
ECO's final database (bit 0's A1 pin from the low tie to the high one), and
``make signoff-trial`` signs it off at 137.5 MHz with its own patches and
design file (``signoff/tutsan_dbf_trial.toml``). It is not released.

Drop-in check
-------------

Release 2.0's top must fit the tile where release 1.2's stood: the same
pin shapes, the same pin order along each edge, and the same die and core.
``signoff/tutsan_dbf_dropin.toml`` signs off the ECO's top at 150 MHz with
release 1.2's final top as its frozen start, keeping only ``pins``,
``pin_order`` and ``outline``, since everything inside is new.

``make release-1-2-top`` makes that start, ``build/release_1_2/tutsan_dbf.def``.
It clones the project at ``03b3908`` into ``build/release_1_2/src`` and
builds it there, in its own ``build`` folder, as that commit's ``make all``
does up to the ECO's final views (``final-slice slice-routed-views``, then
``final-top``, then ``final-eco``, about an hour). The inner make sees none
of this build's flags or variables, so release 1.2 is built at 137.5 MHz as
it was. The copy must have the SHA-256 in ``runs/release_1_2_top.sha256``,
which is that of release 1.2's clean build, and a copy that already has it
is kept. ``make release-1-2-top-selftest`` checks that a copy with one line
added is refused. ``make signoff-dropin`` runs the sign-off.

Note that a make of ``03b3908`` runs no lock check, so the limits locked
since then do not stop the rebuild, while ``make signoff`` of that commit
would stop on them.
