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

Not checked
-----------

Mutants 13 and 102 rest on the reasoning above, not on a proof. Mutant 21
is caught only in the four-state run, which the sign-off count does not see.
The scan part stops the link clock at one write pointer only, so a stale
bit 0, 1 or 2 of the Gray pointer may pass it. The figures come from the
runs with ``--out /var/cache/tutsan-dbf/h-ver/mut-1`` (before) and
``mut-2`` (after, also with ``-j 2``).
