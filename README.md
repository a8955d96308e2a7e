# tutsan-dbf

**Release 1.0.** Every figure in this file comes from the build of commit
`e7eb5d1`, made by one `make signoff` from a fresh clone with an empty home
folder (runs/clean_signoff.rst). Both levels gave SIGNOFF PASS there and with
`signoff run --release`, and every own check passed. One target is open: the
block places 104,116 cells against the planned 91,000. CHANGES.rst lists
what the release holds and every open item and weakness.

tutsan-dbf is the digital beamformer of a phased-array receiver tile. It takes
six antenna elements, sampled as 8-bit I and Q at 34.375 MS/s, and forms four
independent beams by true time delay: a coarse delay in a two-port SRAM per
element, then a six-tap interpolator per element and beam that also decimates
by 3/2, a complex gain per element and beam, and a sum. Each beam leaves as one
16-bit I/Q word every six cycles of the 137.5 MHz sample clock. The block is
built in IHP SG13G2 with 15 SRAMs. Each beam is computed in a beam slice that is
hardened once and placed four times around a central spine.

<img src="doc/images/routed_top.png" width="640" alt="routed top level">

The routed top level of the release build (`e7eb5d1`, 3328.32 x 1659.42 um):
four slices around the spine, whose two rows of delay SRAMs and the table
SRAM face the logic band.

<img src="doc/images/routed_slice.png" width="640" alt="routed slice">

The routed slice of the same build (1639.20 x 551.88 um): two coefficient
SRAMs along the north edge, and the registers of the six interpolators in
their colours.

The requirements plan eight element paths, 17 SRAMs and 128 input bits, and
accept six to ten element paths after trial synthesis. The eight-element
build was that trial (140,215 placed cells against about 91,000), so the block
has six element paths, 15 SRAMs and 96 input bits (specification, Planned
size).

## Targets

| target | limit | measured | from |
|---|---|---|---|
| beam throughput | 6 cycles per sample | 6.000 | bench `+test=workload` |
| latency beyond delay and group delay | at most 24 cycles | 21 + beam (24 for beam 3) | bench, every run |
| slice setup, slow corner, 5% OCV | 0 ns or more | +0.318 ns | slice sign-off |
| slice hold, fast / slow corner | 0 ns or more | +0.115 / +0.345 ns | slice sign-off |
| top setup, slow corner | 0 ns or more | +0.748 ns | top sign-off |
| top hold, fast / slow corner | 0 ns or more | +0.100 / +0.261 ns | top sign-off |
| flat setup / hold across the hierarchy | 0 ns or more | +0.318 / +0.100 ns (slow, typical and fast, both modes) | runs/flat_timing.rst |
| top boundary registers against slice registers | within 0.15 ns | 0.110 ns slow, 0.069 typical, 0.056 fast | runs/flat_timing.rst |
| clk_smp insertion delay, skew across slices | 5.1 ns, 0.7 ns | 2.157 ns, 0.096 ns (flat, slow) | runs/flat_timing.rst |
| clk_lnk, clk_apb insertion delay | 2.7 ns | 0.510 ns, 0.410 ns | clock report, slow corner |
| clk_lnk, clk_apb skew | 0.5 ns | 0.012 ns, 0.008 ns | clock report, slow corner |
| recovery and removal | met at both corners, both modes | met at both levels | sign-off slack checks |
| idle standard-cell power | at most 15% of four-beam | 10.79% | runs/idle_power.rst |
| static IR drop | 2.0% slice, 1.0% top | 0.024% slice, 0.062% top | sign-off runs |
| outline | 1639.20 x 551.88 um slice, 3328.32 x 1659.42 um block (locked die area goals) | 904,642 um2, 5,523,081 um2 | sign-off goals |
| slice starting utilization | 53% | 52.9% | `make floorplan-check` |
| channel between slices | at most 30 um | 29.76 um | `make floorplan-check-top` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | both floorplan checks |
| size | about 91,000 placed cells (17 SRAMs at eight elements) | 104,116 placed cells (4 x 21,805 + 16,896), 15 SRAMs (open) | runs/first_synthesis.rst |
| four-state stop and restart | 20 stops each, bit-exact, back within 2 sync periods, pulses of 45% or more | 24 stops each in 7 seeds, bit-exact, L = 21, rejoin 1.55 sync periods at most, narrowest pulse 50% | runs/four_state.rst |
| scan shift | every chain | 12 of 12 chains, with the functional resets held and toggled | runs/scan_shift.rst |
| antennas, strict deck | ratio 200 (220 may stand) | no violation on either GDS | runs/top_antenna.rst |
| sign-off, both levels | SIGNOFF PASS | PASS at both levels, also with `--release` | runs/clean_signoff.rst |

The sign-off figures are those of runs/clean_signoff.rst and runs/signoff.csv.

## Open items and known weaknesses

- Size: 104,116 placed cells against about 91,000 (`signoff/pending`). About
  35,000 cells do not move with the element count and each element adds
  about 11,800, so no accepted element count reaches 91,000
  (runs/first_synthesis.rst).
- Mutants 13 and 102 survive as equivalent at the ports (by reasoning, not
  proof), and mutant 21 (a stop gate that never closes) is caught only by the
  gate monitor of the four-state run (runs/mutants.rst). The slice's own
  survivors (0, 7, 18, 22 and control 107) have not been studied one by one.
- The load-request edge of the specification is checked at the APB port
  only, to within about 16 to 19 cycles (review row V5).
- Scan capture is neither timed nor exercised, only shift.
- The placement puts part of interpolator 0's history under the far SRAM,
  which timing allows (see the slice picture).
- The router's antenna check weighs a slice pin's inner metal less than
  sign-off does. An OpenROAD check in the top's ECO stands in for it at the
  slice pins (tools/README.rst).
- The boundary registers of the top are 0.110 ns from the slice registers
  at the slow corner, 40 ps inside the 0.15 ns rule, where the clean run of
  `4b0285f` had 67 ps in hand (runs/flat_timing.rst).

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
and pin antenna self-tests, scan shift with the functional resets held and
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
`make flat-timing`, `make antenna-strict`, `make cell-counts`, and `make
cases`, which regenerates the filter and the test cases from the model.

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
