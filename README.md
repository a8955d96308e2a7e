# tutsan-dbf

tutsan-dbf is the digital beamformer of a phased-array receiver tile, built
in IHP SG13G2. It takes six antenna elements, sampled as 8-bit I and Q at
34.375 MS/s, and forms four independent beams by true time delay: a coarse
delay in a two-port SRAM per element, then a six-tap interpolator per
element and beam that also decimates by 3/2, a complex gain per element and
beam, and a sum. Each beam leaves as one 16-bit I/Q word every six cycles
of the sample clock `clk_smp`, which runs at 137.5 MHz or, in the 150 MHz
speed grade, at 150 MHz (37.5 MS/s an element). Each beam is computed in a
beam slice (`dbf_slice`) that is hardened once and placed four times around
a central spine in the top (`tutsan_dbf`), with 15 SRAMs in all. The
requirements plan eight element paths and accept six to ten after trial
synthesis. The eight-element trial placed 140,215 cells against about
91,000, so the block has six (specification, Planned size).

The current release is 2.0, the build of commit `7825d2e`: one layout
signed off at 150 and at 137.5 MHz, with the identification register IDENT
(0xDBF0_6420) added by an ECO on its routed top. Release 2.0 has a fault at
the output FIFO: either reset cleared both FIFO sides at once, so a link
reset could corrupt DROP_COUNT and `rst_smp_n` cleared the link outputs
between `clk_lnk` edges. Main mends it, both tops are laid out again, and
main gives SIGNOFF PASS at every level, at both grades and in E8, in one
clean `make signoff` of `d6de372` (section Main after the output FIFO
change below); it is not released.

<img src="doc/images/routed_top.png" width="480" alt="routed top level">

The routed top of release 2.0 (3328.32 x 1598.94 um, drawn by `make
pictures` from the clean build of `7825d2e`): four slices around the spine,
whose two rows of delay SRAMs and the table SRAM face the logic band. The
white box marks the ECO's 42 cells.

## Building, testing and sign-off

The test command is `make ci`, which `.ci/run` calls on a clean checkout
after `make tool-check`. It runs the reference model's tests, sign-off's
lock, design, bench, coverage and mutant checks on the RTL, the slice
through placement with its placed checks, equivalence, floorplan checks
and scan shift, the extra cases and their self-test, the top through
placement with its floorplan check, the early sign-off of both levels, and
the lock, design and bench checks of the other top configurations.

`make signoff` is the whole build and sign-off. It builds the slice and
then the top from the RTL to GDS at 150 MHz (the Makefile exports
`CLK_SMP_PERIOD=6.6667`; the constraints default to 7.2727 ns), adds
IDENT by ECO on the routed top, writes the hand-off views and the
pictures, and runs the sign-off command on the slice and on the ECO's top
at both grades (`signoff/dbf_slice_150.toml`, `signoff/dbf_slice.toml`,
`signoff/tutsan_dbf_eco_150.toml`, `signoff/tutsan_dbf_eco.toml`). It then
runs the project's own checks, most with a self-test: revision paths,
floorplan, clock cells, scan shift, four-state stop, restart and reset,
the reset crossings at the output FIFO, the extra cases, idle power, flat
timing across the hierarchy and the strict antenna deck. `make handoff` writes the views of both levels and a
manifest with their SHA-256 into `build/handoff/`, and
doc/integration.rst describes what the tile needs from the block. Nothing that is built is committed.

Other targets: `make place-slice`, `final-slice`, `signoff-slice`,
`place-top`, `final-top`, `signoff-top`, `final-trial signoff-trial` (the
revision bump trial), `release-1-2-top` and `signoff-dropin` (the drop-in
check against release 1.2's top), `power-idle`, `four-state-stops`,
`four-state-reset`, `reset-crossing` (and its `reset-crossing-selftest`),
`extra-cases`, `scan-shift-top`, `flat-timing`,
`antenna-strict` (and its `antenna-strict-selftest`), `clock-cells-check`, `cell-counts`, `baseline` and
`cases` (regenerates the filter and the test cases from the model).

## Tools

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout, OpenROAD-flow-scripts with the IHP SG13G2 platform, and Python 3
with NumPy and pytest. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the steps each one runs are given
in [tools/README.rst](tools/README.rst).

## Main after the output FIFO change (not released)

Each reset now clears its own side of the output FIFO at once, and the
other side takes it through a handshake of synchronized levels, so the
link outputs change only on `clk_lnk` edges and the drop decision's inputs
only on `clk_smp` edges (specification, Beam words and the output FIFO;
runs/reset_crossing.rst). Both tops were laid out again from the new RTL;
the slices are unchanged, and the six-element slice still matches release
2.0's netlist and DEF. The sign-off testbench expects the gap flag on the
first word of each beam written after `rst_smp_n`; a word written before
the reset is sent whole.

Every figure below comes from one `make signoff` of `d6de372` in a fresh
clone beside the locked files, with an empty home folder
(runs/clean_signoff.rst, section Output FIFO change; run table rows
`fifo_clean_*` in runs/runs.csv). It gave SIGNOFF PASS at every level, at
both grades and in E8, with every own check passing, and `make handoff`
and `make VARIANT=e8 handoff` wrote the hand-off views in the same clone.
`signoff/pending` is empty.

<img src="doc/images/fifo_routed_top.png" width="480" alt="routed top level after the output FIFO change">

The routed ECO top of that run (`make pictures`, 3328.32 x 1598.94 um).

| target | limit | 150 MHz | 137.5 MHz | run |
|---|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | PASS, 30 passed | PASS, 30 passed | clean run |
| sign-off, ECO top | SIGNOFF PASS | PASS, 32 passed, lock, levels, frozen and record included | the same | clean run |
| bench, coverage, mutants, gate level | sign-off's bars | top: bench 17 of 17, coverage 3 of 3 (lines 100%), mutants 90%, gate level 24 of 24; slice: 11 of 11, 3 of 3, 86.7%, 16 of 16 | the same | sign-off, both levels |
| reset crossings | no output change off its clock's edge, no stale word | seeds 1 to 5 pass; release 2.0's RTL fails every seed (runs/reset_crossing.rst) | the same | `make reset-crossing` |
| top setup, slow corner | 0 ns or more | +0.131 ns | +0.719 ns | ECO top sign-off |
| top hold, fast / slow corner | 0 ns or more | +0.085 / +0.248 ns | the same | ECO top sign-off |
| flat setup / hold | 0 ns or more | +0.113 / +0.085 ns | +0.700 / +0.085 ns | `make flat-timing` |
| boundary pairs | within 0.15 ns | 0.066 slow, 0.054 typical, 0.050 fast | the same | `make flat-timing` |
| clk_smp insertion, skew across slices | 5.1, 0.7 ns | 2.677, 0.648 ns (slow) | the same | `make flat-timing` |
| clk_lnk, clk_apb insertion / skew | 2.7 / 0.5 ns | 0.508 / 0.012, 0.377 / 0.007 ns | the same | `make flat-timing` |
| placed cells | at most 91,000 | 89,651 (4 x 18,203 + 16,839) | the same | sign-off, both levels |
| four-beam standard-cell power | 105.6 / 96.77 mW | 104.408 mW | 95.755 mW | `make power-idle` |
| idle standard-cell power | 15% | 14.10% | 14.14% | `make power-idle` |
| sign-off power on the workload, slice / top | | 7.18 / 40.37 mW | 6.13 / 34.99 mW | sign-off, both levels |
| IR drop, slice / top | 2.0% / 1.0% | 0.029% / 0.063% | 0.025% / 0.057% | sign-off, both levels |
| revision bits through their muxes | all eight | setup +3.429 ns, hold +0.464 ns at least | setup +4.016 ns | `make revision-paths` |
| four-state stops, reset | as release 2.0 | 24 stops in 7 seeds, rejoin 1.53 sync periods at most, narrowest pulse 50% | rejoin 1.55; RESET PASS | `make four-state-stops four-state-reset` |
| extra cases | every history check | pass | pass | `make extra-cases` |
| scan shift | every chain | 12 of 12 (14,452 flops), slice 2 of 2 (2,658) | | `make scan-shift-top scan-shift-slice` |
| clock buffers and inverters | drive 4 and more | all (1,714 of 1,717 top and 1,045 of 1,046 slice clock-net drivers, the rest not clock cells) | | `make clock-cells-check` |
| strict antenna deck | ratio 200 | 0 violations on each GDS (31 rules); the deck's self-test fails the planted gates | | `make antenna-strict` |
| slice against release 2.0 | equal | 2 of 2 files | | `make release-2-0-unchanged` |

E8 in the same run (137.5 MHz) is in the section Eight-element derivative E8.

## Targets and results of release 2.0

Both grades are the same database, judged with each grade's constraints,
and a figure that does not depend on the period is given once. Every
figure comes from the clean run of `7825d2e` (runs/clean_signoff.rst), and
the last column names the check in it, or the record, that gives it.

| target | limit | 150 MHz | 137.5 MHz | run |
|---|---|---|---|---|
| beam throughput | 6 cycles per sample | 6.000 | 6.000 | sign-off bench, `+test=workload` |
| latency beyond delay and group delay | at most 24 cycles | 21 + beam (24 for beam 3) | the same | sign-off bench, every run |
| function | bit-exact to the model | locked bench and cases pass at `+period_ns=6.6667` | and at the default period | sign-off bench |
| IDENT | reads 0xDBF0_6420, writes ignored, error in `clk_smp` reset | as specified | | patched bench, ECO top sign-off |
| start cells moved or removed by the ECO | none, fill aside | 0 and 0 | | ECO top sign-off, frozen |
| cells added, nets rerouted by the ECO | recorded | 42, 97 nets | | ECO top sign-off, frozen |
| ECO run time from the new top's database | minutes | 185 s for the stage, 32 s for the final views | | clean run |
| revision bump | Via1 and Metal2 only | trial 2.0 to 2.1: Metal1 and Via2 to TopMetal2 unchanged, 2 nets rerouted, SIGNOFF PASS with 31 checks | | trial sign-off (runs/ident_eco.rst) |
| drop-in: top outline, pins, pin order | release 1.2's | 0 changes each against release 1.2's rebuilt top, SIGNOFF PASS | | `make signoff-dropin` |
| placed cells, four slices and the top | at most 91,000 | 89,560 (4 x 18,203 + 16,748) | the same | sign-off, both levels |
| standard-cell area, slice / top | | 325,623 / 374,325 um2 | the same | sign-off, both levels |
| four-beam standard-cell power, typical corner | at most 105.6 mW (150), 96.77 mW (137.5) | 104.201 mW | 95.567 mW | runs/idle_power.rst |
| idle standard-cell power | at most 15% of four-beam | 14.20% | 14.25% | runs/idle_power.rst |
| sign-off power on the workload, slice / top | | 7.18 / 40.25 mW | 6.13 / 34.88 mW | sign-off, both levels |
| slice setup, slow corner, 5% OCV | 0 ns or more | +0.114 ns | +0.702 ns | slice sign-off |
| slice hold, fast / slow corner | 0 ns or more | +0.105 / +0.283 ns | the same | slice sign-off |
| top setup, slow corner | 0 ns or more | +0.484 ns | +1.072 ns | ECO top sign-off |
| top hold, fast / slow corner | 0 ns or more | +0.080 / +0.257 ns | the same | ECO top sign-off |
| revision bits timed through their muxes | all eight | 8 of 8, setup +3.237 ns slow, hold +0.546 ns fast at least | setup +3.825 ns | `make revision-paths` |
| flat setup / hold across the hierarchy, three corners, both modes | 0 ns or more | +0.113 / +0.080 ns | +0.700 / +0.080 ns | runs/flat_timing.rst |
| top boundary registers against slice registers | within 0.15 ns at each corner | 0.112 slow, 0.056 typical, 0.037 fast | the same | runs/flat_timing.rst |
| clk_smp insertion delay, skew across slices | 5.1 ns, 0.7 ns | 2.326 ns, 0.642 ns (registers 0.129, SRAM pins 0.003; flat, slow) | the same | runs/flat_timing.rst |
| clk_lnk, clk_apb insertion delay | 2.7 ns | 0.509 ns, 0.391 ns | the same | runs/flat_timing.rst |
| clk_lnk, clk_apb skew | 0.5 ns | 0.015 ns, 0.011 ns | the same | runs/flat_timing.rst |
| recovery and removal | met at both corners, both modes | met at both levels | met | sign-off slack checks |
| static IR drop | 3% per rail (2.0% slice, 1.0% top budgets) | 0.029% slice, 0.060% top | 0.025%, 0.055% | sign-off, both levels |
| outline, slice / block | within the locked die area goals (904,650 / 5,523,100 um2) | 1639.20 x 521.64 um, 3328.32 x 1598.94 um (855,072 / 5,321,784 um2) | the same | sign-off goals |
| slice starting utilization | 53% | 53.1% | the same | `make floorplan-check` |
| channel between slices | at most 30 um | 29.76 um | the same | `make floorplan-check-top` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | the same | both floorplan checks |
| clock buffers and inverters | drive 4 and more, both levels | all | all | `make clock-cells-check` |
| four-state stop and restart | 20 stops each, bit-exact, back within 2 sync periods, pulses of 45% or more | 24 stops each in 7 seeds, rejoin 1.53 sync periods at most, narrowest pulse 50% | rejoin 1.55 at most | runs/four_state.rst |
| reset from X | every output known | | RESET PASS (the bench runs at 137.5 MHz only) | runs/four_state.rst |
| short-element rejoins, every element | caught for each element's history check | extra cases pass, 6 of 6 mutants caught | the same | runs/mutants.rst |
| scan shift | every chain | 12 of 12 chains (14,432 flops), with the functional resets held and toggled | | runs/scan_shift.rst |
| antennas, strict deck | ratio 200 (220 may stand) | no violation on either GDS | | runs/top_antenna.rst |
| sign-off, both levels | SIGNOFF PASS | PASS at both levels, also with `--release` | PASS at both levels, also with `--release` | runs/clean_signoff.rst |

## Open items

Nothing is open in `signoff/pending`, and main is not released: no release
of the output FIFO change has been asked for, and E8's release with its
outline goals is still to come. CHANGES.rst (Output FIFO reset crossings)
lists the change's weaknesses, among them the sign-off mutant survivors
that got no better test and the limits of the reset crossing bench. On
main the closest margins are four-beam power at 150 MHz (1.2 mW under its
ceiling), setup at 150 MHz (+0.113 ns flat, +0.131 ns at the top) and, in
E8, the boundary pairs (0.101 of 0.15 ns, flat, slow corner).

Nothing of release 2.0 was open in `signoff/pending`. Its known weaknesses,
each with its cause and run, are listed in CHANGES.rst (Release 2.0). The
closest margins are four-beam power at 150 MHz (1.4 mW under its ceiling),
setup at 150 MHz (+0.113 ns flat) and the boundary pairs (0.112 of
0.15 ns).

## Eight-element derivative E8

E8 is the eight-element derivative of release 2.0, at 137.5 MHz only: 128
input bits, eight delay SRAMs and the table SRAM in the spine, two
coefficient SRAMs in each slice (17 SRAMs), the same four beams, latency
and throughput, and IDENT 0xDBF0_8420. Its own package, rotator and track
generator are in `rtl/e8/`, its settings in `flow/e8/`, and its documents
are doc/e8_specification.rst and doc/e8_interface.rst. `make VARIANT=e8
TARGET` builds any target for E8 under `build/e8`, `make signoff-e8` signs
E8 off alone, and `make signoff` and `make ci` take E8 beside the
six-element block, whose own checks include `make release-2-0-unchanged`
(the slice's netlist and final DEF against release 2.0's,
runs/release_2_0.sha256; the clean run of `d6de372` matched both files,
runs/release_2_0_unchanged.rst).

E8 is not released. With the output FIFO change its top was laid out
again, and both levels signed off at 137.5 MHz, with every own check, in
the clean `make signoff` of `d6de372` beside the six-element block (lock
PASS in every configuration); the figures below come from that run
(runs/clean_signoff.rst, section Output FIFO change; run table rows
`e8_fifo_clean_*` in runs/runs.csv). E8's RTL is frozen at `9ead69f` apart from the output FIFO
change, which it shares with the six-element block, and its outlines are
set from the measured areas (runs/rtl_freeze.rst).

| target | limit | E8 | run |
|---|---|---|---|
| sign-off, both levels | SIGNOFF PASS | `dbf_slice_e8` 29 passed, `tutsan_dbf_e8` 32 passed; lock and record at both, levels and frozen at the top | clean run |
| function, latency, throughput | bit-exact, `L` 21, 6 cycles | E8 bench passes every test, `L` 21, 6.000; seeds 1 to 7 | sign-off bench; runs/e8_bench.rst |
| slice setup / hold | 0 ns or more | +0.331 / +0.102 ns (hold slow +0.342 ns) | slice sign-off |
| top setup / hold | 0 ns or more | +0.524 / +0.095 ns (hold slow +0.218 ns) | top sign-off |
| flat timing, three corners, both modes | 0 ns or more, pairs within 0.15 ns | setup +0.331 ns, hold +0.095 ns, pairs 0.101 ns (slow) | `make VARIANT=e8 flat-timing` |
| `clk_smp` insertion / skew across slices | 5.1 / 0.7 ns | 2.838 / 0.549 ns (flat, slow) | `make VARIANT=e8 flat-timing` |
| `clk_lnk`, `clk_apb` insertion / skew | 2.7 / 0.5 ns | 0.471 / 0.008 ns, 0.408 / 0.009 ns (flat, slow) | `make VARIANT=e8 flat-timing` |
| revision bits timed through their muxes | all eight | 8 of 8, setup +2.995 ns slow, hold +0.572 ns fast at least | `make VARIANT=e8 revision-paths` |
| idle standard-cell power | at most 15% of four-beam | 12.81% (18.206 of 142.075 mW) | `make VARIANT=e8 power-idle` |
| sign-off power on the workload, slice / top | | 8.80 / 47.69 mW | sign-off, both levels |
| IR drop, slice / top | 2.0% / 1.0% | 0.031% / 0.056% | sign-off, both levels |
| slice starting utilization, channels | 53%, at most 30 um | 52.7%, 29.76 um | floorplan checks |
| outlines | set from the measured areas | slice 1639.20 x 642.60 um, top 3328.32 x 1840.86 um | sign-off |
| placed cells | a stated departure from about 91,000 | 128,539 (4 x 27,146 + 19,955) | sign-off; runs/e8_size.rst |
| synthesized cells | 1.5 x 40,000 and 1.5 x 22,000 | 21,754 and 13,698 | sign-off size check |
| clock buffers and inverters | drive 4 and more | all (1,407 of 1,408 and 2,038 of 2,041 clock net drivers, the rest not clock cells) | `make VARIANT=e8 clock-cells-check` |
| scan shift | every chain | 2 of 2 (slice, 3,515 flops), 12 of 12 (top, 18,634 flops) | `make VARIANT=e8 scan-shift-slice scan-shift-top` |
| four-state stops and reset | as release 2.0 | 24 stops each in 7 seeds, rejoin 1.55 sync periods at most, narrowest pulse 50%; RESET PASS | `make VARIANT=e8 four-state-stops four-state-reset` |
| extra cases, elements 0 to 7 | every history check caught | pass, 8 of 8 history mutants caught | `make VARIANT=e8 e8-extra-cases` |
| antennas, strict deck | ratio 200 (220 may stand) | 31 rules, 0 violations on each GDS | `make VARIANT=e8 antenna-strict` |

Open for E8: its release, and the outline goals that join the locked
limits at release. Its weaknesses are listed in CHANGES.rst (E8).

## Releases

| release | commit | what it is | locked files its commit lacks |
|---|---|---|---|
| 2.0 | `7825d2e` | the 150 MHz speed grade of 1.2, signed off at 150 and 137.5 MHz, with IDENT by ECO on its own routed top | `dbf_slice_e8.limits.toml`, `tutsan_dbf_e8.limits.toml` |
| 1.2 | `03b3908` | 1.1 with IDENT, added by ECO on 1.1's routed top | the two above, `dbf_slice_150.limits.toml`, `tutsan_dbf_150.limits.toml` |
| 1.1 | `a915d40` | 1.0 with its area and power recovered at their causes | the same four |
| 1.0 | `e7eb5d1` | the first release | the same four |

Every release is signed off in one way. Check out its commit in a clone
that stands beside the locked files (elsewhere the lock check reads "not
applicable"), copy in from main the locked limits files under `signoff/`
that the commit lacks, and run `make signoff`. For release 1.2:

    git checkout 03b3908
    git checkout main -- signoff/dbf_slice_150.limits.toml signoff/tutsan_dbf_150.limits.toml \
      signoff/dbf_slice_e8.limits.toml signoff/tutsan_dbf_e8.limits.toml
    make signoff

Sign-off's lock check compares a checkout with every locked file, so
without these files it fails. They change nothing in that release's
configurations, which do not include them (runs/lock_check.rst).
CHANGES.rst holds what each release contains, its targets and weaknesses,
and the older rebuild notes.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `dbf_pkg.sv` holds the sizes |
| tb/ | the self-checking top-level testbench and the own runs' benches |
| model/ | bit-exact reference model, filter design, case generator and their tests |
| tests/ | generated test cases and coefficients, and the extra cases |
| constraints/ | SDC for each level and mode |
| flow/ | layout scripts of each level; `flow/eco/` the identification register's ECO |
| eco/ | the identification register's RTL and bench patches, and the trial's |
| designs/ | sign-off design files |
| signoff/ | sign-off configurations, the locked limits and pending items |
| scripts/ | own checks |
| tools/ | everything that names the project's tools |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
