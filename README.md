# tutsan-dbf

tutsan-dbf is the digital beamformer of a phased-array receiver tile. It takes
eight antenna elements, sampled as 8-bit I and Q at 34.375 MS/s, and forms four
independent beams by true time delay: a coarse delay in a two-port SRAM per
element, then a six-tap interpolator per element and beam that also decimates
by 3/2, a complex gain per element and beam, and a sum. Each beam leaves as one
16-bit I/Q word every six cycles of the 137.5 MHz sample clock. The block is
built in IHP SG13G2 with 17 SRAMs. Each beam is computed in a beam slice that is
hardened once and placed four times around a central spine.

<img src="doc/images/placed_top.png" width="300" alt="placed top level">

The picture is the placed top level: four slices around the spine, whose two
rows of delay SRAMs face the logic band.

**Status: not signed off.** The RTL of both levels is complete and both levels
are placed at 137.5 MHz. Clock trees, routing, GDS and the sign-off runs are
open. Figures below come from commit `dc0034f` unless a row says otherwise.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| beam throughput | 6 cycles per sample | 6.000 | bench `+test=workload` |
| latency beyond delay and group delay | at most 24 cycles | 20 + beam (23 for beam 3) | bench, all runs |
| setup at the slow corner, slice | WNS at least -0.36 ns at placement | +0.191 ns, TNS 0 | runs/placement.rst |
| setup at the slow corner, top | WNS at least -0.36 ns at placement | +0.746 ns, TNS 0 | runs/placement.rst |
| size | about 91,000 placed cells, 17 SRAMs | 135,264 placed cells, 17 SRAMs | runs/first_synthesis.rst (open) |
| slice starting utilization | 53% | 53.0% | `make floorplan-check` |
| channel between slices | at most 30 um | 29.76 um | `make floorplan-check-top` |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 | both floorplan checks |
| clk_smp insertion delay and skew | 5.1 ns, 0.7 ns | not built | open |
| clk_lnk, clk_apb insertion and skew | 2.7 ns, 0.5 ns | not built | open |
| recovery and removal, both corners and modes | met | not run | open |
| hold at the fast corner | met | not run | open |
| idle standard-cell power | at most 15% of four-beam power | not run | open |
| static IR drop | 2.0% slice, 1.0% top | not run | open |
| sign-off, both levels | SIGNOFF PASS | not run | open |

## Running

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the reference model's tests, the sign-off command's lock, design and bench
checks on the RTL, the slice through placement with its placed checks,
equivalence and floorplan checks, the top through placement with its floorplan
check, and the early sign-off of both levels.

Other targets: `make place-slice`, `make slice-abstract`, `make place-top`,
`make picture-top`, `make cases` (regenerates the filter and the test cases
from the model).

The project needs the sign-off command `signoff`, Verilator, OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform, Python 3 with NumPy and
pytest, and the synthesis, place-and-route, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `dbf_pkg.sv` holds the sizes |
| tb/ | the self-checking top-level testbench |
| model/ | bit-exact reference model, filter design, case generator and their tests |
| tests/cases/ | generated test cases and coefficients |
| constraints/ | SDC for each level and mode |
| flow/ | floorplan, grid, pins, scan and placement scripts for each level |
| tools/ | everything that names the project's tools |
| signoff/ | sign-off configurations, the locked limits and pending items |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
| scripts/ | the floorplan check |
