Four-state runs
===============

Two runs of our own go beyond the sign-off bench and are simulated in four
states, with every register starting at X and no two-state start. They are
``make four-state-stops`` and ``make four-state-reset`` (``scripts/verify.mk``).
The kit's cell and SRAM models are taken at run time from the sign-off design
check (``signoff run signoff/tutsan_dbf.toml --only design``) and copied into
``build/four_state``.

Stop and restart
----------------

The top-level testbench's ``+test=stops`` run stops and restarts each slice,
the link clock and the APB clock at random phases while the stops case
streams (the workload at 5,717 samples). It checks every link word bit-exact
against the reference model, matches each word to the write window of its
output with L = 21 (so a restart that moved the latency would leave a word
outside every window), checks that each slice sends again within two sync
periods, and fails unless every slice, the link clock and the APB clock have
been stopped at least 20 times.

For this run a pulse monitor (``tb/tb_gate_monitor.sv``) is bound to every
``dbf_clk_gate``, that is to the four stop gates in ``u_clk_ctrl``. It
measures each high and each low phase of ``clk_bm0`` to ``clk_bm3`` at the
gate output against the ``clk_smp`` period and fails any phase under 45%. A
low phase longer than 1.25 periods counts as a closed gate and has no upper
bound, and the high pulses on either side of it are reported as the closing
and opening pulses. An X on a gated clock fails once the clock has been known
for two periods. Each gate must close at least 20 times. The sign-off bench
does not include the monitor, because it must not reach inside the design.

=====  ==============  ======  ======  ========  ==========  ========  =======  ==========
seed   restarts by     link    APB     rejoin    narrowest   closings  words    bench
       slice           stops   stops   (sync     pulse       per gate  checked
                                       periods)  (period)
=====  ==============  ======  ======  ========  ==========  ========  =======  ==========
1      24 24 24 24     24      24      1.54      0.500       1060      9745     BENCH PASS
2      24 24 24 24     24      24      1.54      0.500       1060      9767     BENCH PASS
3      24 24 24 24     24      24      1.54      0.500       1060      9473     BENCH PASS
4      24 24 24 24     24      24      1.55      0.500       1060      9419     BENCH PASS
5      24 24 24 24     24      24      1.53      0.500       1060      9544     BENCH PASS
6      24 24 24 24     24      24      1.54      0.500       1060      9416     BENCH PASS
7      24 24 24 24     24      24      1.54      0.500       1060      9567     BENCH PASS
=====  ==============  ======  ======  ========  ==========  ========  =======  ==========

These figures are from the clean run of ``e7eb5d1`` (release 1.0), all with
L = 21, and are the same as those of the earlier clean builds ``5e0bf73``
and ``4b0285f``, whose RTL and bench runs are the same. The clean run of
``a915d40`` (release 1.1) read the same table; the runs are on the
RTL, which release 1.1 did not change. From release 1.2 the runs take the
released design's RTL and benches, the patched copies under
``build/eco/src`` (``RELEASE_DESIGN``), and the clean run of ``03b3908``
read the same table again: IDENT's leg and the decode change no stop,
restart or word. The slice's inferred clock gates
exist only in its netlist, so the gate monitor does not see them; sign-off
judges them. The
largest rejoin time is 1.55 sync periods (seed 4). Words checked are those
received, with no mismatch in any run. The monitor also checks the specification's rule that a gated clock never
rises while its gate's enable and test enable are low, and that an open gate
pulses. Every gate in every run reports 0 pulses while shut and 0 missed
pulses, for example seed 1::

    ...g_gate[1].u_gate.u_gate_monitor: 30301 pulses, 1060 closings (1060 enable falls),
      1060 openings, 0 while shut, 0 missed, narrowest high 0.500 low 0.500 ... GATE PASS

Release 2.0 runs the same seven seeds at both periods, on the patched copy
of the new RTL. At 137.5 MHz the table above comes out again, to the
word. At 150 MHz, from the clean run of ``7825d2e``:

=====  ==============  ======  ======  ========  ==========  ========  =======  ==========
seed   restarts by     link    APB     rejoin    narrowest   closings  words    bench
       slice           stops   stops   (sync     pulse       per gate  checked
                                       periods)  (period)
=====  ==============  ======  ======  ========  ==========  ========  =======  ==========
1      24 24 24 24     24      24      1.53      0.500       1058      9575     BENCH PASS
2      24 24 24 24     24      24      1.53      0.500       1058      9432     BENCH PASS
3      24 24 24 24     24      24      1.53      0.500       1058      9800     BENCH PASS
4      24 24 24 24     24      24      1.53      0.500       1058      9690     BENCH PASS
5      24 24 24 24     24      24      1.53      0.500       1058      9596     BENCH PASS
6      24 24 24 24     24      24      1.53      0.500       1058      9553     BENCH PASS
7      24 24 24 24     24      24      1.53      0.500       1058      9673     BENCH PASS
=====  ==============  ======  ======  ========  ==========  ========  =======  ==========

Every run keeps L = 21 and ends ``FOUR-STATE STOPS PASS`` at each period.
The reset run below has no period argument and runs at 137.5 MHz only.

Most closings fall in the set-up, where every
broadcast coefficient write opens all four gates for its access, and about
24 per gate come from the stops themselves. Every gated pulse is exactly half
a period, because the gate enable only changes on a clock edge and the latch
holds it through the high phase.

An earlier version of the run, on the shorter workload case, failed seeds 3
and 7 on two faults of the testbench, not of the design: the APB master
counted a transfer before waiting for the clock edge, so a transfer asked for
right after another kept ``apb_psel`` and ``apb_penable`` high and repeated
the old write, and the slice stopper could re-enable a beam too late to
rejoin before the case ended. Both are mended, and seeds 3 and 7 are back in
``FOUR_STATE_SEEDS``.

The monitor was seen to fail on two bad copies of ``dbf_clk_gate``, given to
the same target through ``VERIFY_RTL`` and kept outside the repository. The
bench itself passed both, because zero-delay simulation hides the runt
pulses from the logic.

=======================================  ==========  ==========  =============
gate copy                                narrowest   bench       monitor
=======================================  ==========  ==========  =============
AND gate, no latch, enable 1.5 ns late   0.206       BENCH PASS  GATE FAIL
AND gate, no latch                       0.000       BENCH PASS  GATE FAIL
=======================================  ==========  ==========  =============

With the late enable, a closing leaves a 1.5 ns high pulse and an opening a
2.136 ns one. With the plain AND, every closing leaves a zero-width pulse,
because the enable falls in the same time step as the clock rises::

    high pulse of 1.500 ns at 297.408 ns, 0.206 of the 7.273 ns period
    high pulse of 0.000 ns at 295.908 ns, 0.000 of the 7.273 ns period

Reset from X
------------

``tb/tb_reset_known.sv`` runs the three clocks at their nominal periods with
every other input at 0, scan inputs included. It holds ``rst_smp_n`` for 40
cycles, ``rst_lnk_n`` for 50 and ``rst_apb_n`` for 25, releases each at a
falling edge of its own clock, and then runs 1,000 ``clk_smp`` cycles. Every
output must be 0 or 1 within 4 cycles of its own domain's release and stay so
to the end.

==========================================  ==========  ====================================
outputs                                     domain      known from
==========================================  ==========  ====================================
lnk_valid, lnk_tag, lnk_data                clk_lnk     0 ns, 49.9 cycles before release
apb_pready, apb_pslverr, apb_prdata         clk_apb     0 ns, 24.7 cycles before release
scan_out                                    clk_smp     0 ns, 39.7 cycles before release
==========================================  ==========  ====================================

The run ends ``RESET PASS``; the table is that of the clean run of
``03b3908`` (release 1.2). Earlier builds' records gave the APB outputs as
known from 4.7 ns, after the first clock edge, because ``rst_apb_n`` is low
from time 0 and has no falling edge to start the asynchronous reset. A run
of release 1.1's RTL on this machine now reads 0 ns as well, so the change
is not the ECO's; its cause in the simulator was not traced. A copy of ``dbf_link_out`` whose ``lnk_data``
register has no reset ended ``RESET FAIL``::

    lnk_data is unknown at 430.900 ns, 4.0 cycles after its release
    lnk_data never known

Not covered
-----------

Both runs are RTL at zero delay with an ideal latch model, so they show that
the gate enables are timed right, not that the placed gate cells make no
glitch. ``scan_mode`` never changes in either run, so the gates' test enable
is not exercised. The reset run has one release order and idle inputs. Resets
at random phases under traffic are left to the bench's reset runs, and the
clocks that the testbench itself stops (``clk_lnk`` and ``clk_apb``) are not
measured by the monitor.
