# tutsan-dbf

**Release 1.2.** Every release 1.2 figure in this file comes from the build
of commit `03b3908`, made by one `make signoff` from a fresh clone with an
empty home folder (runs/clean_signoff.rst); release 1.1's come from the
clean run of `a915d40`. Release 1.2 is release 1.1 with a read-only
identification register, IDENT at 0x000C, added as a functional ECO on
release 1.1's routed top: 42 cells in free sites, no start cell moved or
removed, the slice, clock tree, pins and outline unchanged. Both levels gave
SIGNOFF PASS there, the top with the ECO's frozen check, and with `signoff
run --release`, and every own check passed. Every target is met and
`signoff/pending` is empty. CHANGES.rst lists what each release holds and
every known weakness; the section Releases below says how to rebuild each
one.

tutsan-dbf is the digital beamformer of a phased-array receiver tile. It takes
six antenna elements, sampled as 8-bit I and Q at 34.375 MS/s, and forms four
independent beams by true time delay: a coarse delay in a two-port SRAM per
element, then a six-tap interpolator per element and beam that also decimates
by 3/2, a complex gain per element and beam, and a sum. Each beam leaves as one
16-bit I/Q word every six cycles of the 137.5 MHz sample clock. The block is
built in IHP SG13G2 with 15 SRAMs. Each beam is computed in a beam slice that is
hardened once and placed four times around a central spine.

<img src="doc/images/routed_top.png" width="640" alt="routed top level">

The routed top level of the release build (`03b3908`, 3328.32 x
1598.94 um): four slices around the spine, whose two rows of delay SRAMs and
the table SRAM face the logic band. The white box beside the APB registers
marks the 42 cells of the identification register's ECO.

<img src="doc/images/routed_slice.png" width="640" alt="routed slice">

The routed slice of the same build (1639.20 x 521.64 um), which is
release 1.1's: two coefficient SRAMs along the north edge, the registers of
the six interpolators in their colours (elements 0 to 2 under SRAM 0, 3 to 5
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
| 1.2 | `03b3908` | 1.1 with the identification register IDENT, added by ECO on 1.1's routed top (runs/ident_eco.rst) | `git checkout 03b3908 && make signoff` |
| 1.1 | `a915d40` | 1.0 with the slice's registers clock-gated, the layout's added cells cut at their causes, SRAM clocks scheduled early and clock cells of drive 4 and more (runs/recovery.rst) | `git checkout a915d40 && make signoff` |
| 1.0 | `e7eb5d1` | the first released build (records in `0a601a8`) | `git checkout e7eb5d1 && make signoff` |

Releases are named by the commit that their clean run built; the commits
after it change records and documents only. A release's figures come from
its clean run, whose record (runs/clean_signoff.rst) names the commit, and
`make handoff` writes the commit into its manifest. From release 1.2 on,
`make signoff` builds release 1.1's top and then the ECO on it, so release
1.1's database is rebuilt at every release.

## Targets

| target | limit | release 1.2 | release 1.1 | from |
|---|---|---|---|---|
| beam throughput | 6 cycles per sample | 6.000 | 6.000 | bench `+test=workload` |
| latency beyond delay and group delay | at most 24 cycles | 21 + beam (24 for beam 3) | the same | bench, every run |
| IDENT | reads 0xDBF0_6412, writes ignored, error in `clk_smp` reset | as specified | refused (no register) | patched bench, every run |
| start cells moved or removed by the ECO | none, fill aside | 0 and 0 | | ECO sign-off, frozen |
| cells added, nets rerouted by the ECO | recorded | 42 (13 OR2, 11 NOR2B, 8 MUX2, 4 BUF_4, NOR4, NAND4, NOR2, 2 tie-high, 1 tie-low), 105 nets | | ECO sign-off, frozen; runs/ident_eco.rst |
| ECO run time from release 1.1's database | minutes | 33 s stage, 26 s final views | | runs/ident_eco.rst |
| slice | release 1.1's | final DEF and netlist equal to `a915d40`'s by SHA-256 | | `make slice-unchanged` |
| revision bump | Via1 and Metal2 only | trial 1.2 to 1.3: Metal2 alone, its sign-off PASS but for its record row, 14 frozen items | | runs/ident_eco.rst |
| placed cells, four slices and the top | at most 91,000 | 88,132 (4 x 17,802 + 16,924) | 88,090 | sign-off, both levels |
| standard-cell area, slice / top | | 317,743 / 373,345 um2 | 317,743 / 372,870 um2 | sign-off, both levels |
| four-beam standard-cell power, typical corner | at least 20% below 120.96 mW | 95.57 mW, 20.99% less | 95.57 mW, 20.99% less | runs/idle_power.rst |
| idle standard-cell power | at most 15% of four-beam | 13.98% | 13.98% | runs/idle_power.rst |
| sign-off power on the workload, slice / top | | 5.93 / 33.93 mW | 5.93 / 33.92 mW | sign-off, both levels |
| slice setup, slow corner, 5% OCV | 0 ns or more | +0.249 ns | +0.249 ns | slice sign-off |
| slice hold, fast / slow corner | 0 ns or more | +0.123 / +0.326 ns | +0.123 / +0.326 ns | slice sign-off |
| top setup, slow corner | 0 ns or more | +1.057 ns | +1.057 ns | top sign-off |
| top hold, fast / slow corner | 0 ns or more | +0.083 / +0.243 ns | +0.083 / +0.243 ns | top sign-off |
| revision bits timed through their muxes | all eight | 8 of 8, setup +3.98 ns slow, hold +0.50 ns fast at least | | `make revision-paths` |
| flat setup / hold across the hierarchy, three corners, both modes | 0 ns or more | +0.242 / +0.083 ns | +0.242 / +0.083 ns | runs/flat_timing.rst |
| top boundary registers against slice registers | within 0.15 ns at each corner | 0.082 slow, 0.050 typical, 0.041 fast | the same | runs/flat_timing.rst |
| clk_smp insertion delay, skew across slices | 5.1 ns, 0.7 ns | 2.118 ns, 0.644 ns (registers 0.144, SRAM pins 0.016; flat, slow) | 2.118 ns, 0.644 ns | runs/flat_timing.rst |
| clk_lnk, clk_apb insertion delay | 2.7 ns | 0.478 ns, 0.447 ns | 0.478 ns, 0.446 ns | clock report, slow corner |
| clk_lnk, clk_apb skew | 0.5 ns | 0.009 ns, 0.012 ns | 0.009 ns, 0.011 ns | clock report, slow corner |
| recovery and removal | met at both corners, both modes | met at both levels | met | sign-off slack checks |
| static IR drop | 2.0% slice, 1.0% top | 0.025% slice, 0.052% top | the same | sign-off runs |
| outline, slice / block | within the locked die area goals (904,650 / 5,523,100 um2) | 1639.20 x 521.64 um, 3328.32 x 1598.94 um (855,072 / 5,321,784 um2) | the same | sign-off goals |
| slice starting utilization | 53% | 52.7% | 52.7% | `make floorplan-check` |
| channel between slices | at most 30 um | 29.76 um | 29.76 um | `make floorplan-check-top` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | the same | both floorplan checks |
| clock buffers and inverters | drive 4 and more, both levels | all | all | `make clock-cells-check` |
| four-state stop and restart | 20 stops each, bit-exact, back within 2 sync periods, pulses of 45% or more | 24 stops each in 7 seeds, bit-exact, rejoin 1.55 sync periods at most, narrowest pulse 50% | the same | runs/four_state.rst |
| scan shift | every chain | 12 of 12 chains (14,268 flops), with the functional resets held and toggled | the same | runs/scan_shift.rst |
| antennas, strict deck | ratio 200 (220 may stand) | no violation on either GDS | the same | runs/top_antenna.rst |
| sign-off, both levels | SIGNOFF PASS | PASS at both levels, also with `--release` | the same | runs/clean_signoff.rst |

The release 1.2 figures are those of runs/clean_signoff.rst and
runs/signoff.csv; release 1.1's are from the clean run of `a915d40`, and
release 1.0's are in CHANGES.rst. The ECO's stage, its failed runs on the
way and the trial are in runs/ident_eco.rst.

## Open items and known weaknesses

Nothing is open in `signoff/pending`. Known weaknesses of release 1.2:

- The APB decode's old NAND of `paddr[3:2]` stays in the top without a
  load, since the ECO removes no start cell; flat timing passes its unwired
  net by name (runs/flat_timing.rst).
- The revision column stands some 110 um east of the low byte's read data
  registers, at the nearest ten free rows with few wires in the way
  (runs/ident_eco.rst); those paths keep 3.98 ns or more of setup in hand.
- The ECO stage checks its own timing in the functional mode only; sign-off
  and flat timing judge the shift mode.
- Mutant 11 of the patched RTL (the tie-high stuck at 1 on bit 1's mux)
  changes nothing and cannot be caught. The bench reads every revision bit
  against an opposite DROP_COUNT bit in some run, but does not fail on a
  gap, and it checks the access during a `clk_smp` reset in one run, without
  counting its wait states.
- The trial bump's sign-off was run on the working build, not in the clean
  run; the strict antenna deck has no planted-violation self-test of its
  own.
- Four-beam power is 20.99% below release 1.0, 1.2 mW inside the aim of
  20%, and the idle ratio 13.98% against 15%. No lever lowers the idle side,
  which is almost all the top's (runs/recovery.rst).
- The slices' SRAM clock pins are 0.59 ns early on purpose, and they set
  clk_smp's skew across the slices at 0.644 ns of the 0.7 ns limit in the
  flat timing; a slice's registers alone span 0.144 ns (runs/flat_timing.rst).
- The top's tree comes out differently for small changes in the slice (its
  boundary pairs at the tree ranged from -0.18 to +0.26 ns across the trial
  builds of release 1.1); the balance after routing settles them, to
  0.082 ns in the flat timing of this build (runs/recovery.rst).
- Mutants 13 and 102 survive as equivalent at the ports (by reasoning, not
  proof), and mutant 21 (a stop gate that never closes) is caught only by the
  gate monitor of the four-state run, which sees the instantiated stop gates
  only; the inferred clock gates are judged by sign-off's gating checks
  (runs/mutants.rst). The slice's own survivors (0, 7, 18, 22 and control
  107) have not been studied one by one.
- The load-request edge of the specification is checked at the APB port
  only, to within about 16 to 19 cycles (review row V5).
- Scan capture is neither timed nor exercised, only shift.
- Activity for power comes from runs without delays, so glitches are not
  counted; the gated slice's saving rests on zero-delay activity.
- The router's antenna check weighs a slice pin's inner metal less than
  sign-off does. An OpenROAD check in the top's ECO stands in for it at the
  slice pins (tools/README.rst).
- Sign-off's power figures and the idle-power run's differ by a residual
  that was not pinned down (runs/baseline_1_0.rst).

## Running

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the reference model's tests; the sign-off command's lock, design, bench,
coverage and mutant checks on the RTL; the slice through placement with its
placed checks, equivalence, floorplan checks and scan shift; the top through
placement with its floorplan check; the early sign-off of both levels; and
the lock, design and bench checks of the ECO's configuration on the patched
copy of the RTL and bench.

`make signoff` builds both levels from the RTL to GDS (the slice to its
routed views first, then release 1.1's top against them, each through its
ECO stage), then the identification register's ECO on that top, writes the
hand-off views and the pictures of the released top, runs the sign-off
command on the slice and on the ECO's top (`signoff/tutsan_dbf_eco.toml`,
whose frozen check compares it with release 1.1's top), and then the
project's own checks on them: the slice against release 1.1's by checksum,
the revision bits' timed paths, floorplan, the timing view and pin antenna
self-tests, the clock cell check and its self-test, scan shift with the
functional resets held and toggled, the four-state stop and restart and
reset runs on the patched RTL, idle power, flat timing across the hierarchy
at three corners in both modes, and the strict antenna deck on both GDS.
`make final-top` and `make signoff-top` still build and sign off release
1.1's top, and `make final-trial signoff-trial` make and sign off the
revision bump trial (runs/ident_eco.rst).

`make handoff` writes, into `build/handoff/`, for the slice and the
released top: GDS, abstract LEF with each pin's antenna figures, netlist,
Liberty and SPEF at the slow, typical and fast corners, plain SDC for the
functional and shift modes (read back in a fresh session at each corner),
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
element), `make scan-shift-top`,
`make flat-timing`, `make antenna-strict`, `make clock-cells-check`, `make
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
| tests/extra/ | generated cases kept apart from the locked ones |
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
