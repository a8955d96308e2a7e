Identification register ECO
===========================

Release 1.2 adds IDENT to release 1.1's routed top without touching
release 1.1's RTL, bench, constraints or layout scripts. The RTL and bench
changes are patches in ``eco/``, which ``scripts/eco_sources.mk`` applies to
copies under ``build/eco/src``; this folder holds the layout side.

==========================  =====================================================
file                        what it does
==========================  =====================================================
``eco.mk``                  synthesis of the patched RTL for equivalence, the
                            ECO stage, the final views, the trial and the
                            revision path check
``ident_eco.tcl``           the ECO stage on release 1.1's final top
``revision_wiring.tcl``     the revision column: its place, its reservation
                            while the router works, and the tie wiring
``revision_bump.tcl``       a new revision on a finished top, Metal2 alone
``revision_paths.tcl``      each revision bit's path through its mux, timed
==========================  =====================================================

The stage finds what it changes by query: the 32 ``read_data`` registers
and their inputs, the select terms (``smp_state`` and ``cap_addr``), and the
APB decode's NAND of ``paddr[3]`` and ``paddr[2]``, found through the input
buffers. It stops if any of them is missing or is not what it expects.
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
