# tutsan-dbf

**Release 1.1.** Every release 1.1 figure in this file comes from the build
of commit `a915d40`, made by one `make signoff` from a fresh clone with an
empty home folder (runs/clean_signoff.rst); release 1.0's come from the
clean run of `e7eb5d1`. Both levels gave SIGNOFF PASS there
and with `signoff run --release`, and every own check passed. Release 1.1
is release 1.0 with its area and power recovered at their causes: the same
RTL, function, latency, modes and corners, 88,090 placed cells where 1.0
had 104,116, and 21.0% less four-beam standard-cell power. Every target is
met and `signoff/pending` is empty. CHANGES.rst lists what each release
holds and every known weakness; the section Releases below says how to
rebuild each one.

tutsan-dbf is the digital beamformer of a phased-array receiver tile. It takes
six antenna elements, sampled as 8-bit I and Q at 34.375 MS/s, and forms four
independent beams by true time delay: a coarse delay in a two-port SRAM per
element, then a six-tap interpolator per element and beam that also decimates
by 3/2, a complex gain per element and beam, and a sum. Each beam leaves as one
16-bit I/Q word every six cycles of the 137.5 MHz sample clock. The block is
built in IHP SG13G2 with 15 SRAMs. Each beam is computed in a beam slice that is
hardened once and placed four times around a central spine.

<img src="doc/images/routed_top.png" width="640" alt="routed top level">

The routed top level of the release build (`a915d40`, 3328.32 x
1598.94 um): four slices around the spine, whose two rows of delay SRAMs and
the table SRAM face the logic band.

<img src="doc/images/routed_slice.png" width="640" alt="routed slice">

The routed slice of the same build (1639.20 x 521.64 um): two coefficient
SRAMs along the north edge, and the registers of the six interpolators in
their colours, elements 0 to 2 under SRAM 0 and 3 to 5 under SRAM 1.

The requirements plan eight element paths, 17 SRAMs and 128 input bits, and
accept six to ten element paths after trial synthesis. The eight-element
build was that trial (140,215 placed cells against about 91,000), so the block
has six element paths, 15 SRAMs and 96 input bits (specification, Planned
size).

## Releases

| release | build commit | what it is | rebuild |
|---|---|---|---|
| 1.1 | `a915d40` | 1.0 with the slice's registers clock-gated, the layout's added cells cut at their causes, SRAM clocks scheduled early and clock cells of drive 4 and more (runs/recovery.rst) | `git checkout a915d40 && make signoff` |
| 1.0 | `e7eb5d1` | the first released build (records in `0a601a8`) | `git checkout e7eb5d1 && make signoff` |

Releases are named by the commit that their clean run built; the commits
after it change records and documents only. A release's figures come from
its clean run, whose record (runs/clean_signoff.rst) names the commit, and
`make handoff` writes the commit into its manifest.

## Targets

| target | limit | release 1.1 | release 1.0 | from |
|---|---|---|---|---|
| beam throughput | 6 cycles per sample | 6.000 | 6.000 | bench `+test=workload` |
| latency beyond delay and group delay | at most 24 cycles | 21 + beam (24 for beam 3) | the same | bench, every run |
| placed cells, four slices and the top | at most 91,000 | 88,090 (4 x 17,802 + 16,882) | 104,116 | sign-off, both levels |
| standard-cell area, slice / top | | 317,743 / 372,870 um2 | 341,844 / 372,776 um2 | sign-off, both levels |
| four-beam standard-cell power, typical corner | at least 20% below 120.96 mW | 95.57 mW, 20.99% less | 120.96 mW | runs/idle_power.rst |
| idle standard-cell power | at most 15% of four-beam | 13.98% | 10.79% | runs/idle_power.rst |
| sign-off power on the workload, slice / top | | 5.93 / 33.92 mW | 10.19 / 50.62 mW | sign-off, both levels |
| slice setup, slow corner, 5% OCV | 0 ns or more | +0.249 ns | +0.318 ns | slice sign-off |
| slice hold, fast / slow corner | 0 ns or more | +0.123 / +0.326 ns | +0.115 / +0.345 ns | slice sign-off |
| top setup, slow corner | 0 ns or more | +1.057 ns | +0.748 ns | top sign-off |
| top hold, fast / slow corner | 0 ns or more | +0.083 / +0.243 ns | +0.100 / +0.261 ns | top sign-off |
| flat setup / hold across the hierarchy, three corners, both modes | 0 ns or more | +0.242 / +0.083 ns | +0.318 / +0.100 ns | runs/flat_timing.rst |
| top boundary registers against slice registers | within 0.15 ns at each corner | 0.082 slow, 0.050 typical, 0.041 fast | 0.110, 0.069, 0.056 | runs/flat_timing.rst |
| clk_smp insertion delay, skew across slices | 5.1 ns, 0.7 ns | 2.118 ns, 0.644 ns (flat, slow) | 2.157 ns, 0.096 ns | runs/flat_timing.rst |
| clk_lnk, clk_apb insertion delay | 2.7 ns | 0.478 ns, 0.446 ns | 0.510 ns, 0.410 ns | clock report, slow corner |
| clk_lnk, clk_apb skew | 0.5 ns | 0.009 ns, 0.011 ns | 0.012 ns, 0.008 ns | clock report, slow corner |
| recovery and removal | met at both corners, both modes | met at both levels | met | sign-off slack checks |
| static IR drop | 2.0% slice, 1.0% top | 0.025% slice, 0.052% top | 0.024%, 0.062% | sign-off runs |
| outline, slice / block | within the locked die area goals (904,650 / 5,523,100 um2) | 1639.20 x 521.64 um, 3328.32 x 1598.94 um (855,072 / 5,321,784 um2) | 1639.20 x 551.88, 3328.32 x 1659.42 um | sign-off goals |
| slice starting utilization | 53% | 52.7% | 52.9% | `make floorplan-check` |
| channel between slices | at most 30 um | 29.76 um | 29.76 um | `make floorplan-check-top` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | the same | both floorplan checks |
| clock buffers and inverters | drive 4 and more, both levels | all | 43 under drive 4 | `make clock-cells-check` |
| four-state stop and restart | 20 stops each, bit-exact, back within 2 sync periods, pulses of 45% or more | 24 stops each in 7 seeds, bit-exact, rejoin 1.55 sync periods at most, narrowest pulse 50% | the same | runs/four_state.rst |
| scan shift | every chain | 12 of 12 chains (14,268 flops), with the functional resets held and toggled | the same | runs/scan_shift.rst |
| antennas, strict deck | ratio 200 (220 may stand) | no violation on either GDS | the same | runs/top_antenna.rst |
| sign-off, both levels | SIGNOFF PASS | PASS at both levels, also with `--release` | the same | runs/clean_signoff.rst |

The release 1.1 figures are those of runs/clean_signoff.rst and
runs/signoff.csv; release 1.0's are from the clean run of `e7eb5d1`. How
each lever moved them is in runs/recovery.rst, and the baseline that they
start from in runs/baseline_1_0.rst.

## Open items and known weaknesses

Nothing is open in `signoff/pending`. Known weaknesses:

- Four-beam power is 20.99% below release 1.0, 1.2 mW inside the aim of
  20%, and the idle ratio 13.98% against 15%. No lever lowers the idle side,
  which is almost all the top's (runs/recovery.rst).
- The slices' SRAM clock pins are 0.59 ns early on purpose, and they set
  clk_smp's skew across the slices at 0.644 ns of the 0.7 ns limit in the
  flat timing; a slice's registers alone span 0.148 ns (runs/flat_timing.rst).
- The top's tree comes out differently for small changes in the slice (its
  boundary pairs at the tree ranged from -0.18 to +0.26 ns across the trial
  builds); the balance after routing settles them, to 0.082 ns in the flat
  timing of this build (runs/recovery.rst).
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
- The ECO stage times the functional mode only; the slice's earlier layout
  stages see the shift paths (review row P2).
- Sign-off's power figures and the idle-power run's differ by a residual
  that was not pinned down (runs/baseline_1_0.rst).

## Running

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the reference model's tests; the sign-off command's lock, design, bench,
coverage and mutant checks on the RTL; the slice through placement with its
placed checks, equivalence, floorplan checks and scan shift; the top through
placement with its floorplan check; and the early sign-off of both levels.

`make signoff` builds both levels from the RTL to GDS (the slice to its
routed views first, then the top against them, each through its ECO stage),
writes the hand-off views and the pictures, runs the sign-off command on
both levels, and then the project's own checks: floorplan, the timing view
and pin antenna self-tests, the clock cell check and its self-test, scan
shift with the functional resets held and
toggled, the four-state stop and restart and reset runs, idle power, flat
timing across the hierarchy at three corners in both modes, and the strict
antenna deck on both GDS.

`make handoff` writes, into `build/handoff/`, for both levels: GDS, abstract
LEF with each pin's antenna figures, netlist, Liberty and SPEF at the slow,
typical and fast corners, plain SDC for the functional and shift modes (read
back in a fresh session at each corner), and `manifest.csv`, which names
each file, its level, its corner or mode and the commit. Nothing that is
built is committed. The integration notes (doc/integration.rst) describe
what the tile needs from the block.

`make pictures` draws both routed levels into `build/pictures/`; the
pictures above come from the release build.

Other targets: `make place-slice`, `make final-slice`, `make signoff-slice`,
`make place-top`, `make final-top`, `make signoff-top`, `make power-idle`,
`make four-state-stops`, `make four-state-reset`, `make scan-shift-top`,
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
| constraints/ | SDC for each level and mode |
| flow/ | floorplan, grid, pins, scan, placement, clock, routing, ECO and picture scripts for each level |
| tools/ | everything that names the project's tools |
| signoff/ | sign-off configurations, the locked limits and pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
| CHANGES.rst | release notes |
| scripts/ | own checks: floorplan, scan shift, four-state runs, idle power, flat timing |
