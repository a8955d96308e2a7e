Slice sign-off
==============

The whole sign-off run of ``dbf_slice`` ended SIGNOFF PASS at commit
``27ca3af``, with 28 checks passed and five not applicable (frozen, rebuilt,
levels, goals, faults). It took about 15 minutes, most of it DRC.

=====================================  ==================
figure                                 value
=====================================  ==================
setup slack, func, slow corner         +0.089 ns
hold slack, func, fast corner          +0.012 ns
hold slack, func, slow corner          +0.121 ns
setup slack, shift, slow corner        +12.39 ns
clock latency, slow                    1.632 ns
clock skew / port skew                 0.131 / 0.059 ns
placed cells (synthesized)             30,115 (25,389)
cell area, utilization                 458,824 um2, 61.6%
power on the workload                  12.81 mW
static IR drop                         0.027%
coverage, lines / branches             100% / 98.9%
mutants, all / control                 90% / 70%
DRC, router violations                 0, 0
=====================================  ==================

The first whole run, on the same layout, failed on configuration rather than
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
