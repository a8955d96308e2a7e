Top-level sign-off
==================

The top passes its whole sign-off run. The reference run is the one from a
clean checkout of commit ``3cb5583``, built by ``make`` and judged with
``--record``: SIGNOFF PASS, 30 checks passed and four not applicable (frozen,
rebuilt, faults, and record, whose figures it wrote). The ``levels`` check
found the slice's own passing run of the same build. An earlier pass on the
working build (configuration ``0e53cf5``) gave the right-hand column.

=====================================  ===============  ===============
figure                                 clean build      working build
=====================================  ===============  ===============
setup slack, func, slow corner         +0.181 ns        +0.305 ns
hold slack, func, fast corner          +0.063 ns        +0.076 ns
hold slack, func, slow corner          +0.214 ns        +0.229 ns
setup slack, shift, slow corner        +19.05 ns        +19.20 ns
clock latency, slow                    2.239 ns         2.674 ns
clock skew (top registers), port skew  0.210 / 0.080    0.302 / 0.107
placed cells, top                      22,659           22,584
logic cells, all levels                111,032          111,550
power on the workload                  64.07 mW         63.08 mW
static IR drop                         0.058%           0.071%
coverage, lines / branches             99.2% / 98.9%    99.2% / 98.9%
mutants, all / control                 90% / 95%        90% / 95%
DRC, router violations                 0, 0             0, 0
=====================================  ===============  ===============

Before this run, a run without the decks failed seven checks, all of them on
configuration or margins rather than the design's function: the crossings
were not listed (684), equivalence held only ``scan_en`` while the scan swap
puts the 523 inferred clock gates' test enables on ``scan_mode``, the APB
slave did not read ``apb_penable``, three nets round the table SRAM were up
to 7% over the 300 fF load limit at the maximum RC, the bench caught 25 of
30 general mutants, and the slice had no passing run yet. The crossings are
now listed by scheme, equivalence holds ``scan_mode`` at 0, the slave reads
``apb_penable``, repair keeps a fifth of the load limit in hand, the bench
catches 26, and the slice passed.

Not judged by this run: flat timing across the hierarchy, which is our own
check (``runs/flat_timing.rst``), the stricter antenna deck of the closing
notes, and the slice's Liberty against its layout.
