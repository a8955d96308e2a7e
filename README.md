# tutsan-dbf

tutsan-dbf is the digital beamformer of a phased-array receiver tile. It takes
eight antenna elements, sampled as 8-bit I and Q at 34.375 MS/s, and forms four
independent beams by true time delay: a coarse delay in a two-port SRAM per
element, then a six-tap interpolator per element and beam that also decimates
by 3/2, a complex gain per element and beam, and a sum. Each beam leaves as one
16-bit I/Q word every six cycles of the 137.5 MHz sample clock. The block is
built in IHP SG13G2 with 17 SRAMs. Each beam is computed in a beam slice that is
hardened once and placed four times around a central spine.

<img src="doc/images/routed_top.png" width="300" alt="routed top level">

The picture is the routed top level: four slices around the spine, whose two
rows of delay SRAMs face the logic band.

**Status.** One `make signoff` from a clean checkout of `4cd30df` built both
levels to GDS and the hand-off views, gave SIGNOFF PASS at both levels (the
slice 29 checks passed, the top 31), and passed every own check: floorplan,
scan shift through all twelve chains, the four-state stop/restart and reset
runs, idle power and flat timing across the hierarchy (58 minutes, exit 0).
One target stays open: the block has 140,215 placed cells against the planned
size of about 91,000 (`signoff/pending`). Figures below come from that build
unless a row names another run.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| beam throughput | 6 cycles per sample | 6.000 | bench `+test=workload` |
| latency beyond delay and group delay | at most 24 cycles | 20 + beam (23 for beam 3) | bench, every run |
| slice setup, slow corner, 5% OCV | 0 ns or more | +0.060 ns | runs/slice_signoff.rst |
| slice hold, fast / slow corner | 0 ns or more | +0.067 / +0.212 ns | runs/slice_signoff.rst |
| top setup, slow corner | 0 ns or more | +0.181 ns | runs/top_signoff.rst |
| top hold, fast / slow corner | 0 ns or more | +0.063 / +0.214 ns | runs/top_signoff.rst |
| flat setup / hold across the hierarchy | 0 ns or more | +0.058 / +0.063 ns | runs/flat_timing.rst |
| top boundary registers against slice registers | within 0.15 ns | 0.137 ns slow, 0.070 ns fast | runs/flat_timing.rst |
| clk_smp insertion delay, skew across slices | 5.1 ns, 0.7 ns | 2.367 ns, 0.132 ns (flat) | runs/flat_timing.rst |
| clk_lnk, clk_apb insertion delay | 2.7 ns | 0.353 ns, 0.510 ns | clock report of the clean build |
| clk_lnk, clk_apb skew | 0.5 ns | 0.006 ns, 0.005 ns | clock report of the clean build |
| recovery and removal | met at both corners, both modes | met at both levels | sign-off slack checks |
| idle standard-cell power | at most 15% of four-beam | 10.78% | runs/idle_power.rst |
| static IR drop | 2.0% slice, 1.0% top | 0.027% slice, 0.058% top | sign-off runs |
| slice starting utilization | 53% | 53.0% | `make floorplan-check` |
| channel between slices | at most 30 um | 29.76 um | `make floorplan-check-top` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | both floorplan checks |
| size | about 91,000 placed cells, 17 SRAMs | 140,215 placed cells (4 x 29,389 + 22,659), 17 SRAMs (open) | runs/first_synthesis.rst |
| four-state stop and restart | 20 stops each, bit-exact, pulses of 45% or more | passes, narrowest pulse 50% | runs/four_state.rst |
| scan shift | every chain | 12 of 12 chains | runs/scan_shift.rst |
| sign-off, both levels | SIGNOFF PASS | PASS at both levels | runs/slice_signoff.rst, runs/top_signoff.rst |

Open items are listed in `signoff/pending` when a sign-off run has one, and in
the run records.

## Running

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the reference model's tests; the sign-off command's lock, design, bench,
coverage and mutant checks on the RTL; the slice through placement with its placed
checks, equivalence, floorplan checks and scan shift; the top through
placement with its floorplan check; and the early sign-off of both levels.

Other targets: `make place-slice`, `make final-slice`, `make signoff-slice`,
`make place-top`, `make final-top`, `make signoff-top`, `make power-idle`,
`make four-state-stops`, `make four-state-reset`, `make scan-shift-top`, and
`make cases`, which regenerates the filter and the test cases from the model.

The project needs the sign-off command `signoff`, Verilator, OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform, Python 3 with NumPy and
pytest, and the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `dbf_pkg.sv` holds the sizes |
| tb/ | the self-checking top-level testbench and the own runs' benches |
| model/ | bit-exact reference model, filter design, case generator and their tests |
| tests/cases/ | generated test cases and coefficients |
| constraints/ | SDC for each level and mode |
| flow/ | floorplan, grid, pins, scan, placement and back-end scripts for each level |
| tools/ | everything that names the project's tools |
| signoff/ | sign-off configurations, the locked limits and pending items |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
| scripts/ | own checks: floorplan, scan shift, four-state runs, idle power |
