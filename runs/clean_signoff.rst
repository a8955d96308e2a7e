Make signoff from a clean checkout
==================================

``make signoff`` ran on a fresh clone of commit ``4b0285f`` with an empty
home folder and ended with exit 0 after 78 minutes (4,650 s). It built the
slice to its routed views, the top against them (both through their ECO
stages), and the hand-off views, then ran the sign-off command on both
levels and every own check.

==================================  ==========================================
step                                result
==================================  ==========================================
build and hand-off views            both levels to GDS, hand-off SDC read back
                                    at three corners in both modes
slice sign-off                      SIGNOFF PASS, 28 passed, record included
top sign-off                        SIGNOFF PASS, 30 passed, levels and record
                                    included
floorplan checks                    25 passed (slice), 97 passed (top)
timing views                        in corner order; the self-test fails a
                                    slow view given as the fast one
scan shift                          2 of 2 chains (slice), 12 of 12 (top), with
                                    the functional resets held and toggled
four-state stop and restart         7 seeds, FOUR-STATE STOPS PASS
four-state reset                    RESET PASS
idle power                          10.77%, IDLE POWER PASS
flat timing                         func and shift at slow, typical and fast,
                                    all PASS, boundary 0.083 ns at most
strict antenna deck                 31 rules, 0 violations on each GDS
==================================  ==========================================

Main figures of the two sign-off runs:

======================================  ==============  ==============
figure                                  slice           top
======================================  ==============  ==============
setup slack, slow corner, func          +0.317 ns       +0.718 ns
hold slack, fast corner                 +0.111 ns       +0.075 ns
hold slack, slow corner                 +0.364 ns       +0.255 ns
placed cells                            21,793          18,017
static IR drop                          0.024%          0.056%
lines and branches covered              100%, 98.1%     100%, 100%
mutants caught, all and control         86.7%, 95%      93.3%, 95%
DRC and router violations               0               0
======================================  ==============  ==============

The top's clock report of the same build (``build/tutsan_dbf/final/
clocks_slow.txt``) gives ``clk_lnk`` an insertion delay of 0.539 ns with a
skew of 0.013 ns over its 59 registers, and ``clk_apb`` 0.408 ns with
0.011 ns over 94, at the slow corner::

    clk_lnk: 59 top sinks from 0.525 to 0.539 ns, skew 0.013 ns
    clk_apb: 94 top sinks from 0.398 to 0.408 ns, skew 0.011 ns

The slice's branch figure counts the slice's own code, whose scan-mode arm
of the reset synchronizer the bench reaches only through the top.

Four clean runs came before this one, each stopped by a fault that the run
showed and that was mended before the next:

===========  ============================================================
commit       what stopped it, and the fix
===========  ============================================================
``5e0bf73``  The top's gate-level runs failed the scan-mode part of the
             ``no_converter`` run, because the scan swap had put the
             inferred clock gates' test enable on ``scan_mode`` (mended in
             ``4b0285f``, runs/mutants.rst). Its record check also failed on
             the top's power figure, which an earlier partial run had
             recorded without the slices (recorded again in ``bbbb3af``).
             The own checks, run on that build by hand, then failed idle
             power on the report's SRAM count of 17 (mended in
             ``3af309a``) and passed the rest.
``21f5426``  stopped by hand when the test-enable fix replaced its
             approach of moving the scan-mode part out of the sign-off
             bench (reverted in ``4b0285f``).
``bbbb3af``  stopped by hand once the idle power fault above was found.
``3af309a``  stopped by hand for the test-enable fix.
===========  ============================================================

The size target (about 91,000 placed cells; this build has 105,189) is not
judged by any of these steps and stays in ``signoff/pending``, with the
planned size corrected to about 105,000 from the count per unit
(runs/first_synthesis.rst).
