Slice sign-off
==============

The slice passes its whole sign-off run. The reference run is the one from a
clean checkout of commit ``3cb5583``, built by ``make`` and judged with
``--record``: SIGNOFF PASS, 28 checks passed and six not applicable (frozen,
rebuilt, levels, goals, faults, and record, whose figures it wrote). An
earlier pass on the working build at RTL ``27ca3af`` gave the figures in the
right-hand column; the clean build differs slightly because the working
build had placed parts of the slice with other thread counts.

=====================================  ===============  ===============
figure                                 clean build      working build
=====================================  ===============  ===============
setup slack, func, slow corner         +0.060 ns        +0.089 ns
hold slack, func, fast corner          +0.067 ns        +0.012 ns
hold slack, func, slow corner          +0.212 ns        +0.121 ns
setup slack, shift, slow corner        +11.72 ns        +12.39 ns
clock latency, slow                    1.374 ns         1.632 ns
clock skew / port skew                 0.115 / 0.059    0.131 / 0.059
placed cells (synthesized)             29,389 (25,379)  30,115 (25,389)
cell area, utilization                 450,586 um2,     458,824 um2,
                                       61.1%            61.6%
power on the workload                  13.10 mW         12.81 mW
static IR drop                         0.027%           0.027%
coverage, lines / branches             100% / 98.9%     100% / 98.9%
mutants, all / control                 90% / 70%        90% / 70%
DRC, router violations                 0, 0             0, 0
=====================================  ===============  ===============

The first whole run, on the working build, failed on configuration rather than
layout. The slice's bench is the top's bench with the slice where it stands,
and it did not build because the slice's configuration did not name the top's
memories. Equivalence and the RTL check found 272 registers behind the 36
inferred clock gates different, because the scan swap puts each gate's test
enable on ``scan_mode`` and the check held only ``scan_en``. The reset
crossing was not listed. With those fixed, every gate-level run from an
all-ones start stopped on the delay memory wrapper's address check, which
fired before the reset had acted; the check is now armed by the first reset.

``make signoff-slice`` repeats the run. Not judged here: flat timing across
the hierarchy, the stricter antenna deck of the closing notes, and the
slice's Liberty against its layout.
