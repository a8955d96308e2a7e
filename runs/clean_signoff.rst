Make signoff from a clean checkout
==================================

Output FIFO change
------------------

``make signoff`` ran on a fresh clone of commit ``d6de372`` in a folder
beside the locked files, with an empty home folder, and ended with exit 0
after 165 minutes (9,922 s). It built and signed off the six-element
block at both grades and E8 at 137.5 MHz side by side, E8 with its own log
(``build/e8/signoff.log``). ``make handoff`` and ``make VARIANT=e8
handoff`` then ended with exit 0 in the same clone. Peak memory in use was
27.1 GB of 47 GB. The run shared the machine with the working build's
sign-off runs and flat timing of both builds, and with one run of
``.ci/run`` on a clone of the same commit (empty home folder, exit 0 after
469 s).

The commit carries the output FIFO's reset handshake, the sign-off
testbench whose gap flag after ``rst_smp_n`` is due on the first word
written after the reset, an empty ``signoff/pending``, and the top's clock
balance with one session a round (runs/boundary_balance.rst). The final
DEFs of both ECO tops equal those of the working build that the commit
messages quote.

The verdicts, from the two logs::

    SIGNOFF PASS dbf_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dbf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tutsan_dbf_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS tutsan_dbf_eco_150: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS dbf_slice_e8: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS tutsan_dbf_e8: 32 passed; not applicable: rebuilt, faults

Main figures of the six sign-off runs (``scripts/signoff_figures.py`` on
their reports):

==============================  ==================  ==================  ==================  ==================  ==================  ==================
figure                          dbf_slice_150       dbf_slice           tutsan_dbf_eco_150  tutsan_dbf_eco      dbf_slice_e8        tutsan_dbf_e8
==============================  ==================  ==================  ==================  ==================  ==================  ==================
verdict                         PASS                PASS                PASS                PASS                PASS                PASS
setup slack, slow corner, func  +0.114 ns           +0.702 ns           +0.131 ns           +0.719 ns           +0.331 ns           +0.524 ns
hold slack, fast corner, func   +0.105 ns           +0.105 ns           +0.085 ns           +0.085 ns           +0.102 ns           +0.095 ns
hold slack, slow corner, func   +0.283 ns           +0.283 ns           +0.248 ns           +0.248 ns           +0.342 ns           +0.218 ns
worst setup / hold, any mode    +0.114 / +0.105 ns  +0.702 / +0.105 ns  +0.131 / +0.085 ns  +0.719 / +0.085 ns  +0.331 / +0.102 ns  +0.524 / +0.095 ns
placed cells                    18,203              18,203              16,839              16,839              27,146              19,955
synthesized cells               14,722              14,722              11,785              11,785              21,754              13,698
die area                        855,072 um2         855,072 um2         5,321,784 um2       5,321,784 um2       1,053,350 um2       6,126,971 um2
cell area                       325,623 um2         325,623 um2         376,749 um2         376,749 um2         456,496 um2         449,155 um2
wire length                     996,080 um          996,080 um          1,735,294 um        1,735,294 um        1,515,375 um        2,447,275 um
power on the workload           7.18 mW             6.13 mW             40.37 mW            34.99 mW            8.80 mW             47.69 mW
static IR drop                  0.029%              0.025%              0.063%              0.057%              0.031%              0.056%
clock skew at the registers     0.127 ns            0.127 ns            0.219 ns            0.219 ns            0.178 ns            0.295 ns
lines / branches covered        100.0% / 98.1%      100.0% / 98.1%      100.0% / 99.7%      100.0% / 99.8%      100.0% / 98.5%      100.0% / 99.9%
mutants caught, all / control   86.7% / 95.0%       86.7% / 95.0%       90.0% / 90.0%       90.0% / 90.0%       90.0% / 80.0%       86.7% / 90.0%
DRC / router violations         0 / 0               0 / 0               0 / 0               0 / 0               0 / 0               0 / 0
==============================  ==================  ==================  ==================  ==================  ==================  ==================

The record check passed in every run against ``runs/signoff.csv`` as
committed (the tops' figures written in ``b70e24b``); the tops' setup slack moved by -0.085 ns (six elements, both grades) and
+0.003 ns (E8) with the new clock balance.

The bench, coverage, mutant and gate-level checks that stood in
``signoff/pending`` before this commit all ran and passed: the tops' bench
17 of 17 items, gate level 24 of 24, the slices' 11 of 11 and 16 of 16.
The mutant draws left these survivors, none of which got a better test:

=====================  ==========================================================
run                    survivors
=====================  ==========================================================
dbf_slice, 150 too     0, 7, 19, 23; control 108 (release 2.0's)
tutsan_dbf_eco, 150    2 (first flop of ``u_fifo.g_sync[3].u_sync_wr_gray`` never
                       reset), 15, 22; control 96, 102
dbf_slice_e8           0, 7, 32 (``u_rotator0.m0_live`` never reset); control 90,
                       94, 100, 107
tutsan_dbf_e8          2 and 32 (``u_fifo.rd_cleared`` stuck at 1), 15, 22;
                       control 96, 102
=====================  ==========================================================

15, 22, 96 and 102 are the faults 13, 21, 96 and 102 of runs/mutants.rst,
numbered anew by the draw. ``rd_cleared`` stuck
at 1 lets the write side clear its pointer without seeing the read side
stopped. It also passed ``tb_reset_cross`` at seeds 1 to 3 at 137.5 MHz
(a copy of ``rtl/dbf_async_fifo.sv`` with the line planted, kept outside
the repository), so neither bench catches it; it is not proven equivalent.

Own checks of the six-element block: revision paths 8 of 8 at both grades
(setup +3.429 ns at 150 MHz slow, hold +0.464 ns fast), floorplan 25 and 97
passed, clock cells (1,045 of 1,046 and 1,714 of 1,717 clock-net drivers)
with the self-test failing a drive-2 tree inverter, scan shift 2 of 2 and
12 of 12 chains (14,452 flops), FOUR-STATE STOPS PASS at both periods (7
runs each), RESET PASS, RESET CROSSING PASS in every run (seeds 1 to 5 at
both grades) and its self-test, EXTRA CASES PASS (4 runs) and its
self-test, idle power 14.10% (150 MHz) and 14.14% (137.5 MHz) of 104.408
and 95.755 mW, FLAT TIMING PASS in 9 runs (setup +0.113 ns, hold +0.085 ns,
pairs 0.066 ns at most), 0 strict antenna violations on each GDS with the
deck's self-test, and ``release 2.0 unchanged: 2 files equal``.

Own checks of E8 (``make signoff-e8`` inside ``make signoff``): revision
paths 8 of 8 (setup +2.995 ns slow, hold +0.572 ns fast) with the self-test
failing the top without the muxes, the ECO timing self-test, floorplan 25
passed (starting utilization 52.7%) and 105 passed, the timing view and pin
antenna self-tests, clock cells (1,407 of 1,408 and 2,038 of 2,041
clock-net drivers) with the self-test, scan shift 2 of 2 (3,515 flops) and
12 of 12 (18,634 flops), FOUR-STATE STOPS PASS (7 seeds, 24 stops each,
rejoin 1.55 sync periods at most, narrowest pulse 50%), RESET PASS, RESET
CROSSING PASS in every run and its self-test, EXTRA CASES PASS (2 runs)
with 8 of 8 history mutants caught and the self-test failing with a short
trial removed, idle power 12.81% (18.206 of 142.075 mW), FLAT TIMING PASS
in 6 runs (setup +0.331 ns, hold +0.095 ns, pairs 0.101 ns at most,
``clk_smp`` 2.838 ns and 0.549 ns across the slices), 0 strict antenna
violations on each GDS (31 rules) with the deck's self-test failing the
planted gates, and cell counts of 27,146 placed cells a slice and 19,913
at the top before the ECO's 42.

``make handoff`` wrote 24 files into ``build/handoff/manifest.csv`` and
``make VARIANT=e8 handoff`` 22 into ``build/e8/handoff/manifest.csv``, each
with its SHA-256 and commit ``d6de372``.

E8 and release 2.0 in one run
-----------------------------

``make signoff`` ran on a fresh clone of commit ``506cdee`` in a folder
beside the locked files, so that the lock check applies, with an empty home
folder, and ended with exit 0 after 225 minutes (13,527 s). It built and
signed off the six-element block at both grades and E8 at 137.5 MHz side by
side, E8 with its own log (``build/e8/signoff.log``). The six-element half
wrote its last result 167 minutes in, and E8's top sign-off ended 123
minutes in; E8's own checks, the last of them the strict antenna deck on its
top, took the rest. Then ``make handoff`` and ``make VARIANT=e8 handoff``
ended with exit 0 in the same clone. Peak memory in use was 25.3 GB of 47
GB. The run shared the machine with one run of ``.ci/run`` on a clone of the
same commit (empty home folder, exit 0 after 879 s), from the 115th to the
130th minute.

The verdicts, from the two logs::

    SIGNOFF PASS dbf_slice_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dbf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tutsan_dbf_eco_150: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS tutsan_dbf_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS dbf_slice_e8: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS tutsan_dbf_e8: 32 passed; not applicable: rebuilt, faults

Each run passed the lock check (``PASS  lock``, 3 of 3 items for the
slices, 2 of 2 for the six-element tops, 3 of 3 for E8's top), which the
clean run of release 2.0 could not apply; with it the six-element runs
count one check more than there. E8's slice has no goals until its release.

Main figures of the six sign-off runs (``scripts/signoff_figures.py`` on
their reports):

==============================  ==================  ==================  ==================  ==================  ==================  ==================
figure                          dbf_slice_150       dbf_slice           tutsan_dbf_eco_150  tutsan_dbf_eco      dbf_slice_e8        tutsan_dbf_e8
==============================  ==================  ==================  ==================  ==================  ==================  ==================
verdict                         PASS                PASS                PASS                PASS                PASS                PASS
setup slack, slow corner, func  +0.114 ns           +0.702 ns           +0.484 ns           +1.072 ns           +0.331 ns           +1.050 ns
hold slack, fast corner, func   +0.105 ns           +0.105 ns           +0.080 ns           +0.080 ns           +0.102 ns           +0.090 ns
hold slack, slow corner, func   +0.283 ns           +0.283 ns           +0.257 ns           +0.257 ns           +0.342 ns           +0.276 ns
worst setup / hold, any mode    +0.114 / +0.105 ns  +0.702 / +0.105 ns  +0.484 / +0.080 ns  +1.072 / +0.080 ns  +0.331 / +0.102 ns  +1.050 / +0.090 ns
placed cells                    18,203              18,203              16,748              16,748              27,146              20,318
synthesized cells               14,722              14,722              11,725              11,725              21,754              14,063
die area                        855,072 um2         855,072 um2         5,321,784 um2       5,321,784 um2       1,053,350 um2       6,126,971 um2
cell area                       325,623 um2         325,623 um2         374,325 um2         374,325 um2         456,496 um2         453,023 um2
wire length                     996,080 um          996,080 um          1,734,305 um        1,734,305 um        1,515,375 um        2,366,845 um
power on the workload           7.18 mW             6.13 mW             40.25 mW            34.88 mW            8.80 mW             47.75 mW
static IR drop                  0.029%              0.025%              0.060%              0.055%              0.031%              0.058%
clock skew at the registers     0.127 ns            0.127 ns            0.303 ns            0.303 ns            0.178 ns            0.382 ns
lines / branches covered        100.0% / 98.1%      100.0% / 98.1%      100.0% / 99.8%      100.0% / 100.0%     100.0% / 98.5%      100.0% / 100.0%
mutants caught, all / control   86.7% / 95.0%       86.7% / 95.0%       93.3% / 90.0%       93.3% / 90.0%       90.0% / 75.0%       93.3% / 90.0%
DRC / router violations         0 / 0               0 / 0               0 / 0               0 / 0               0 / 0               0 / 0
==============================  ==================  ==================  ==================  ==================  ==================  ==================

The six-element figures equal release 2.0's clean run, and E8's equal the
working build of ``e775591`` (flow/e8/README.rst); the record check passed
in every run.

Own checks of E8 (``make signoff-e8`` inside ``make signoff``):

==================================  ==========================================
check                               result
==================================  ==========================================
revision paths                      8 of 8 bits through their muxes; setup
                                    +4.166 ns slow, +5.946 ns fast, hold
                                    +1.382 ns slow, +0.501 ns fast; the
                                    self-test fails the top without the muxes
ECO timing self-test                the stage stops on a shift mode whose
                                    hold fails
floorplan checks                    25 passed (slice, starting utilization
                                    52.7%), 105 passed (top, channels
                                    29.76 um)
timing views, pin antennas          the self-tests fail a slow view given as
                                    the fast one and an abstract without
                                    antenna figures
clock cells                         drive 4 and more (1,407 of 1,408 and
                                    2,313 of 2,316 clock net drivers, the rest
                                    not clock cells); the self-test fails a
                                    drive-2 tree inverter
scan shift                          2 of 2 chains (slice, 3,515 flops), 12 of
                                    12 (top, 18,614 flops), with the
                                    functional resets held and toggled
four-state stops                    7 seeds at 7.2727 ns, 24 stops each,
                                    rejoin 1.55 sync periods at most,
                                    narrowest pulse 50%, ``L`` 21: FOUR-STATE
                                    STOPS PASS
four-state reset                    RESET PASS
E8 extra cases                      EXTRA CASES PASS (2 runs), all eight
                                    history mutants caught, and the self-test
                                    fails with a short trial removed
idle power                          12.76% of four-beam power (18.124 of
                                    142.043 mW, standard cells): IDLE POWER
                                    PASS
flat timing                         func and shift at slow, typical and fast:
                                    FLAT TIMING PASS, setup +0.331 ns, hold
                                    +0.090 ns, pairs 0.107 ns at most,
                                    ``clk_smp`` 2.628 ns and 0.551 ns across
                                    the slices, ``clk_lnk`` 0.444 / 0.009 ns,
                                    ``clk_apb`` 0.410 / 0.008 ns (slow)
strict antenna deck                 31 rules, 0 violations on each GDS (slice,
                                    and the top with the slices merged)
cell counts                         placed 27,146 a slice and 20,276 at the top
                                    before the ECO's 42, as in
                                    runs/e8_size.rst
``make VARIANT=e8 handoff``         22 files in
                                    ``build/e8/handoff/manifest.csv``, each
                                    with its SHA-256, commit ``506cdee``
==================================  ==========================================

The six-element own checks gave release 2.0's results: revision paths 8 of 8
at both grades (setup +3.237 ns at 150 MHz slow), floorplan 25 and 97
passed, clock cells as in release 2.0, scan shift 2 of 2 and 12 of 12
(14,432 flops), FOUR-STATE STOPS PASS at both periods (7 seeds each), RESET
PASS, EXTRA CASES PASS with six of six history mutants caught, idle power
14.20% (150 MHz) and 14.25% (137.5 MHz), FLAT TIMING PASS in 9 runs and 0
strict antenna violations on each GDS. ``make release-2-0-unchanged`` found
the six files of runs/release_2_0.sha256 equal (``release 2.0 unchanged: 6
files equal``), and its self-test failed a netlist with one line added.
``make handoff`` wrote 24 files into ``build/handoff/manifest.csv``, commit
``506cdee``.

Failed on the way
~~~~~~~~~~~~~~~~~

Two clean runs before this one stopped at E8, each mended at its cause:

* ``d4cf52f``: E8's ``make handoff`` failed with "missing
  dbf_slice.func_150.sdc", since the manifest script listed the 150 MHz SDC
  that E8 does not write. The script now takes the SDC kinds from the make
  (``1ad91ca``); the six-element manifest of a ``d4cf52f`` build comes out
  the same byte for byte, and asking for ``func_150`` on E8 fails.
* ``1ad91ca``: E8's slice sign-off failed its design, bench and later
  checks, because it ran before anything had made E8's patched sources
  (``build/e8/eco/src``), which E8's bench reads. E8's slice sign-off now
  depends on them (``506cdee``).

A third clean run of ``506cdee`` had passed every sign-off run but E8's top,
which was in its DRC check, when its machine was restarted; this run
repeats it from the start.


Release 2.0
-----------

Release 2.0 is the build of commit ``7825d2e``. ``make signoff`` ran on a
fresh clone of it with an empty home folder and ended with exit 0 after
161 minutes (9,643 s), with the runs below sharing the machine for the
last 80 of them. It built the slice at 150 MHz to its routed views,
the top against them (both through their routed repair), the
identification register's ECO on that top (185 s for the stage and 32 s
for the final views), the hand-off views and the pictures, then ran the
sign-off command on the slice and on the ECO's top at both grades and every
own check. ``make handoff`` then ended with exit 0 after 9 s in the
same clone. While the sign-off runs and own checks ran, the same clone gave
``signoff run --release`` for the four configurations, ``make
release-1-2-top``, ``make signoff-dropin``, and ``make final-trial
signoff-trial``, each ending with exit 0.

==================================  ==========================================
step                                result
==================================  ==========================================
build, hand-off views, pictures     both levels to GDS at 150 MHz and the ECO
                                    on the top; hand-off SDC of ``func_150``,
                                    ``func_137`` and ``shift`` read back at
                                    three corners
slice sign-off, 150 / 137.5 MHz     SIGNOFF PASS, 29 passed each, goals and
                                    record included
ECO top sign-off, 150 / 137.5 MHz   SIGNOFF PASS, 31 passed each, levels,
(``tutsan_dbf_eco_150``,            frozen, goals and record included
``tutsan_dbf_eco``)
revision bits                       8 of 8 timed through their muxes at slow
                                    and fast at both grades; the self-test
                                    fails the top without the muxes
ECO timing self-test                the stage stops on a shift mode whose
                                    hold fails
floorplan checks                    25 passed (slice), 97 passed (top);
                                    starting utilization 53.1%
timing views, pin antennas          in corner order; the self-tests fail a
                                    slow view given as the fast one and an
                                    abstract without antenna figures
clock cells                         drive 4 and more at both levels (1,045 of
                                    1,046 and 1,633 of 1,636 clock net
                                    drivers, the rest not clock cells); the
                                    self-test fails a drive-2 tree inverter
scan shift                          2 of 2 chains (slice), 12 of 12 (ECO top,
                                    14,432 flops), with the functional resets
                                    held and toggled
four-state stop and restart         7 seeds at 6.6667 and at 7.2727 ns,
                                    FOUR-STATE STOPS PASS at both
four-state reset                    RESET PASS
extra cases                         EXTRA CASES PASS at both periods; all six
                                    history mutants caught
idle power                          150 MHz: 104.201 mW, 14.20%; 137.5 MHz:
                                    95.567 mW, 14.25%; IDLE POWER PASS
flat timing                         func at 150 and 137.5 MHz and shift, each
                                    at slow, typical and fast, all PASS,
                                    boundary 0.112 ns at most
strict antenna deck                 31 rules, 0 violations on each GDS
``make handoff``                    24 files in
                                    ``build/handoff/manifest.csv``, each with
                                    its SHA-256, commit ``7825d2e``
``signoff run --release``           SIGNOFF PASS for ``dbf_slice_150`` and
                                    ``dbf_slice`` (29 passed, 977 and
                                    1,058 s) and ``tutsan_dbf_eco_150`` and
                                    ``tutsan_dbf_eco`` (31 passed, 1,290 and
                                    1,294 s)
``make release-1-2-top``            release 1.2's final top rebuilt from
                                    ``03b3908`` in 1,945 s, equal to its
                                    SHA-256
``make signoff-dropin``             SIGNOFF PASS, 31 passed, frozen 3 of 3 (pins, pin order,
                                    outline)
``make signoff-trial``              SIGNOFF PASS, 31 passed, frozen 14 of 14
                                    (2 nets rerouted, no cell changed)
==================================  ==========================================

The verdicts, from the logs of ``make signoff`` and the later runs::

    SIGNOFF PASS dbf_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dbf_slice_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tutsan_dbf_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS tutsan_dbf_eco_150: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS tutsan_dbf_dropin: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS tutsan_dbf_trial: 31 passed; not applicable: lock, rebuilt, faults

Main figures of the four sign-off runs (``scripts/signoff_figures.py`` on
their reports):

==============================  ==================  ==================  ==================  ==================
figure                          dbf_slice_150       dbf_slice           tutsan_dbf_eco_150  tutsan_dbf_eco
==============================  ==================  ==================  ==================  ==================
verdict                         PASS                PASS                PASS                PASS
setup slack, slow corner, func  +0.114 ns           +0.702 ns           +0.484 ns           +1.072 ns
hold slack, fast corner, func   +0.105 ns           +0.105 ns           +0.080 ns           +0.080 ns
hold slack, slow corner, func   +0.283 ns           +0.283 ns           +0.257 ns           +0.257 ns
worst setup / hold, any mode    +0.114 / +0.105 ns  +0.702 / +0.105 ns  +0.484 / +0.080 ns  +1.072 / +0.080 ns
placed cells                    18,203              18,203              16,748              16,748
synthesized cells               14,722              14,722              11,725              11,725
die area                        855,072 um2         855,072 um2         5,321,784 um2       5,321,784 um2
cell area                       325,623 um2         325,623 um2         374,325 um2         374,325 um2
wire length                     996,080 um          996,080 um          1,734,305 um        1,734,305 um
power on the workload           7.18 mW             6.13 mW             40.25 mW            34.88 mW
static IR drop                  0.029%              0.025%              0.060%              0.055%
clock skew at the registers     0.127 ns            0.127 ns            0.303 ns            0.303 ns
lines / branches covered        100.0% / 98.1%      100.0% / 98.1%      100.0% / 99.8%      100.0% / 100.0%
mutants caught, all / control   86.7% / 95.0%       86.7% / 95.0%       93.3% / 90.0%       93.3% / 90.0%
DRC / router violations         0 / 0               0 / 0               0 / 0               0 / 0
==============================  ==================  ==================  ==================  ==================

The ECO top's frozen check against the top before the ECO::

    PASS  frozen       5 of 5 items passed
      placement, clock_tree, pins, pin_order, outline: 0 changes each
      cells_added 42, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 97

Drop-in
~~~~~~~

``signoff/tutsan_dbf_dropin.toml`` judges the released top at 150 MHz with
its ``[frozen]`` start at release 1.2's final top, which ``make
release-1-2-top`` rebuilt from ``03b3908`` in ``build/release_1_2`` (its
own clone and build, with none of this build's make variables) and held to
the SHA-256 in ``runs/release_1_2_top.sha256``. It keeps only what the tile
sees::

    PASS  frozen       3 of 3 items passed
      pins, pin_order, outline: 0 changes each

The layout inside changed throughout, as expected of a new slice and a new
tree: the run counts 2,982 cells added, 3,113 removed, 6,014 resized, 13,625
moved and 19,299 nets rerouted against release 1.2's top, which the check
records and does not judge.

Lock
~~~~

The clone stood away from the folder that holds the locked files, so the
lock check of these runs reads "not applicable". The working build's runs
of the same commit's files, in a checkout that stands beside that folder,
passed the lock check in each of the eight configurations.

The clean run's final DEFs of the slice, the top and the ECO's top equal
the working build's byte for byte, and every sign-off figure above equals
the one recorded in ``runs/signoff.csv`` from the working build; the
record check passed in every run.

Release 1.2
-----------

Release 1.2 is the build of commit ``03b3908``. ``make signoff`` ran on a
fresh clone of it with an empty home folder and ended with exit 0 after
71 minutes (4,230 s). It built the slice to its routed views, release
1.1's top against them (both through their ECO stages), then the
identification register's ECO on that top (33 s for the stage and 26 s for
the final views), the hand-off views and the pictures of the released top,
then ran the sign-off command on the slice and on the ECO's top and every
own check. ``make handoff`` then ran in the same clone and ended with exit
0 after 3 s, and ``signoff run --release`` passed at both levels of the
same build.

==================================  ==========================================
step                                result
==================================  ==========================================
build, hand-off views, pictures     both levels to GDS, release 1.1's top and
                                    the ECO on it; hand-off SDC read back at
                                    three corners in both modes
slice sign-off                      SIGNOFF PASS, 30 passed, lock, goals and
                                    record included
ECO top sign-off                    SIGNOFF PASS, 32 passed, lock, levels,
(``tutsan_dbf_eco``)                frozen, goals and record included
slice against release 1.1           final DEF and netlist equal to those of
                                    ``a915d40``'s build by SHA-256; the
                                    self-test fails a DEF with a line added
revision bits                       8 of 8 timed through their muxes at slow
                                    and fast; the self-test fails release
                                    1.1's top (8 bits without a path)
floorplan checks                    25 passed (slice), 97 passed (top);
                                    starting utilization 52.7%
timing views, pin antennas          in corner order; the self-tests fail a
                                    slow view given as the fast one and an
                                    abstract without antenna figures
clock cells                         drive 4 and more at both levels (1,029 of
                                    1,030 and 1,743 of 1,746 clock net
                                    drivers, the rest not clock cells); the
                                    self-test fails a drive-2 tree inverter
scan shift                          2 of 2 chains (slice), 12 of 12 (ECO top,
                                    14,268 flops), with the functional resets
                                    held and toggled
four-state stop and restart         7 seeds on the patched RTL, FOUR-STATE
                                    STOPS PASS, the table of release 1.1
four-state reset                    RESET PASS
idle power                          13.98%, IDLE POWER PASS
flat timing                         func and shift at slow, typical and fast,
                                    all PASS, boundary 0.082 ns at most
strict antenna deck                 31 rules, 0 violations on each GDS
``make handoff``                    22 files in
                                    ``build/handoff/manifest.csv``, each with
                                    its SHA-256, commit ``03b3908``, the top
                                    from ``build/tutsan_dbf_eco/final``
slice, ``signoff run --release``    SIGNOFF PASS, 30 passed, in 346 s
ECO top, ``signoff run --release``  SIGNOFF PASS, 32 passed, in 539 s
==================================  ==========================================

Main figures of the two sign-off runs (``scripts/signoff_figures.py`` on
their reports):

==============================  ==================  ==================
figure                          dbf_slice           tutsan_dbf_eco
==============================  ==================  ==================
verdict                         PASS                PASS
setup slack, slow corner, func  +0.249 ns           +1.057 ns
hold slack, fast corner, func   +0.123 ns           +0.083 ns
hold slack, slow corner, func   +0.326 ns           +0.243 ns
worst setup / hold, any mode    +0.249 / +0.123 ns  +1.057 / +0.083 ns
placed cells                    17,802              16,924
synthesized cells               14,561              11,652
die area                        855,072 um2         5,321,784 um2
cell area                       317,743 um2         373,345 um2
wire length                     963,020 um          1,733,814 um
power on the workload           5.93 mW             33.93 mW
static IR drop                  0.025%              0.052%
clock skew at the registers     0.141 ns            0.219 ns
lines / branches covered        100.0% / 98.1%      100.0% / 100.0%
mutants caught, all / control   86.7% / 95.0%       90.0% / 95.0%
DRC / router violations         0 / 0               0 / 0
==============================  ==================  ==================

The ECO top's frozen check against release 1.1's final DEF::

    PASS  frozen       5 of 5 items passed
      placement, clock_tree, pins, pin_order, outline: 0 changes each
      cells_added 42, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 105

The ECO top's figures equal those recorded in ``runs/signoff.csv`` from the
working build, and the record check passed at both levels. The clean run's
final DEFs equal the working build's byte for byte, its slice DEF and
netlist equal the clean build of ``a915d40`` (the checksum check above),
and release 1.1's top, rebuilt on the way, equals that build's final DEF
too. The lock note of release 1.1 below holds here as well.

Release 1.1
-----------

Release 1.1 is the build of commit ``a915d40``. ``make signoff`` ran on a
fresh clone of it with an empty home folder and ended with exit 0 after
67 minutes (4,043 s). It built the slice to its routed views, the
top against them (both through their ECO stages), the hand-off views and
the pictures, then ran the sign-off command on both levels and every own
check. ``make handoff`` then ran in the same clone and ended with exit 0
after 5 s, and ``signoff run --release`` passed at both levels of the
same build.

==================================  ==========================================
step                                result
==================================  ==========================================
build, hand-off views, pictures     both levels to GDS; abstracts' antenna
                                    figures true to the layout; hand-off SDC
                                    read back at three corners in both modes
slice sign-off                      SIGNOFF PASS, 30 passed, lock, goals and
                                    record included
top sign-off                        SIGNOFF PASS, 31 passed, lock, levels,
                                    goals and record included
floorplan checks                    25 passed (slice), 97 passed (top);
                                    starting utilization 52.7%
timing views, pin antennas          in corner order; the self-tests fail a
                                    slow view given as the fast one and an
                                    abstract without antenna figures
clock cells                         drive 4 and more at both levels; the
                                    self-test fails a drive-2 tree inverter
scan shift                          2 of 2 chains (slice), 12 of 12 (top), with
                                    the functional resets held and toggled
four-state stop and restart         7 seeds, FOUR-STATE STOPS PASS
four-state reset                    RESET PASS
idle power                          13.98%, IDLE POWER PASS
flat timing                         func and shift at slow, typical and fast,
                                    all PASS, boundary 0.082 ns at most
strict antenna deck                 31 rules, 0 violations on each GDS
``make handoff``                    22 files in
                                    ``build/handoff/manifest.csv``, commit
                                    ``a915d40``
slice, ``signoff run --release``    SIGNOFF PASS, 30 passed, in 340 s
top, ``signoff run --release``      SIGNOFF PASS, 31 passed, in 475 s
==================================  ==========================================

Main figures of the two sign-off runs (``scripts/signoff_figures.py`` on
their reports):

==============================  ==================  ==================
figure                          dbf_slice           tutsan_dbf
==============================  ==================  ==================
verdict                         PASS                PASS
setup slack, slow corner, func  +0.249 ns           +1.057 ns
hold slack, fast corner, func   +0.123 ns           +0.083 ns
hold slack, slow corner, func   +0.326 ns           +0.243 ns
worst setup / hold, any mode    +0.249 / +0.123 ns  +1.057 / +0.083 ns
placed cells                    17,802              16,882
synthesized cells               14,561              11,787
die area                        855,072 um2         5,321,784 um2
cell area                       317,743 um2         372,870 um2
wire length                     963,020 um          1,729,755 um
power on the workload           5.93 mW             33.92 mW
static IR drop                  0.025%              0.052%
clock skew at the registers     0.141 ns            0.219 ns
lines / branches covered        100.0% / 98.1%      100.0% / 100.0%
mutants caught, all / control   86.7% / 95.0%       93.3% / 95.0%
DRC / router violations         0 / 0               0 / 0
==============================  ==================  ==================

These equal the figures recorded in ``runs/signoff.csv`` from the working
build of ``977cfb4`` (the same flow; the commits since change records), and
the record check passed at both levels. The working build's final DEFs and
the clean run's are the same byte for byte.

The top's clock report of the same build (``build/tutsan_dbf/final/
clocks_slow.txt``) at the slow corner::

    clk_lnk: 59 top sinks from 0.469 to 0.478 ns, skew 0.009 ns
    clk_apb: 94 top sinks from 0.435 to 0.446 ns, skew 0.011 ns

The lock check compares the project with the locked files that stand beside
the checkout. In a checkout without them the check is not applicable (a
clone of the release commit in a folder of its own reads ``N/A lock``), so
each level passes one check fewer there: 29 and 30 where this run passed 30
and 31, and likewise for release 1.0, with the other checks and figures
unchanged.

Release 1.0
-----------

Release 1.0 is the build of commit ``e7eb5d1``. ``make signoff`` ran on a
fresh clone of it with an empty home folder and ended with exit 0 after
94 minutes (5,630 s). It built the slice to its routed
views, the top against them (both through their ECO stages), the hand-off
views and the pictures, then ran the sign-off command on both levels and
every own check. ``make handoff`` then ran in the same clone and ended with
exit 0 after 4 s, and ``signoff run --release`` passed at both
levels of the same build.

==================================  ==========================================
step                                result
==================================  ==========================================
build, hand-off views, pictures     both levels to GDS; abstracts' antenna
                                    figures true to the layout; hand-off SDC
                                    read back at three corners in both modes
slice sign-off                      SIGNOFF PASS, 30 passed, lock, goals and
                                    record included
top sign-off                        SIGNOFF PASS, 31 passed, lock, levels,
                                    goals and record included
floorplan checks                    25 passed (slice), 97 passed (top)
timing views, pin antennas          in corner order; the self-tests fail a
                                    slow view given as the fast one and an
                                    abstract without antenna figures
scan shift                          2 of 2 chains (slice), 12 of 12 (top), with
                                    the functional resets held and toggled
four-state stop and restart         7 seeds, FOUR-STATE STOPS PASS
four-state reset                    RESET PASS
idle power                          10.79%, IDLE POWER PASS
flat timing                         func and shift at slow, typical and fast,
                                    all PASS, boundary 0.110 ns at most
strict antenna deck                 31 rules, 0 violations on each GDS
``make handoff``                    22 files in
                                    ``build/handoff/manifest.csv``, commit
                                    ``e7eb5d1``
slice, ``signoff run --release``    SIGNOFF PASS, 30 passed, in 291 s
top, ``signoff run --release``      SIGNOFF PASS, 31 passed, in 382 s
==================================  ==========================================

Main figures of the two sign-off runs (``scripts/signoff_figures.py`` on
their reports):

==============================  ==================  ==================
figure                          dbf_slice           tutsan_dbf
==============================  ==================  ==================
verdict                         PASS                PASS
setup slack, slow corner, func  +0.318 ns           +0.748 ns
hold slack, fast corner, func   +0.115 ns           +0.100 ns
hold slack, slow corner, func   +0.345 ns           +0.261 ns
worst setup / hold, any mode    +0.318 / +0.115 ns  +0.748 / +0.100 ns
placed cells                    21,805              16,896
synthesized cells               18,689              11,750
die area                        904,642 um2         5,523,081 um2
cell area                       341,844 um2         372,776 um2
wire length                     1,033,772 um        1,730,849 um
power on the workload           10.19 mW            50.62 mW
static IR drop                  0.024%              0.062%
clock skew at the registers     0.079 ns            0.097 ns
lines / branches covered        100.0% / 98.1%      100.0% / 100.0%
mutants caught, all / control   86.7% / 95.0%       93.3% / 95.0%
DRC / router violations         0 / 0               0 / 0
==============================  ==================  ==================

These equal the figures recorded in ``runs/signoff.csv`` from the working
run of ``4b3b516`` (the same code, with records and documents changed
since), and the two builds' DEFs are the same byte for byte.

The top's clock report of the same build (``build/tutsan_dbf/final/
clocks_slow.txt``) gives ``clk_lnk`` an insertion delay of 0.510 ns with a
skew of 0.012 ns over its 59 registers, and ``clk_apb`` 0.410 ns with
0.008 ns over 94, at the slow corner::

    clk_lnk: 59 top sinks from 0.498 to 0.510 ns, skew 0.012 ns
    clk_apb: 94 top sinks from 0.402 to 0.410 ns, skew 0.008 ns

The size target (about 91,000 placed cells; this build has 104,116) is not
judged by any of these steps and stays in ``signoff/pending``, with the
planned size corrected to about 105,000 from the count per unit
(runs/first_synthesis.rst). The release run does not fail on that row,
because no check of the sign-off command matches it.

Earlier clean runs
~~~~~~~~~~~~~~~~~~

=============  =============================================================
commit         outcome
=============  =============================================================
``4cd30df``    eight elements: SIGNOFF PASS at both levels, 140,215 placed
               cells (the trial of runs/first_synthesis.rst)
``5e0bf73``    six elements: stopped by the top's gate-level runs, which
               failed the scan-mode part of ``no_converter`` because the
               scan swap had put the inferred clock gates' test enable on
               ``scan_mode`` (mended in ``4b0285f``, runs/mutants.rst)
``21f5426``,   stopped by hand while that fix and the idle power report's
``bbbb3af``,   SRAM count were mended
``3af309a``
``4b0285f``    six elements: SIGNOFF PASS at both levels in 78 minutes,
               105,189 placed cells; setup +0.317 / +0.718 ns and hold
               +0.111 / +0.075 ns (slice / top)
``350090a``    release candidate, stopped by hand after two minutes to bring
               the size row of ``signoff/pending`` to this build's count
=============  =============================================================
