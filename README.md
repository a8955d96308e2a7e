# tutsan-dbf

**Release 2.0.** Every release 2.0 figure in this file comes from the build
of commit `7825d2e`, made by one `make signoff` from a fresh clone with an
empty home folder (runs/clean_signoff.rst); release 1.2's come from the
clean run of `03b3908`. Release 2.0 is a 150 MHz speed grade of release
1.2: one layout, signed off with `clk_smp` at 150 MHz and at 137.5 MHz,
with release 1.2's function, latency in cycles, SRAMs, top outline, pins and
pin order. The rotators and the coefficient read path were restructured for
the shorter period (runs/speed_grade.rst), and the identification register
IDENT, added as before by ECO on the new top's routed database, reads
revision 2.0. Both levels gave SIGNOFF PASS at both grades, the top with
the ECO's frozen check, also with `signoff run --release`; the new top
passed its drop-in check against release 1.2's rebuilt top, and every own
check passed at both grades. Every target is met and `signoff/pending` is
empty. CHANGES.rst lists what each release holds and every known weakness;
the section Releases below says how to rebuild each one.

tutsan-dbf is the digital beamformer of a phased-array receiver tile. It takes
six antenna elements, sampled as 8-bit I and Q at 34.375 MS/s, and forms four
independent beams by true time delay: a coarse delay in a two-port SRAM per
element, then a six-tap interpolator per element and beam that also decimates
by 3/2, a complex gain per element and beam, and a sum. Each beam leaves as one
16-bit I/Q word every six cycles of the sample clock, which runs at 137.5 MHz
or, in the 150 MHz speed grade, at 150 MHz (37.5 MS/s an element). The block is
built in IHP SG13G2 with 15 SRAMs. Each beam is computed in a beam slice that is
hardened once and placed four times around a central spine.

<img src="doc/images/routed_top.png" width="640" alt="routed top level">

The routed top level of the release build (`7825d2e`, drawn by `make
pictures`, 3328.32 x 1598.94 um): four slices around the spine, whose two
rows of delay SRAMs and the table SRAM face the logic band. The white box
beside the APB registers marks the 42 cells of the identification
register's ECO.

<img src="doc/images/routed_slice.png" width="640" alt="routed slice">

The routed slice of the same build (1639.20 x 521.64 um), built at
150 MHz: two coefficient SRAMs along the north edge, the registers of the
six interpolators in their colours (elements 0 to 2 under SRAM 0, 3 to 5
under SRAM 1), and between them the two rotators with their logic, the beam
sum, and the output registers that drive the `bm_data` pins.

The requirements plan eight element paths, 17 SRAMs and 128 input bits, and
accept six to ten element paths after trial synthesis. The eight-element
build was that trial (140,215 placed cells against about 91,000), so the block
has six element paths, 15 SRAMs and 96 input bits (specification, Planned
size).

## Releases

| release | build commit | what it is | rebuild |
|---|---|---|---|
| 2.0 | `7825d2e` | the 150 MHz speed grade of 1.2, signed off at 150 and 137.5 MHz, with IDENT by ECO on its own routed top (runs/speed_grade.rst) | `git checkout 7825d2e && make signoff` |
| 1.2 | `03b3908` | 1.1 with the identification register IDENT, added by ECO on 1.1's routed top (runs/ident_eco.rst) | `git checkout 03b3908 && make all`; to sign off, see below |
| 1.1 | `a915d40` | 1.0 with the slice's registers clock-gated, the layout's added cells cut at their causes, SRAM clocks scheduled early and clock cells of drive 4 and more (runs/recovery.rst) | `git checkout a915d40 && make all`; to sign off, see below |
| 1.0 | `e7eb5d1` | the first released build (records in `0a601a8`) | `git checkout e7eb5d1 && make all`; to sign off, see below |

Releases are named by the commit that their clean run built; the commits
after it change records and documents only. A release's figures come from
its clean run, whose record (runs/clean_signoff.rst) names the commit, and
`make handoff` writes the commit into its manifest. `make signoff` builds
the top and then the identification register's ECO on it, so the top
without IDENT is rebuilt at every release.

The sign-off command's lock check compares a checkout with every locked
file, and the 150 MHz limits (`signoff/dbf_slice_150.limits.toml` and
`signoff/tutsan_dbf_150.limits.toml`) were locked after release 1.2. `make
signoff` of release 1.2 or older therefore fails that check. Such a release
is rebuilt with `make all`, which runs no lock check and gives the same
databases, and is signed off by copying the two files in from release 2.0
(`git checkout 7825d2e -- signoff/dbf_slice_150.limits.toml
signoff/tutsan_dbf_150.limits.toml`) before `make signoff`; they change
nothing in the older configurations, which do not include them. On each of
`03b3908`, `a915d40` and `e7eb5d1`, `signoff run signoff/tutsan_dbf.toml
--only lock` fails without the two files and passes with them, as does the
slice's. `make
release-1-2-top` does the rebuild of release 1.2's final top in
`build/release_1_2` and holds it to its SHA-256.

## Targets

The figures at 150 MHz and at 137.5 MHz are of the same database, judged
with each grade's constraints. A figure that does not depend on the period
is given once.

| target | limit | release 2.0, 150 MHz | release 2.0, 137.5 MHz | release 1.2 (137.5 MHz) | from |
|---|---|---|---|---|---|
| beam throughput | 6 cycles per sample | 6.000 | 6.000 | 6.000 | bench `+test=workload` |
| latency beyond delay and group delay | at most 24 cycles | 21 + beam (24 for beam 3) | the same | the same | bench, every run |
| function | bit-exact to the model | locked bench and cases pass at `+period_ns=6.6667` | and at the default period | passed | sign-off bench |
| IDENT | reads 0xDBF0_6420, writes ignored, error in `clk_smp` reset | as specified | | 0xDBF0_6412 | patched bench, every run |
| start cells moved or removed by the ECO | none, fill aside | 0 and 0 | | 0 and 0 | ECO sign-off, frozen |
| cells added, nets rerouted by the ECO | recorded | 42, 97 nets | | 42, 105 nets | ECO sign-off, frozen |
| ECO run time from the new top's database | minutes | 185 s for the stage, 32 s for the final views | | 33 s, 26 s from release 1.1's | runs/clean_signoff.rst |
| revision bump | Via1 and Metal2 only | trial 2.0 to 2.1: Metal1 and Via2 to TopMetal2 unchanged, 2 nets rerouted, SIGNOFF PASS with 31 checks | | trial 1.2 to 1.3: Metal2 alone, SIGNOFF PASS with 31 checks | runs/ident_eco.rst |
| drop-in: top outline, pins, pin order | release 1.2's | 0 changes each against release 1.2's rebuilt top, SIGNOFF PASS | | | `make signoff-dropin` |
| placed cells, four slices and the top | at most 91,000 | 89,560 (4 x 18,203 + 16,748) | the same | 88,132 | sign-off, both levels |
| standard-cell area, slice / top | | 325,623 / 374,325 um2 | the same | 317,743 / 373,345 um2 | sign-off, both levels |
| four-beam standard-cell power, typical corner | at most 105.6 mW (150), 96.77 mW (137.5) | 104.201 mW | 95.567 mW | 95.57 mW | runs/idle_power.rst |
| idle standard-cell power | at most 15% of four-beam | 14.20% | 14.25% | 13.98% | runs/idle_power.rst |
| sign-off power on the workload, slice / top | | 7.18 / 40.25 mW | 6.13 / 34.88 mW | 5.93 / 33.93 mW | sign-off, both levels |
| slice setup, slow corner, 5% OCV | 0 ns or more | +0.114 ns | +0.702 ns | +0.249 ns | slice sign-off |
| slice hold, fast / slow corner | 0 ns or more | +0.105 / +0.283 ns | the same | +0.123 / +0.326 ns | slice sign-off |
| top setup, slow corner | 0 ns or more | +0.484 ns | +1.072 ns | +1.057 ns | top sign-off |
| top hold, fast / slow corner | 0 ns or more | +0.080 / +0.257 ns | the same | +0.083 / +0.243 ns | top sign-off |
| revision bits timed through their muxes | all eight | 8 of 8, setup +3.237 ns slow, hold +0.546 ns fast at least | setup +3.825 ns | 8 of 8 | `make revision-paths` |
| flat setup / hold across the hierarchy, three corners, both modes | 0 ns or more | +0.113 / +0.080 ns | +0.700 / +0.080 ns | +0.242 / +0.083 ns | runs/flat_timing.rst |
| top boundary registers against slice registers | within 0.15 ns at each corner | 0.112 slow, 0.056 typical, 0.037 fast | the same | 0.082, 0.050, 0.041 | runs/flat_timing.rst |
| clk_smp insertion delay, skew across slices | 5.1 ns, 0.7 ns | 2.326 ns, 0.642 ns (registers 0.129, SRAM pins 0.003; flat, slow) | the same | 2.118 ns, 0.644 ns | runs/flat_timing.rst |
| clk_lnk, clk_apb insertion delay | 2.7 ns | 0.509 ns, 0.391 ns | the same | 0.452 ns, 0.420 ns | runs/flat_timing.rst |
| clk_lnk, clk_apb skew | 0.5 ns | 0.015 ns, 0.011 ns | the same | 0.008 ns, 0.011 ns | runs/flat_timing.rst |
| recovery and removal | met at both corners, both modes | met at both levels | met | met | sign-off slack checks |
| static IR drop | 3% per rail (2.0% slice, 1.0% top budgets) | 0.029% slice, 0.060% top | 0.025%, 0.055% | 0.025%, 0.052% | sign-off runs |
| outline, slice / block | within the locked die area goals (904,650 / 5,523,100 um2) | 1639.20 x 521.64 um, 3328.32 x 1598.94 um (855,072 / 5,321,784 um2) | the same | the same | sign-off goals |
| slice starting utilization | 53% | 53.1% | the same | 52.7% | `make floorplan-check` |
| channel between slices | at most 30 um | 29.76 um | the same | 29.76 um | `make floorplan-check-top` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | the same | the same | both floorplan checks |
| clock buffers and inverters | drive 4 and more, both levels | all | all | all | `make clock-cells-check` |
| four-state stop and restart | 20 stops each, bit-exact, back within 2 sync periods, pulses of 45% or more | 24 stops each in 7 seeds, rejoin 1.53 sync periods at most, narrowest pulse 50% | rejoin 1.55 at most | as at 137.5 MHz | runs/four_state.rst |
| reset from X | every output known | | RESET PASS (the bench runs at 137.5 MHz only) | RESET PASS | runs/four_state.rst |
| short-element rejoins, every element | caught for each element's history check | extra cases pass, 6 of 6 mutants caught | the same | elements 1 and 3 only | runs/mutants.rst |
| scan shift | every chain | 12 of 12 chains (14,432 flops), with the functional resets held and toggled | | 12 of 12 | runs/scan_shift.rst |
| antennas, strict deck | ratio 200 (220 may stand) | no violation on either GDS | | none | runs/top_antenna.rst |
| sign-off, both levels | SIGNOFF PASS | PASS at both levels, also with `--release` | PASS at both levels, also with `--release` | PASS | runs/clean_signoff.rst |

The release 2.0 figures are those of runs/clean_signoff.rst and
runs/signoff.csv, and the trial that led to the changes is in
runs/speed_grade.rst. Release 1.2's figures are from the clean run of
`03b3908`; its clock figures here are the flat timing's, as for release
2.0. The ECO's stage and the revision trial are in runs/ident_eco.rst.

## Open items and known weaknesses

Nothing is open in `signoff/pending`. Known weaknesses of release 2.0:

- The 150 MHz power figures come from the 137.5 MHz activity with its time
  base scaled, since the idle-power bench has no period argument; the link
  and APB clocks then run 9% fast, so the figures err high
  (runs/idle_power.rst). Four-beam power at 150 MHz is 1.4 mW under its
  ceiling, and the idle ratio is 14.20% and 14.25% against 15%.
- The reset-from-X bench has no period argument and runs at 137.5 MHz only.
- Setup at 150 MHz has 0.113 ns in hand on three path classes within 16 ps
  of each other (coefficient read into `read_half`, interpolator taps,
  rotator sums); hold at the top's fast corner has 0.080 ns.
- The boundary pairs differ by 0.112 ns at the slow corner, 38 ps inside
  the 0.15 ns rule and 30 ps more than in release 1.2, for a cause not
  traced; the SRAM clock pins, early on purpose, set clk_smp's skew across
  the slices at 0.642 ns of 0.7 ns (runs/flat_timing.rst).
- Sign-off's equivalence of the slice is not a full proof: 308 of 8,605
  compare points rest on 20,000 random cycles.
- Mutant 96 (the top's new `read_select` out of reset) survives and is
  argued equivalent at the ports, as are mutants 13 and 102; mutant 21 is
  caught only by the four-state gate monitor; the slice's own survivors
  (0, 7, 19, 23 and control 108, release 1.2's renumbered) have not been
  studied one by one (runs/mutants.rst).
- The extra cases that catch a faulty history check on every element run
  outside the sign-off bench, on `rtl/` with one seed; the locked stops case
  meets elements 1 and 3 only.
- Top branch coverage at 150 MHz is 630 of 631: no run at that grade meets
  the empty else of `APB_WAIT`.
- The top's tree is built anew for the new slice, so the top's figures are
  not release 1.2's; the drop-in check holds pins, pin order and outline
  only.
- The weaknesses of release 1.2 that the speed grade does not touch stand:
  the APB decode's old NAND without a load, the revision column away from
  the read-data registers, mutant 11 of the patched RTL, V5 at APB-port
  resolution, scan capture neither timed nor exercised, zero-delay activity
  for power, the router's antenna check at block pins, and the residual
  between sign-off's power and the idle-power run's (CHANGES.rst).

## Running

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the reference model's tests; the sign-off command's lock, design, bench,
coverage and mutant checks on the RTL; the slice through placement with its
placed checks, equivalence, floorplan checks and scan shift; the extra cases
and their self-test; the top through placement with its floorplan check; the
early sign-off of both levels; and the lock, design and bench checks of the
150 MHz top on the RTL and of the ECO's configurations at both grades on the
patched copy of the RTL and bench.

The layout is built at 150 MHz: the Makefile exports `CLK_SMP_PERIOD=6.6667`,
which both levels' constraints read (they default to 7.2727 ns). Each level
has a sign-off configuration for each grade, `signoff/dbf_slice_150.toml`
and `signoff/dbf_slice.toml`, `signoff/tutsan_dbf_eco_150.toml` and
`signoff/tutsan_dbf_eco.toml`, which judge the same database.

`make signoff` builds both levels from the RTL to GDS (the slice to its
routed views first, then the top against them, each through its routed
repair), then the identification register's ECO on that top, writes the
hand-off views and the pictures of the released top, runs the sign-off
command on the slice and on the ECO's top at both grades (the top's frozen
check compares it with the top before the ECO), and then the project's own
checks: the revision bits' timed paths at both grades and the ECO's timing
self-test, floorplan, the timing view and pin antenna self-tests, the clock
cell check and its self-test, scan shift with the functional resets held and
toggled, the four-state stop and restart runs at both periods and the reset
run on the patched RTL, the extra cases and their self-test, idle power at
both grades, flat timing across the hierarchy at three corners (the
functional mode at each grade, the shift mode once), and the strict antenna
deck on both GDS. `make final-top` and `make signoff-top` (and
`signoff-top-150`) build and sign off the top before the ECO, and `make
final-trial signoff-trial` make and sign off the revision bump trial
(runs/ident_eco.rst). `make release-1-2-top` rebuilds release 1.2's final
top from `03b3908` in `build/release_1_2`, and `make signoff-dropin` signs
off the new top against it with pins, pin order and outline frozen.

`make handoff` writes, into `build/handoff/`, for the slice and the
released top: GDS, abstract LEF with each pin's antenna figures, netlist,
Liberty and SPEF at the slow, typical and fast corners, plain SDC for the
functional mode at each grade (`func_150`, `func_137`) and the shift mode
(read back in a fresh session at each corner),
and `manifest.csv`, which names each file, its level, its corner or mode,
its SHA-256, the final folder it came from and the commit. Nothing that is
built is committed. The integration notes (doc/integration.rst) describe
what the tile needs from the block.

`make pictures` draws both routed levels into `build/pictures/`; the
pictures above come from the release build.

Other targets: `make place-slice`, `make final-slice`, `make signoff-slice`,
`make place-top`, `make final-top`, `make signoff-top`, `make power-idle`,
`make four-state-stops`, `make four-state-reset`, `make extra-cases` (the
stops test on the extra cases, whose short-element rejoins meet every
element), `make scan-shift-top`, `make flat-timing`, `make antenna-strict`, `make clock-cells-check`, `make
cell-counts`, `make baseline` (a build's layout-added cells by cause and its
power by group, instance and unit), and `make cases`, which regenerates the
filter and the test cases from the model.

The project needs the sign-off command `signoff`, Verilator, OpenROAD,
KLayout and OpenROAD-flow-scripts with the IHP SG13G2 platform, Python 3 with
NumPy and pytest, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `dbf_pkg.sv` holds the sizes |
| tb/ | the self-checking top-level testbench and the own runs' benches |
| model/ | bit-exact reference model, filter design, case generator and their tests |
| tests/cases/ | generated test cases and coefficients |
| tests/cases/extra/ | generated cases kept apart from the locked ones |
| constraints/ | SDC for each level and mode |
| flow/ | floorplan, grid, pins, scan, placement, clock, routing, ECO and picture scripts for each level; `flow/eco/` the identification register's ECO |
| eco/ | the identification register's RTL and bench patches, and the trial's |
| designs/ | sign-off design files of the slice, the patched top and the trial |
| tools/ | everything that names the project's tools |
| signoff/ | sign-off configurations, the locked limits and pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
| CHANGES.rst | release notes |
| scripts/ | own checks: floorplan, scan shift, four-state runs, idle power, flat timing |
