Design review
=============

The architecture was reviewed before design work by readers who had only the
requirements and the architecture. Each row is a case they worked through
that broke the architecture as first written, the fix now in the
specification, and the test or run that shows the fix. Testbench runs are
named by their ``+test=`` value in ``tb/tb_tutsan_dbf.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A delay tracking from 10 + 255/256 to 11 samples moves the port B
       address by one, so the beam's stream repeats a sample; a falling delay
       skips one. The next 6-tap windows are not contiguous.
     - serious
     - The step travels with the update. On +1 the delay line sends no strobe;
       on -1 port A reads the skipped sample in an idle cycle and it reaches
       the slice ahead of the regular one. One step per element-beam per
       round, and one element's beams change at least two samples apart.
     - ``+test=steps``; ``model/test_model.py`` (error across a step within
       the filter's error, and a broken stream outside it)
   * - R2
     - With the fetch stagger, element 3 multiplies while new samples arrive,
       and a seven-sample history loses the oldest tap of an odd output with
       carry.
     - serious
     - The history holds nine samples, taps are taken oldest first, and the
       window is tracked by an offset as samples arrive.
     - ``+test=steps`` (fraction swept 0 to 255, odd and even outputs)
   * - R3
     - The generator read the single-port table in every cycle, so a
       shadow-bank write during traffic stalled the bus or stole a slot.
     - serious
     - A round of 36 cycles has 32 generator slots and 4 APB slots, and rounds
       are aligned to the sync.
     - ``+test=swap`` (shadow writes during traffic, bank swaps, wait bound)
   * - R4
     - A link reset alone cleared only the read pointer of the output FIFO, so
       21 words were sent again; the APB request had the same fault.
     - serious
     - Either side's reset clears both FIFO pointers, each released by its own
       synchronizer. Words are dropped and counted while the FIFO's write side
       is in reset, and ``lnk_valid`` stays low until the read side is out of
       reset. The APB handshake is four-phase and cleared from either side.
     - ``+test=reset_lnk``, ``+test=reset_smp``, ``+test=reset_apb``
   * - R5
     - With one write every four cycles and one beam read per cycle, a delay
       of 255 reads the address being written, which the kit's two-port SRAM
       does not handle.
     - serious
     - The integer delay is held to 2..254 and the generator clamps and flags
       it. The SRAM wrapper asserts that the two addresses differ whenever a
       port writes.
     - ``+test=steps`` (ramps past both ends, STATUS.CLAMP, the wrapper's
       assertion live in every run)
   * - R6
     - An enable register cleared by the asynchronous reset could cut a gated
       clock pulse short, and a slice stopped at reset lost a coefficient write
       made right after release.
     - serious
     - Gate enables change only at clock edges and are held open during reset
       and four cycles after. Each slice returns a registered ready from its
       own synchronized reset, and the top waits for it.
     - ``+test=reset_smp``; the four-state stop and restart run (pulse width)
   * - R7
     - With every beam off the generator stopped, so a beam restarted after a
       full idle came back at a different delay and phase.
     - serious
     - The generator runs whenever the sync has been seen, whatever the beam
       enables and the tracking bit.
     - ``+test=idle_restart``
   * - R8
     - Two 45% shares of the slice boundary left no room for uncertainty, OCV
       and skew, and top registers clocked earlier than the slice leaves needed
       about 2 ns of hold padding.
     - serious
     - Each side gets 40% of the period, and the top's boundary registers are
       balanced to the slice's leaf latency within 0.15 ns.
     - the top's clock report: boundary registers within 0.11 ns of the
       slices' leaves at both corners (runs/top_route.rst); flat timing
       across the hierarchy (runs/flat_timing.rst)
   * - R9
     - SRAM input hold at the slow corner is 0.8 to 1.0 ns, so about 1,000 SRAM
       inputs miss hold there.
     - serious
     - Hold is repaired at both corners and delay cells on SRAM inputs are
       expected.
     - hold at both corners in the sign-off runs of both levels (the slice
       at +0.121 ns slow and +0.012 ns fast)
   * - R10
     - After a reset the delay memory still holds old samples, which a long
       delay would send as beam words.
     - minor
     - No word is written until 272 samples have been written after reset:
       the memory's 256 samples, the window's reach of six samples and the
       carry beyond the delay, and the samples that arrive during the
       pipeline's latency.
     - ``+test=reset_smp``; the reference model
   * - R11
     - A fetch between the two 32-bit halves of a coefficient write read a mixed
       word.
     - minor
     - The slice holds the low half and writes the whole word with the high
       half.
     - ``+test=coefrw``
   * - R12
     - The gain was applied about eight cycles after the fetch, so fraction and
       gain of one output could come from different updates.
     - minor
     - The gain in force at the fetch travels with the sample.
     - ``+test=steps``, ``+test=workload``
   * - R13
     - A crossing bounded by the destination's period let two Gray bits arrive
       out of order.
     - minor
     - Every crossing is bounded by the smaller of the two periods.
     - the constraints; the sign-off exceptions and crossings checks of the
       top
   * - R14
     - A slice needs about 48 cycles after the sync to refill, longer than a
       very short sync period.
     - minor
     - The sync period is at least 27 samples and a multiple of 9.
     - ``+test=stops`` (largest rejoin time printed)
   * - R15
     - About 290 slice pins over the row gap and 87 APB pins in the channel
       mouth overflow one layer.
     - minor
     - Pins on Metal2 and Metal4, a row gap of about 400 um, and a margin above
       the north slices if needed.
     - the floorplan checks in CI; global routes of both levels end with
       no edge over its real track count (runs/slice_route.rst,
       runs/top_route.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With no sync yet and tracking off, an APB access to the track table or a
       coefficient memory waited for a slot that never came.
     - serious
     - The table and the coefficient memories are given to the APB in any
       cycle while no round or output schedule runs.
     - ``+test=no_converter``
   * - S2
     - A slice restarted after tracking was disabled combined the current
       integer delay with the fraction and gain it held from before the stop.
     - serious
     - The generator sends every element-beam's held values in every round
       with zero steps, and a restarted slice sends nothing before it has
       taken a full round of updates after the sync.
     - ``+test=stops``, ``+test=idle_restart``
   * - S3
     - A sync period of 24 samples holds two and two thirds rounds, so either
       some tracks ran slow or tiles started one sync apart updated on
       different outputs.
     - serious
     - The sync period is a multiple of 9 samples, at least 27, and rounds are
       aligned to every sync.
     - ``+test=workload`` (P = 36), ``+test=steps`` (P = 27), ``+test=swap``
       (P = 45); STATUS.SYNC_ERR
   * - S4
     - A bank swap could jump the integer delay by many samples, which the
       stream rules do not cover, and tiles could swap in different rounds.
     - serious
     - A load is carried out in round 0 of the next sync period, the beam's
       six outputs formed across the jump are dropped, and the next word
       carries the gap flag.
     - ``+test=swap``; the reference model
   * - S5
     - An APB wake-up of a stopped slice that caught a sync looked like a
       rejoin, and the slice later resumed from a stale history.
     - serious
     - A registered ``frm_restart`` input is high while the beam is off and
       through every wake-up; it clears the slice's join state.
     - ``+test=stops`` (coefficient accesses to stopped slices)

Review of the six-element change
--------------------------------

The change from eight to six element paths was reviewed in the same way, by a
reader who had only the requirements and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - With two multipliers a rotator needs six cycles for an output. Beam 0's
       apply at ``p = 7`` falls while the even output before it is still
       being rotated, so a gain taken from the fetch unit at that time would
       belong to the next output.
     - serious
     - The rotator takes each element's result together with the gain in
       force at its fetch, in the one cycle the result is ready, and cycles A
       and B use those copies (specification, Rotation, sum and rounding).
     - ``+test=steps`` and ``+test=workload`` (gain and phase stepped in
       every round, bit-exact)
   * - V2
     - The nine samples of a rejoin were counted "since the clock resumed" in
       one place and "from the first cycle in which frm_restart is low" in
       another, with no point at which the count is checked, so the first
       word after a restart could be taken from a stale history or fall a
       round later than the model expects.
     - serious
     - One rule: nine strobes of every element between the first cycle with
       ``frm_restart`` low and that output's ``gen_apply`` (specification,
       Stopping and restarting a beam).
     - ``+test=stops``; the four-state stop and restart run
       (runs/four_state.rst)
   * - V3
     - ``bm_valid`` was said to come ``BM_DELAY`` cycles after its reference
       strobe, which holds only for the odd output; the even output's word
       comes 16 cycles after its strobe.
     - minor
     - The slice pin table gives both figures.
     - the bench's check of ``6k + L + b`` on every word
   * - V4
     - The reset row said that words wait for a load after ``rst_smp_n``,
       while the FIFO conditions hold no such rule.
     - minor
     - The reset row now says that words before the first load are formed
       from the generator's reset values and the steps since.
     - ``+test=reset_smp``
   * - V5
     - The edge at which a CTRL change stops counting for the sync period
       that begins at a sync was not defined, so a randomly timed bank swap
       could load a whole sync period apart from the model.
     - minor
     - The specification names the edge (Track generator).
     - ``+test=swap``: 21 loads requested at random phases, every other one
       1 to 5 samples before a sync, each checked to load at a sync that the
       rule allows. The bench sees the CTRL write only at the APB port, so it
       places the change in ``clk_smp`` within about 16 to 19 cycles; a rule
       moved by a round is caught, one moved by a cycle is not.
   * - V6
     - After a sync off the round boundary some element-beams have been
       stepped in the cut round and others not, and the model cannot follow.
     - minor
     - Beam words are not defined from such a sync until the next load
       (specification, Frames, rounds and the sync period).
     - none needed beyond ``STATUS.SYNC_ERR``, which every bench run checks
       is clear
   * - V7
     - The west inputs are captured at the ``clk_smp`` insertion delay with no
       minimum input delay promised, so they need about that much hold delay
       at the slow corner, and nothing budgeted it.
     - minor
     - Hold delay on the west inputs is stated and repaired by the flow.
     - the sign-off hold check on every input at both corners
       (runs/top_signoff.rst)
   * - V8
     - ``|DSTEP| < 1/8`` is false for ``DSTEP = -8192``.
     - minor
     - Written as ``<=``.
     - ``+test=steps`` (steps up to the end of the range)

Findings on the landed eight-element design
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``dbf_rst_sync`` cleared its own two flops from the functional reset in
       every mode, so a functional reset that moved during shift changed the
       chains' contents.
     - serious
     - In scan mode the synchronizer's flops take ``scan_rst_n`` as well.
     - the scan shift run with the functional resets toggling during shift,
       which fails on the old synchronizer (runs/scan_shift.rst)
   * - F2
     - The flat check passed the boundary register rule at 0.137 ns against
       0.15 ns only after a buffer was put in front of each slice clock pin,
       and the working build had failed it.
     - serious
     - The tree builder gets the slice's internal latency and the top's
       boundary registers are balanced to the slice registers on the same
       paths, with at least 50 ps in hand.
     - flat timing at both corners (runs/flat_timing.rst,
       runs/boundary_balance.rst)
   * - F3
     - The table SRAM split the logic band, so vertical nets ran round its
       ends and repair had to run again after the last reroute.
     - minor
     - The table SRAM stands beside the generator where the band stays whole.
     - global route overflow and worst paths before and after
       (runs/top_six.rst, Table SRAM)
   * - F4
     - The stricter antenna deck, and flat timing in the shift mode and at the
       typical corner, had not been run.
     - minor
     - Both are run on the closed build and are part of ``make signoff``.
     - runs/top_antenna.rst, runs/flat_timing.rst
   * - F5
     - Mutants 1, 13, 20, 21, 101 and 108 survived, and the slice's control
       mutants were caught at exactly the bar.
     - minor
     - Better tests: a scan-mode bench run and an assertion that a stopped or
       gated clock does not pulse while its enable is low.
     - runs/mutants.rst
   * - F6
     - The slice held 882 tie cells, about one for each constant SRAM pin.
     - minor
     - Tie cells are shared within their fanout limit next to the pins they
       drive.
     - runs/slice_route.rst (772 to 407 ties); the top's shared ties and
       the removal of the 431 ties that the scan swap left without a load
       (runs/first_synthesis.rst)
   * - F7
     - runs/runs.csv wrote 0.000 as WNS whenever setup was met.
     - minor
     - The stage report gives signed worst setup and hold slack.
     - runs/runs.csv
   * - F8
     - The flow had no ECO stage.
     - minor
     - A scripted ECO stage on the routed database of each level, run by
       ``make`` after routing.
     - runs/slice_route.rst, runs/top_six.rst (Routing, clock balance and
       ECO)

Findings before release 1.0
---------------------------

The landed six-element design was read once more before release. Each
finding is fixed in the flow, and runs/release.rst has the runs that show
it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The ECO stage, the slice's timing views and the hand-off SPEF were
       extracted with the platform's 2 ohm vias, against the technology
       LEF's 20 ohm that sign-off uses, so the slice Liberty that the top
       reads was optimistic.
     - serious
     - Every extraction goes through one procedure that sets the via
       resistance from the technology LEF first; one file says where each
       figure comes from.
     - runs/release.rst, Via resistance in every extraction (SPEF totals,
       slice boundary slack before and after, sign-off of both levels)
   * - G2
     - The slice picture was the eight-element slice, drawn square.
     - minor
     - ``make pictures`` draws both routed levels from the release build at
       their true aspect ratio, with the SRAMs, slices and interpolator
       groups labelled.
     - runs/release.rst, Pictures; ``doc/images``
   * - G3
     - Both levels' tree settings held an option that only the router's
       own tree builder takes, outside ``tools/``.
     - minor
     - The option comes from ``tools/`` and the settings keep the bound.
     - runs/release.rst, Skew bound of the tree builder (tree databases
       byte for byte the same)
   * - G4
     - ``runs/signoff.csv`` held the top's slack of an earlier build while
       the README quoted the clean run.
     - minor
     - Every figure of the release comes from the release run and names it.
     - runs/clean_signoff.rst, runs/signoff.csv, runs/runs.csv
   * - G5
     - The top put a diode at every slice pin whatever the net, because its
       hook had been written against the placed slice's abstract, which has
       no antenna figures.
     - minor
     - The routed abstracts' figures are checked against the layout, and
       repair judges each pin by them.
     - runs/release.rst, Antenna figures of the abstracts (diodes and the
       strict deck before and after)

Area and power recovery (release 1.1)
-------------------------------------

Rows P1 to P5 are the architecture's cases for the cost-down release, and
rows H1 to H5 came from reading release 1.0 once it had landed. Release 1.1
answers each of them; runs/recovery.rst has the builds that show it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Gated and ungated slice registers would not balance, while the slice
       pin registers must stay near one latency for the top's boundary rule.
     - serious
     - The registers behind the slice's output pins stay ungated (its input
       registers have no enable); the tree is built of strong cells only. A
       report after the tree and on the final database splits the clock
       latency into pin, free and gated registers at slow and fast, fails if
       a pin register is gated, and stops the flow if the gated mean is more
       than 0.05 ns from the pin registers'. The gated branches came out
       within 4 ps of the pin registers' mean, so they needed no trims.
     - runs/recovery.rst, Slice clock gating (latency table); slice
       sign-off clocks and slack items; flat timing (runs/flat_timing.rst)
   * - P2
     - The slice's layout held ``scan_en`` at 0, so no repair saw a shift
       path between a free and a gated register.
     - serious
     - The slice's constraints leave the scan controls free when the layout
       sets ``SCAN_PORTS_FREE``, as the top's do.
     - runs/recovery.rst, The slice's scan pins free; slice sign-off, shift
       mode, hold at the fast corner (runs/clean_signoff.rst)
   * - P3
     - Weak clock cells scale differently between the corners; release 1.0
       had 27 clock cells of drive 1 and 2 in the slice's tree and 16 from
       the top's balance trims.
     - serious
     - Both levels' trees, and the top's balance, use buffers and inverters
       of drive 4, 8 and 16 only; each clock gate (drive 1, the kit's only
       size) drives a strong inverter. ``make clock-cells-check`` fails on
       any weaker clock cell, and a self-test shows it failing.
     - runs/recovery.rst, Clock cells of drive 4 and more; flat timing at
       slow, typical and fast (runs/flat_timing.rst)
   * - P4
     - The idle ratio had no lever on the idle side, and four-beam power
       below some 87 mW would fail it.
     - minor
     - The ratio was read after each lever with its split by instance and
       group. Four-beam power came to 95.567 mW with idle at 13.357 mW
       (13.98%), above the 89.0 mW where the ratio would pass 15%, so no
       idle lever was needed.
     - runs/recovery.rst, Idle power after each lever; runs/idle_power.rst
   * - P5
     - The estimate of the gating saving rested on the top's drop, which
       came with other changes.
     - minor
     - A trial of the slice with gating alone set the figure: 4,128 fewer
       synthesized cells and 4,169 fewer placed cells, against the estimate
       of 2,000.
     - runs/recovery.rst, Slice clock gating (trial table)
   * - H1
     - The clean-run record did not say that a checkout without the lock
       beside it counts one check fewer at each level.
     - minor
     - The record says so.
     - runs/clean_signoff.rst
   * - H2
     - The landed repository holds main alone, so the tag ``v1.0`` is not
       there.
     - minor
     - Releases are named by their build commit in CHANGES.rst and the
       README, and the README says how to rebuild each one.
     - README, Releases; CHANGES.rst
   * - H3
     - The tools notes put the inferred gates' test enable on
       ``scan_mode``; the scan swap connects it to ``scan_en``.
     - minor
     - The notes say ``scan_en``, and why both levels synthesize from a
       copy of their constraints.
     - tools/README.rst
   * - H4
     - Interpolator 0's history registers lay across interpolators 3 to 5,
       about 900 um from the rest of it.
     - minor
     - Cause: each history bit held its value through a multiplexer on
       ``push``, the element's sample valid from the input register at
       the pins, and timed placement kept buffers along that net. With
       gating ``push`` drives 16 gate enables, and with the trial buffers
       dropped the history sits with its taps, beside interpolators 1 and 2.
     - runs/recovery.rst, Interpolator 0; the slice picture
   * - H5
     - Sign-off's power figure of the top (50.62 mW) and the idle-power
       run's four-beam figure (120.96 mW) differ by 2.4 times without a
       word on why.
     - minor
     - Sign-off averages the whole workload test, of which the beams track
       the last 16.9%, and counts each slice at its own run's figure and
       the SRAMs; the idle-power run reads a window of steady four-beam
       tracking and counts standard cells. The power target uses the
       idle-power run's figure.
     - runs/baseline_1_0.rst, Sign-off power against the idle-power run

Identification register by functional ECO (release 1.2)
--------------------------------------------------------

Rows E1 to E5 are the review of the plan to add IDENT to release 1.1's
routed top by ECO, and rows J1 to J3 came from reading release 1.1 once it
had landed. runs/ident_eco.rst has the stage and the trial that show them;
the release figures are those of its clean run (runs/clean_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The revision nets could not stay on Metal1 and Metal2: the router
       would join a bit to the other tie on Metal3 and move neighbouring
       nets.
     - major
     - The ties and the eight muxes stand in one column, and both tie nets
       are drawn by script after routing: a Metal2 line each side of the
       column and, for each bit, a Via1 on the mux's A1 pin with one stub
       from each line, the unused one stopping 0.3 um short. A bump moves
       that gap, Metal2 alone. While the router works, obstructions keep
       every net from the lines and stub rows.
     - the trial's sign-off (``tutsan_dbf_trial``), ``frozen``;
       runs/ident_eco.rst, The trial revision
   * - E2
     - A trial table with only ``base_layers``, ``pins`` and ``outline``
       compares no wiring.
     - major
     - The trial's table lists Metal1 and every layer from Via2 up to
       TopMetal2 under ``layers``.
     - the trial's sign-off, ``frozen`` (14 items)
   * - E3
     - A bit at 0 behind an AND gate is a constant, and its path is never
       timed.
     - minor
     - Each bit enters through a mux with the bit on A1 and the select on
       S, so the select's path through every mux is timed for either
       value.
     - ``make revision-paths`` at slow and fast, in make signoff, with a
       self-test that fails on release 1.1's top
   * - E4
     - The trial would fail its bench and equivalence, which expect the
       released revision.
     - minor
     - The trial has its own RTL and bench patches, design file and
       synthesis for revision 1.3.
     - the trial's sign-off, ``bench``, ``equiv`` and ``rtl``
   * - E5
     - "Slice unchanged" had nothing to compare with: no built file is
       committed, and the GDS and SPEF carry a date.
     - minor
     - runs/slice_1_1.sha256 holds the checksums of the slice's final DEF
       and netlist from the clean build of ``a915d40``, and ``make
       slice-unchanged`` compares every build's slice with them; its
       self-test fails on a DEF with one line added.
     - make signoff of the release (runs/clean_signoff.rst)
   * - J1
     - clk_smp's skew across slices is 0.644 of 0.7 ns because the slices'
       SRAM clock pins are early on purpose, and the ECO must not move it.
     - minor
     - The ECO keeps the clock tree (``frozen`` clock_tree), and flat
       timing gives the skew with the registers and the SRAM pins apart.
     - runs/flat_timing.rst, Release 1.2
   * - J2
     - The slice picture left its middle unlabelled, and the top picture
       could not show where an ECO went.
     - minor
     - The slice picture labels the rotators, the beam sum, the output
       registers and the ``bm_data`` pins; the top picture marks the ECO's
       cells.
     - doc/images, from the release build
   * - J3
     - The hand-off manifest named files and the commit but no checksum.
     - minor
     - The manifest gives a SHA-256 for every file and the final folder
       each level came from.
     - ``make handoff`` of the release build

150 MHz speed grade (release 2.0)
---------------------------------

Rows T1 to T3 are the review of the plan for the 150 MHz grade, and rows K1
to K3 came from reading release 1.2 once it had landed. runs/speed_grade.rst
has the trial and the changes; the release figures are those of its clean
run (runs/clean_signoff.rst). Row E5 of release 1.2 lapses with the new
slice, and so do the ECO's start at release 1.1's top and its run time from
that database (T3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - An allowance of 5% more power for speed would break release 1.1's
       aim (96.77 mW at 137.5 MHz, 1.2 mW above release 1.2), and 5% more
       cells would break the cap of 91,000.
     - major
     - Four-beam power stays at most 96.77 mW at 137.5 MHz and at the same
       energy per cycle at 150 MHz (105.6 mW), idle at most 15% at both,
       and the speed comes from restructured logic, not upsized cells. The
       placed cells stay under the cap, about 600 more a slice and 400 at
       the top at most.
     - ``make power-idle`` at both grades (runs/idle_power.rst, Release
       2.0); placed cells by level in both levels' sign-off
   * - T2
     - The locked idle-power bench runs at 7.2727 ns and has no period
       argument, so 150 MHz power had no stimulus of its own.
     - minor
     - The activity has no delays and is counted per cycle, so the 150 MHz
       figures come from the same activity with its times scaled to
       6.6667 ns a cycle, analysed with the 150 MHz constraints. The link
       and APB clocks then run 9% fast as well, which errs high.
     - ``make power-idle`` (``idle_power.py scale``), runs/idle_power.rst
   * - T3
     - Nothing compared the new top with release 1.2's, and the top's
       level check could accept the 137.5 MHz run of the same slice GDS.
     - major
     - One sign-off run with its ``[frozen]`` start at release 1.2's final
       top, rebuilt from ``03b3908`` by ``make release-1-2-top`` and held
       to its SHA-256, keeps pins, pin order and outline. The 150 MHz
       top's ``dbf_slice`` macro names the 150 MHz slice run's report, and
       the 137.5 MHz top's the 137.5 MHz run's. Flat timing runs at both
       grades.
     - ``make signoff-dropin`` (runs/clean_signoff.rst, Drop-in); the
       ``levels`` item of ``tutsan_dbf_eco_150``; runs/flat_timing.rst,
       Release 2.0
   * - K1
     - The README's revision-bump row said that the trial passed "but for
       its record row", where the run record gives SIGNOFF PASS with 31
       checks.
     - minor
     - The README now says what the record says.
     - CHANGES.rst, the revision bump trial among release 2.0's targets
       (the README keeps release 2.0's figures only); runs/ident_eco.rst
   * - K2
     - The routed repair worked in the functional mode only, while shift
       hold at the fast corner is the top's closest margin (+0.083 ns
       flat).
     - major
     - The routed repair of both levels reads the functional constraints
       with the scan controls free, as the rest of the layout flow does, so
       it repairs the shift paths' hold as well. The identification ECO,
       which repairs nothing, times both modes at both corners and stops
       on a negative slack in either (with a self-test).
     - the ``eco:`` lines of the build log; ``make eco-timing-selftest``;
       flat timing in shift mode (runs/flat_timing.rst)
   * - K3
     - Once the 150 MHz limits are locked, ``make signoff`` of an older
       release commit fails sign-off's lock check, since those commits lack
       the new locked files. Once E8's limits are locked, the same holds
       for release 2.0's commit.
     - minor
     - The README's release table names, for every release, the locked
       limits files its commit lacks, and the one way a release is signed
       off today: those files copied in from main before ``make signoff``,
       in a checkout where the lock applies. No configuration of those
       commits includes them, so they change nothing else.
     - runs/lock_check.rst: on ``7825d2e``, ``03b3908``, ``a915d40`` and
       ``e7eb5d1`` the lock check of the slice and of the released top
       fails without the files and passes with them

Eight-element derivative E8
---------------------------

Rows D1 to D4 came from reading the plan for E8, the eight-element
derivative of release 2.0 at 137.5 MHz, and rows M1 to M4 from reading
release 2.0 once it had landed. The clean run of ``506cdee`` covers M3 and
repeats D2's comparison.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The locked bench bounds a table access at 15 ``clk_smp`` and 7
       ``clk_apb`` cycles (249.1 ns), a bound derived from a wait of six
       cycles. At eight elements beams 0 to 2 issue 24 rows between the
       sync and their apply points, so some run of cycles without an APB
       slot lasts at least 12 cycles (16 with the released issue points),
       and the bound fails.
     - major
     - E8's specification fixes the issue schedule, with beam 1 split
       around one APB cycle: rows issue in round cycles 2 to 9 for beam 0,
       10 to 13 and 15 to 18 for beam 1, 19 to 26 for beam 2 and 28 to 35
       for beam 3, and the APB has cycles 0, 1, 14 and 27, so the longest
       wait is 12 cycles (E8 specification, Track generator). The E8
       interface (Where requests meet) states that wait and the other APB
       figures that change, and the bench patch takes its bound from that
       wait: 21 ``clk_smp`` and 7 ``clk_apb`` cycles (292.7 ns).
     - ``make bench-e8`` on ``ac10991``: every test of the patched bench
       passes, swap and workload included, with the longest table access
       at 260 ns (swap) against 292.7 ns; E8's sign-off bench (``signoff
       run signoff/tutsan_dbf_e8.toml --only bench``, 17 of 17 items on
       ``8dc6c1c``). With the APB also refused the table in cycle 14, swap
       and steps fail at 340 ns (runs/e8_bench.rst)
   * - D2
     - An equivalence proof would have accepted a rebuilt six-element
       layout, so a change to a file that release 2.0's build also reads
       could have moved release 2.0 unseen.
     - major
     - E8 reads its own package, design files, flow settings and copies of
       the units whose text differs. Where a file that both builds read
       must change anyway, the six-element synthesized netlists and final
       DEFs of both levels must equal those of a build of ``7825d2e`` by
       SHA-256, compared once and recorded.
     - ``make release-2-0-unchanged``, among the six-element own checks of
       ``make signoff``, compares the six files of runs/release_2_0.sha256
       with a build. A fresh clone of ``46d805c`` (E8 merged with its
       closure) matched all six (runs/release_2_0_unchanged.rst), and so
       did the clean run of ``506cdee`` (runs/clean_signoff.rst)
   * - D3
     - The cell ceilings were misquoted and E8's size was counted as met.
       E8's locked settings are 40,000 cells for the slice and 22,000 for
       the top, twice the requirements' eight-element estimates, and
       sign-off holds synthesized cells to 1.5 times them. E8's placed
       size, about 122,500 cells, departs by some 35% from the
       requirements' about 91,000.
     - minor
     - E8's documents quote the locked settings as they stand and state
       E8's size as a departure from the requirements (E8 specification,
       Planned size), and its records break the size down by unit and by
       cell class.
     - runs/e8_size.rst: synthesized and placed counts by level, unit and
       class from the working build of ``e775591`` (128,902 placed, 42%
       above about 91,000); the clean run of ``506cdee`` counts the same
       (runs/clean_signoff.rst)
   * - D4
     - No test aimed a short-element rejoin at elements 6 and 7.
     - minor
     - E8 has extra cases of its own that cover elements 4 to 7, and a
       self-test that breaks each of the eight history checks in turn and
       must see each one caught.
     - ``make extra-cases-e8 extra-cases-e8-selftest`` on ``ac10991``:
       both cases pass and all eight history mutants are caught
       (runs/mutants.rst)
   * - M1
     - The README had grown to 18 KB, opened with a release paragraph
       before saying what the design is, and showed two pictures. The
       requirements ask for a short README that opens with the design, one
       small layout picture and a table of targets against results.
     - minor
     - The README gives the design, one small picture of the routed top,
       how to build, test and sign off, the tools, release 2.0's targets
       against results with the run of each, what is open and a short
       release table. The release history, the older rebuild note and the
       weakness list moved whole to CHANGES.rst.
     - README.md; CHANGES.rst
   * - M2
     - The weakness "308 of 8,605 compare points rest on 20,000 random
       cycles" had no run record.
     - minor
     - A record gives sign-off's ``rtl`` lines for release 2.0's slice and
       for release 1.2's, which leaves the same 308 points, and the
       weakness names it.
     - runs/equivalence.rst (the clean run of ``7825d2e``; the ``rtl``
       check on release 1.2's rebuilt slice)
   * - M3
     - The clean run's lock check read "not applicable", because its clone
       stood away from the locked files, so nothing was compared.
     - minor
     - The next clean run is made in a clone where the lock applies.
     - The clean run of ``506cdee``, in a clone beside the locked files:
       lock PASS in all six sign-off runs (``dbf_slice``,
       ``dbf_slice_150``, ``tutsan_dbf_eco``, ``tutsan_dbf_eco_150``,
       ``dbf_slice_e8``, ``tutsan_dbf_e8``), each signed off
       (runs/clean_signoff.rst)
   * - M4
     - ``tests/extra`` holds the project's test inputs, which belong under
       ``tests/cases/``.
     - minor
     - The extra cases move to ``tests/cases/extra``, and the locked files
       under ``tests/cases/`` stay unchanged.
     - ``make ci``: the lock check on the locked cases, and ``make
       extra-cases`` with its self-test on the moved cases (a CI replica of
       ``8dc6c1c``: 4 runs pass, six of six mutants caught)
