Slice sign-off
==============

This record is the first six-element sign-off of the slice. Release 1.0
reads +0.318 ns of setup and +0.115 ns of hold, with 21,805 placed cells,
in the clean run of ``e7eb5d1``, and release 1.1 +0.249 ns and +0.123 ns
with 17,802, in the clean run of ``a915d40`` (runs/clean_signoff.rst).

The six-element slice passes its whole sign-off run, in both modes and at all
three corners. The run was made on the build of ``make final-slice
slice-routed-views`` from the working tree at RTL ``fe2584c`` (run B of the
slice's route record), with a copy of the slice's configuration that points
at that build. Judged with ``--record``, it wrote the figures below into
``runs/signoff.csv``. A second run without ``--record`` gave SIGNOFF PASS with
29 checks passed, record among them, and frozen, rebuilt, levels, goals and
faults not applicable. A clean build of the same scripts in another folder
gave a bit-identical DEF, netlist and views.

The right-hand column is the eight-element slice's pass from a clean checkout
of ``3cb5583``.

=====================================  ===============  ===============
figure                                 six elements     eight elements
=====================================  ===============  ===============
setup slack, func, slow corner         +0.317 ns        +0.060 ns
hold slack, func, fast corner          +0.111 ns        +0.067 ns
hold slack, func, slow / typical       +0.364 / +0.197  +0.212 / --
setup slack, shift, slow corner        +11.65 ns        +11.72 ns
hold slack, shift, fast corner         +0.111 ns        --
clock latency, slow                    1.352 ns         1.374 ns
clock skew / port skew                 0.079 / 0.040    0.115 / 0.059
clock slew at the registers            52 ps            --
placed cells (synthesized)             21,793 (18,689)  29,389 (25,379)
cell area, utilization                 341,755 um2,     450,586 um2,
                                       60.4%            61.1%
die                                    1639.20 x        1030.56 x
                                       551.88 um        1035.72 um
wire length, vias                      1,033,741 um,    1,516,460 um,
                                       160,636          --
power on the workload                  10.19 mW         13.10 mW
static IR drop                         0.024%           0.027%
coverage, lines / branches             100% / 98.1%     100% / 98.9%
mutants, all / control                 87% / 95%        90% / 70%
DRC, router violations                 0, 0             0, 0
=====================================  ===============  ===============

The worst setup path runs inside rotator 1, from its step counter to bit 22
of its Q sum. The worst hold, at the fast corner in both modes, is the input
``smp_data[64]`` into its input register. The ECO stage timed the same
setup path at +0.236 ns and that input at +0.117 ns, and had padded the SRAM
inputs, its worst hold endpoints, from +0.055 ns to +0.113 ns. Its slack
therefore came within 7 ps of sign-off's at the fast corner and 81 ps below it
at the slow corner, so the flow is cautious on setup.

The first six-element run (run A of the route record) passed every check but
record, whose figures were the eight-element slice's. Its floorplan had no
rows between the two SRAMs, and sign-off read its utilization as 81.8%,
because it takes the core from the rows. Run B put a channel of rows between
them, and the utilization reads 60.4% of the whole core.

``make signoff-slice`` repeats the run on the project's build folder. Not
judged here: flat timing across the hierarchy, the stricter antenna deck of
the closing notes, and crosstalk on the shared tie nets into the SRAMs.
