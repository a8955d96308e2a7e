Surviving mutants
=================

The sign-off mutant check draws 30 mutants over the whole RTL and 20 more in
its control logic, runs the testbench's twelve runs on each, and counts a
mutant as caught when a run fails or hangs. The draw depends only on the text
of each expression, so both runs below drew the same mutants. The command
was ``signoff run signoff/tutsan_dbf.toml --only
lock,design,bench,coverage,mutants``, on the six-element RTL with the
testbench that passes bit-exact against the reference model.

Before the new checks, three mutants of the whole draw and one of the
control draw survived. Each was worked through the RTL to find what it
changes at the ports.

=====  =======  ==========================================  ============================================
no.    draw     mutant                                      what it changes
=====  =======  ==========================================  ============================================
1      all      ``dbf_sync.sv:13``, ``meta`` of             the first flop that brings Gray bit 3 of the
                ``u_fifo.g_sync[3].u_sync_wr_gray`` is      FIFO write pointer into ``clk_lnk`` keeps its
                never reset                                 value through a reset
13     all      ``dbf_rst_sync.sv:19``, ``meta`` of         slice 3 leaves reset one ``clk_bm`` edge
                ``u_slice3.u_rst_sync`` stuck at 1          before the top
21     all      ``dbf_clk_gate.sv:9``, test enable of the   the stop gate of beam 1 never closes
                stop gate of beam 1 stuck at 1
102    control  ``dbf_ram_table.sv:15``, ``write`` stuck    the table SRAM also reads while it writes,
                at 0 in ``A_REN = enable & ~write``         so its output shows the written word
=====  =======  ==========================================  ============================================

Mutant 1 (scan mode)
--------------------

In the functional mode the read side of the FIFO leaves reset through
``u_rst_fifo_rd``, two ``clk_lnk`` edges after the reset ends, and the first
of those edges reloads the stale flop, so nothing shows. In scan mode the
read side's reset is ``scan_rst_n`` itself, released without any edge. When
the link clock is stopped across a scan reset, the stale bit reaches the
read side's empty compare after the restart, the FIFO looks non-empty and
the link sends words that were never written.

The ``no_converter`` run now goes on in scan mode (``+scan_mode``) with
``scan_en`` low. It loads fixed tracks, streams samples of its own until
every beam sends words, and raises ``scan_mode``. It then pulses
``rst_smp_n``, ``rst_lnk_n`` and ``rst_apb_n`` 18 times in mid-traffic, each
for 1 to 151 ns. Every beam must go on sending one word per six cycles
without a gap flag, and CTRL, DROP_COUNT and FIFO_DROP must read unchanged,
because every reset then comes from ``scan_rst_n``. Last, it stops the link
clock after 16 words (write pointer 16 to 23, whose Gray bits 4 and 3 are
set), waits until words have been dropped, pulses ``scan_rst_n`` and
restarts the clock. The link must then stay idle for 64 cycles, and CTRL,
STATUS and DROP_COUNT must read 0. Mutant 1 now fails there::

    ERROR 32 words on the link after a scan reset with the link clock stopped

The bench allows twelve runs and had twelve, so the scan part joins the
``no_converter`` run, which has no case and ends idle.

The clean ``make signoff`` of ``5e0bf73`` failed this part in the gate-level
runs of the top (``beam 0 sent 66 words ... at least 69 expected``, CTRL
read 0). The scan swap had connected the test enable of the top's 431
inferred clock gates to ``scan_mode``, so in the layout those gates stayed
open whenever ``scan_mode`` was high and every flop behind them loaded on
each cycle, which the RTL (with its enables in place of the gates) does not
do. The test enable now comes from ``scan_en``, as the scan flops' does: the
gates open for shift and gate as in function otherwise, and a build of the
top with that change passed the gate-level runs.

Mutant 13 (equivalent)
----------------------

In the functional mode ``rst_bm_n`` is ``rst_smp_n``, so slice 3 and the top
enter reset together, and the stop gates are open during the reset and four
cycles after it. With the mutant, slice 3 leaves reset on the first edge
after the release and the top on the second. In that one extra cycle every
control input of the slice comes from a top register that is still in reset
(``frm_restart`` high, ``frm_sync``, ``smp_valid``, ``gen_valid``, ``gen_apply``
and ``cfg_req`` low), so the slice only advances its frame counter and raises
``cfg_ready`` one cycle early. The counter realigns at every ``frm_sync``,
fetches wait for the first sync after ``frm_restart`` falls, ``bm_valid`` is
ignored while ``frm_restart`` is high, and the top cannot issue a coefficient
request until an APB request has crossed into its own released ``clk_smp``
logic, many cycles after both are out of reset. In scan mode the
synchronizer's output is ``rst_bm_n`` itself and the stuck flop is not used.
So no port differs in any mode. What the mutant removes is the second stage
against metastability, which a zero-delay simulation cannot show.

Mutant 21 (clock gating)
------------------------

With the gate always open, slice 1 is clocked while beam 1 is off. The ports
do not show it: the registers that feed the slice hold still while
``beam_on`` is low, the top ignores ``bm_valid`` while ``frm_restart`` is high,
and the slice clears its sync, join and strobe counts while ``frm_restart``
is high, so it rejoins exactly as after a real stop. A copy of
``dbf_clk_gate`` with the test enable tied high on all four gates passed the
whole stop and restart run (``+test=stops``, seed 1) with ``BENCH PASS``. The
difference is the one the specification forbids, a clock that pulses while
its stop gate is shut, and it costs the idle power.

The gate monitor of the four-state stop run (``tb/tb_gate_monitor.sv``) now
checks this directly. The gate's latch follows the enables while ``clk`` is
low, so the monitor takes ``enable | test_enable`` at each falling edge and
fails every gated rising edge that follows a shut gate, and every open gate
that gives no pulse. On the same copy, seed 1 failed every gate::

    gate ...g_gate[0].u_gate.u_gate_monitor: 58870 pulses, 0 closings (1068 enable falls),
      0 openings, 33210 while shut, 0 missed, ... GATE FAIL

The sign-off bench may not reach inside the design, so this check cannot
run there, and mutant 21 stays a survivor in the sign-off count.

Mutant 102 (equivalent)
-----------------------

With the read enable high during a write, the kit's SRAM model writes
through, and ``A_DOUT`` shows the written word in the cycle after each APB
write to the table instead of the last word read. Two registers take
``ram_rdata`` then. The generator's ``row`` is loaded in the cycle after
every table access, writes included, but the generator reads ``row`` only
in the cycle after its own read, and the next load of ``row`` comes at the
end of that cycle at the earliest. The register block loads ``read_data``
from ``tbl_rdata`` on the acknowledge of every table access, but
``apb_prdata`` takes ``read_data`` only for reads, and every read loads
``read_data`` with its own data first. So no port differs.

Mutant 96 (release 2.0, equivalent)
-----------------------------------

Release 2.0 stages a coefficient read in ``read_half`` and raises
``cfg_done`` from ``read_select`` one cycle later, so the control draw
meets the new register. Mutant 96 takes ``read_select`` of slice 3 out of
the reset. It can only matter when a reset cuts a read short in its last
cycle, so that ``read_select`` is still high when the reset ends. The
first edge after the release then loads ``cfg_rdata`` and raises
``cfg_done`` once with no request. The register block counts a done only
with its own request (``returned = cfg_req & cfg_done``) and opens no
request while ``cfg_done`` is high, so at most a request right after the
reset waits one cycle, and ``cfg_rdata`` is not read without a request. No
port differs in the data or in the word order. This is reasoning, not a
proof.

Results
-------

=====  =======  ===========================================  ===========================================
no.    draw     before                                       after
=====  =======  ===========================================  ===========================================
1      all      survived                                     caught by ``test=no_converter,scan_mode``
13     all      survived                                     survives; equivalent at the ports (above)
21     all      survived                                     survives in sign-off; caught by the gate
                                                             monitor of the four-state stop run
102    control  survived                                     survives; equivalent at the ports (above)
=====  =======  ===========================================  ===========================================

=====================  ===========================  ===========================
figure                 before                       after
=====================  ===========================  ===========================
all                    90%, 27 of 30 caught         93.3%, 28 of 30 caught
control                95%, 19 of 20 caught         95%, 19 of 20 caught
branch coverage        99.5%, 625 of 628            100%, 628 of 628
=====================  ===========================  ===========================

Both draws are over the bars of 85% and 70%. The three branches that no run
reached before were the scan-mode arms of the reset muxes
(``dbf_rst_sync.sv`` lines 17 and 29, ``tutsan_dbf.sv`` line 127). Four
mutants were set aside by the check's own rule as changing only a RAM's idle
pins, unused reads or scan mode (12, 20 and 31 of the whole draw, 109 of the
control draw), and mutant 30 was proved equivalent by the check itself.
Mutant 20 (``scan_rst_n`` stuck at 1 in the mux that gives slice 0 its
reset) is a scan-mode fault, and it passes the new scan part as well: a
slice left out of a scan reset is held by ``frm_restart`` until it rejoins,
and the scan part does not enable the beams again after the reset.

Release 2.0 (clean run of ``7825d2e``; the same draw at both grades, since
the grade changes only the period):

=====================  ===========================  ===========================  ==================================
configuration          all                          control                      survivors
=====================  ===========================  ===========================  ==================================
slice                  86.7%, 26 of 30              95%, 19 of 20                0, 7, 19, 23; control 108
top, ``rtl/``          93.3%, 28 of 30              90%, 18 of 20                13, 21; control 96, 102
top, patched (ECO)     93.3%, 28 of 30              90%, 18 of 20                14, 22; control 96, 102
=====================  ===========================  ===========================  ==================================

The slice's survivors are release 1.2's (0, 7, 18, 22 and control 107), one
number higher since the rotator's new expressions come first in the draw.
In the top's draws, 13 and 14 are mutant 13 above, and 21 and 22 are
mutant 21, numbered one higher in the patched copy. Mutant 96 is new and
is argued above. No other survivor falls on a line changed for release 2.0
(the rotator's registered selects, ``read_half``, ``read_select``). Branch coverage of the top is 100% at 137.5 MHz and
630 of 631 at 150 MHz. The branch left is the empty else in ``APB_WAIT``
of ``dbf_apb_regs`` (line 192), taken when an access finds the sample
side ready but the previous acknowledge still high. At 150 MHz the
acknowledge falls sooner and no run meets it. The coverage bar is met at
both grades, and we did not add a run for it.

New checks seen to fail
-----------------------

Each new check was run once on a bad copy of the design, kept outside the
repository, and failed there. The four-state copies ran through
``make four-state-stops`` with ``VERIFY_RTL`` naming the copy, the others
through the sign-off bench.

====================================  ===========================================  ===================================
check                                 bad copy                                     result
====================================  ===========================================  ===================================
scan shift with toggled resets        top netlist with the frozen synchronizers    chains 8 to 11 fail (scan shift
                                                                                   record)
gate monitor, pulse while shut        ``dbf_clk_gate`` with the test enable tied   33,210 pulses while shut on gate 0,
                                      high                                         every gate fails
gate monitor, missed pulse            ``dbf_clk_gate`` whose latch takes the       1,068 missed on gate 0, every gate
                                      enable ANDed with its copy one cycle late    fails
words, CTRL after functional resets   ``dbf_rst_sync`` that ignores ``test_mode``  beam 0 sent 1 word in 3,166 ns, 69
in scan mode                                                                       expected, CTRL read 0
gap flags, DROP_COUNT and FIFO_DROP   ``u_rst_fifo_wr`` and ``u_rst_fifo_rd``      35 gap flags, DROP_COUNT 0x4C,
after functional resets in scan mode  with ``test_mode`` tied low                  FIFO_DROP set
link idle after the scan reset        the same copy, and mutant 1                  17 and 32 words on the link
CTRL, STATUS, DROP_COUNT after the    ``u_rst_smp`` with ``test_rst_n`` tied high  CTRL 0x1F, STATUS 0x1F8,
scan reset                                                                         DROP_COUNT 0x24
words dropped while the link is       ``drop_count_inc`` tied low at ``u_regs``    no word dropped (``reset_lnk`` and
stopped                                                                            ``link_stop`` fail as well)
====================================  ===========================================  ===================================

Both gate copies passed the bench itself (``BENCH PASS``), because the ports
do not show either fault in a zero-delay run. The four-state stop run passes
all seven seeds with no pulse while shut and none missed.

Short-element rejoins for every element
---------------------------------------

A slice lets a beam join only when the history of every element holds nine
strobes (``history_filled``, ``strobe_count == JOIN_COUNT``, then
``joined_next`` in ``dbf_slice_ctrl``). A mutant that inverts
``history_filled`` for one element stops that element's count at 0, so the
element counts as filled from the restart on and no longer holds the join
back. Only the short trials of the stops test look at this. Once it has
found the enable time at which beam 0 just joins in round 0, it restarts
beam 0 at the next four syncs where one element of beam 0 alone rises by an
integer delay. That element then gets only eight samples before the first
output, and beam 0 must join one round late. In the locked stops case these
syncs come by chance, and in every run we made the four trials met elements
1 and 3 alone (``1 3 1 3``, seeds 1 to 7 at both periods in the simulator,
and seeds 1 to 10 at both periods in a Verilator build of the bench). So the
mutants of elements 0, 2, 4 and 5 pass the locked bench and cases.

We did not touch the bench, the locked cases or the limits. The generator
now writes two more cases into ``tests/cases/extra``, and the bench reads them
by a path from ``tests/cases`` (``+test=stops +case=extra/short_low``). In
``short_low`` elements 0 to 3 of beam 0 take turns as the one element that
rises at a sync, eight sync periods apart, and in ``short_high`` elements 2
to 5 do. The turns repeat to the end of the case, so four trials in a row
meet four different elements wherever the calibration ends. ``make
extra-cases`` runs both cases on the RTL of ``rtl/`` at 6.6667 and
7.2727 ns, and it fails a run that does not end in ``BENCH PASS`` or whose
four short trials miss an element that the case offers. ``make
extra-cases-selftest`` then makes six copies of ``rtl/`` in the build
folder, each with ``history_filled`` inverted for one element, and each
copy must fail a short trial that names its element. It also checks that
the verdict fails the clean logs once their last short trial is taken out.

Clean runs (``make extra-cases``, exit 0 in 9 s)::

    run                    clk_smp offered   trials    early  verdict
    short_low_150_1         6.6667 0 1 2 3   2 3 0 1   -      pass
    short_high_150_1        6.6667 2 3 4 5   4 5 2 3   -      pass
    short_low_137_1         7.2727 0 1 2 3   2 3 0 1   -      pass
    short_high_137_1        7.2727 2 3 4 5   4 5 2 3   -      pass
    EXTRA CASES PASS at 6.6667 and 7.2727 ns: 4 runs

The mutant of element 4 on ``short_high`` at 7.2727 ns::

    291516.634 ns ERROR beam 0 joined in round 0 after the sync of sample 1020, although
      element 4 missed the strobe of sample 1024 and had only eight samples
    BENCH FAIL: 1 errors

Every mutant fails the same way and with that one error in each run that
catches it, at both periods (``make extra-cases-selftest``, exit 0 in 29 s,
seed 1). Each row below holds both periods.

=======  ==========  ======  =======================================
element  case        caught  run
=======  ==========  ======  =======================================
0        short_low   yes     ``short_low_150_1``, ``short_low_137_1``
0        short_high  no      ``short_high_150_1``, ``short_high_137_1``
1        short_low   yes     ``short_low_150_1``, ``short_low_137_1``
1        short_high  no      ``short_high_150_1``, ``short_high_137_1``
2        short_low   yes     ``short_low_150_1``, ``short_low_137_1``
2        short_high  yes     ``short_high_150_1``, ``short_high_137_1``
3        short_low   yes     ``short_low_150_1``, ``short_low_137_1``
3        short_high  yes     ``short_high_150_1``, ``short_high_137_1``
4        short_low   no      ``short_low_150_1``, ``short_low_137_1``
4        short_high  yes     ``short_high_150_1``, ``short_high_137_1``
5        short_low   no      ``short_low_150_1``, ``short_low_137_1``
5        short_high  yes     ``short_high_150_1``, ``short_high_137_1``
=======  ==========  ======  =======================================

=======  ===========================================  ==========================
element  before (locked stops case, seeds 1 to 7,     after (``make
         both periods)                                extra-cases-selftest``)
=======  ===========================================  ==========================
0        survives, 14 of 14 runs pass                 caught by ``short_low``
1        caught, 14 of 14 runs fail                   caught by ``short_low``
2        survives, 14 of 14 runs pass                 caught by both cases
3        caught, 14 of 14 runs fail                   caught by both cases
4        survives, 14 of 14 runs pass                 caught by ``short_high``
5        survives, 14 of 14 runs pass                 caught by ``short_high``
=======  ===========================================  ==========================

The "before" runs used the selftest's mutated copies with ``+test=stops``
and the locked case, run by hand in the simulator with two threads (84
runs in 69 s). The unmutated ``rtl/`` passes the same test at both periods
(seed 1). The model tests pass (``python3 -m pytest -q
model/test_model.py``, 46 passed, with the extra cases' files checked
against the model and the turns checked in the model). ``make cases``
writes ``tests/cases`` and ``tests/cases/extra`` again byte for byte (5 min 27 s).

Note that the bench runs exactly four short trials and each case offers four
elements, so every element gets one trial a run. A calibration that took
more than eight sync periods between two trials would skip an element, and
the verdict fails such a run rather than passing it. What is left unchecked:
the cases run on ``rtl/`` and not on the ECO's patched copy, and only with
seed 1 (``EXTRA_SEEDS`` takes more). They are not in the sign-off bench,
which already has its twelve runs, so a sign-off mutant of this kind on
element 0, 2, 4 or 5 would still survive there. The gate monitor of the
four-state stop run is not part of these runs.

E8's short-element rejoins
--------------------------

E8 has its own pair of extra cases in ``tests/cases/e8_extra``, written by
``model/gen_cases.py --elements 8``. ``short_low`` takes elements 0 to 3 of
beam 0 in turn and ``short_high`` elements 4 to 7, so the two cases cover
the eight elements without overlap. ``make extra-cases-e8`` runs them on
the E8 sources (``rtl/e8`` in place of its three namesakes, the IDENT
patches and ``eco/e8_bench.patch``) at 7.2727 ns, and ``make
extra-cases-e8-selftest`` breaks the history check of each of the eight
elements in turn in copies of those sources.

On the E8 RTL of ``620239c`` both runs failed, and so did the self-test.
Every word error in them was the Q half of a beam word one below the model
(``expected 01280098 ... got 01270098``), which was the E8 rotator's Q sum
starting from 0 instead of the rounding constant (``base_q`` in
``rtl/e8/dbf_rotator.sv``). The bench lists only its first 40 errors, so the
mutants' early joins were hidden behind the rounding errors and all eight
read as survivors. The rotator was corrected in ``9ead69f``. On the RTL of
``ac10991`` (``make bench-e8 extra-cases-e8 extra-cases-e8-selftest``,
seed 1) every test of the E8 bench passes, both extra cases pass and every
mutant is caught::

    run                    clk_smp offered   trials    early  verdict
    short_low_137_1         7.2727 0 1 2 3   2 3 0 1   -      pass
    short_high_137_1        7.2727 4 5 6 7   6 7 4 5   -      pass
    EXTRA CASES PASS at 7.2727 ns: 2 runs

=======  ==========  ===================================
element  case        history mutant (``ac10991``)
=======  ==========  ===================================
0 to 3   short_low   caught, each by its own short trial
4 to 7   short_high  caught, each by its own short trial
=======  ==========  ===================================

The self-test also fails the verdict on the clean logs with their last
short trial taken out (``3 short trials, 4 wanted``).

E8's sign-off draw
------------------

On E8's RTL, ``signoff run signoff/tutsan_dbf_e8.toml --only
lock,design,bench,coverage,mutants`` (commit ``8dc6c1c``, output in
``build/e8/signoff/rtl_tutsan_dbf_e8``) passed bench, coverage and mutants:
28 of 30 caught in the whole draw (93.3%) and 18 of 20 in the control draw
(90%). The draw moves with E8's text, so its numbers differ from the
six-element ones, but its survivors are the same four faults:

=====  =======  ==========================================  ==========================
no.    draw     mutant                                      six-element twin, reason
=====  =======  ==========================================  ==========================
14     all      ``dbf_rst_sync.sv:19``, ``meta`` of         13, equivalent by the
                ``u_slice3.u_rst_sync`` stuck at 1          reasoning above
22     all      ``dbf_clk_gate.sv:9``, test enable of the   21, the fault that the
                stop gate of beam 1 stuck at 1              four-state gate monitor
                                                            fails
96     control  ``dbf_slice_ctrl.sv:192``, ``read_select``  96, equivalent by the
                of slice 3 never reset                      reasoning above
102    control  ``dbf_ram_table.sv:15``, ``write`` stuck    102, equivalent by the
                at 0 in ``A_REN = enable & ~write``         reasoning above
=====  =======  ==========================================  ==========================

Two mutants were proved equivalent and replaced, one of them in the E8
rotator (bit 8 of bank B's held ``gi`` inverted while it holds, which is
never read before the bank loads again). Mutants 8, 13, 21 and 108 were set
aside by the command's rule for RAM pins, reads and scan mode.

Mutant 22 goes to the four-state gate monitor on E8 as mutant 21 does on the
six-element block. ``make VARIANT=e8 four-state-stops FOUR_STATE_SEEDS=1``
ran on E8's patched sources of ``d4cf52f`` twice, each time with
``VERIFY_RTL`` naming one bad copy kept outside the repository (build
``/var/cache/tutsan-dbf/ver``, folders ``build/e8/four_state_mut22`` and
``build/e8/four_state_mut_te``). Both runs gave ``BENCH PASS``, so the ports
do not show either fault in a zero-delay run, and both failed the verdict
through the monitor alone:

=======================================  =========================================  ===========================
bad copy                                 gate monitor                               verdict
=======================================  =========================================  ===========================
``dbf_clk_ctrl`` with the test enable    gate 1: 0 closings for 1,060 enable falls  FOUR-STATE STOPS FAIL,
of beam 1's stop gate tied high          (GATE FAIL); gates 0, 2 and 3 pass with    1 of 1 runs
(mutant 22)                              1,068, 1,060 and 1,060 closings
``dbf_clk_gate`` with the test enable    33,914 pulses while shut on gate 0, every  FOUR-STATE STOPS FAIL,
tied high                                gate fails                                 1 of 1 runs
=======================================  =========================================  ===========================

A gate that never opens again prints its narrowest opening as a huge
number (1.37e29 of the period), the monitor's start value, since no opening
was measured; its verdict still reads GATE FAIL.

Not checked
-----------

Mutants 13 and 102 rest on the reasoning above, not on a proof. Mutant 21
is caught only in the four-state run, which the sign-off count does not see.
The scan part stops the link clock at one write pointer only, so a stale
bit 0, 1 or 2 of the Gray pointer may pass it. The figures come from the
runs with ``--out /var/cache/tutsan-dbf/h-ver/mut-1`` (before) and
``mut-2`` (after, also with ``-j 2``).

Mutant 96 rests on the reasoning above. The extra cases run outside the
sign-off bench, so sign-off's own count does not see them, and they run
on ``rtl/`` with seed 1 only.
