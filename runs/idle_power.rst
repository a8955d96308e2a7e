Idle power
==========

The requirement is that idle standard-cell power, with every slice stopped
and the link idle, stays at or below 15% of four-beam power. The sign-off
power check runs the workload alone, so we measure the idle figure with a
run of our own: ``make power-idle`` (``scripts/power.mk``).

Method
------

Both scenarios run the same gate-level netlist of the whole block: the top's
netlist with the slice's own netlist in each of the four slots. Each level's
netlist is written from its final routed database (or from its placed one
when no final database exists) and gets that database's parasitics. The
standard cells are simulated with models read from the typical Liberty
file, the SRAMs with the kit's models, and no timing.

The bench ``tb/tb_idle_power.sv`` resets the block, streams the workload
case's element samples from the reset release on (held between valids, with
a sync every 36 samples), broadcasts the coefficients, writes the case's
track table and then CTRL. It waits until STATUS shows the load and the
expected JOINED bits, keeps APB quiet and records activity over a fixed
window of eight sync periods (1,152 ``clk_smp`` cycles, 8,378 ns) from
280 us. Every clock runs throughout: ``clk_smp`` at 137.5 MHz, ``clk_lnk`` at
125 MHz and ``clk_apb`` at 50 MHz.

=========  ====  =========================================================
scenario   CTRL  what runs in the window
=========  ====  =========================================================
four-beam  0x1F  every beam tracking, about 192 words per beam on the link
idle       0x10  tracking alone. The slices are stopped at their gates, the
                 generator runs its rounds, samples still arrive, the FIFO
                 is empty and APB is quiet
=========  ====  =========================================================

The bench fails unless every enabled beam sends one word per six cycles in
the window and every stopped beam sends none. The simulator writes SAIF from
the window's start, and the run ends with the window. Power comes from the
router's ``report_power`` at the typical corner (typ_1p20V_25C) with the
functional constraints and the extracted SPEF of each level
(``scripts/idle_power.tcl``). The standard-cell figure is the sum of the
sequential, combinational and clock groups. The SRAMs (the macro group) are
left out of the ratio and listed beside it.

The bench has no period argument, so the 150 MHz figures come from the
same simulation. Its activity has no delays and is counted per cycle, so
``scripts/idle_power.py scale`` rewrites the SAIF's time base from
7.2727 ns to 6.6667 ns a ``clk_smp`` cycle (every duration times 0.9167),
and the router's ``report_power`` reads that with the 150 MHz constraints.
The link and APB clocks are sped up by the same factor, so their toggle
rates run 9% fast and the 150 MHz figures err high. The four-beam ceiling
is 96.77 mW at 137.5 MHz (release 1.0's 120.957 mW less 20%) and 105.6 mW
at 150 MHz (the same energy per cycle), and the idle limit is 15% at both.

``scripts/idle_power.py report`` refuses a scenario whose simulation failed,
whose bench did not pass, whose activity file is missing or covers another
span than the window, whose report lacks a group row or the 15 SRAMs, or
where fewer than 95% of the standard-cell pins took their activity from the
file.

Results
-------

Release 2.0, from the clean ``make signoff`` of ``7825d2e``, with the
ECO's top and the 150 MHz slice, both routed with their extracted SPEF:

=========  =====  ========  =========  =======  ==============  ======  =======
scenario   MHz    internal  switching  leakage  standard cells  SRAMs   total
=========  =====  ========  =========  =======  ==============  ======  =======
four-beam  150    59.749    44.431     0.022    104.201         31.706  135.910
idle       150    9.210     5.568      0.021    14.799          3.866   18.664
four-beam  137.5  54.801    40.744     0.022    95.567          29.064  124.630
idle       137.5  8.474     5.119      0.021    13.614          3.544   17.158
=========  =====  ========  =========  =======  ==============  ======  =======

::

    four_beam, standard cells, 150.0 MHz: 104.201 mW (ceiling 105.6 mW) PASS
    idle / four_beam, standard cells, 150.0 MHz: 14.20% (limit 15%) PASS
    four_beam, standard cells, 137.5 MHz: 95.567 mW (ceiling 96.77 mW) PASS
    idle / four_beam, standard cells, 137.5 MHz: 14.25% (limit 15%) PASS
    IDLE POWER PASS

Every standard-cell pin took its activity from the file. Four-beam power
at 137.5 MHz reads 95.567 mW, as release 1.1 did, though the parts differ
(internal 54.801 against 54.169 mW, switching 40.744 against 41.377 mW),
and the sum lands on the same figure by chance. Idle power, almost all of
it the top's, rose from 13.357 to 13.614 mW at 137.5 MHz with the top
built anew, so the idle ratio went from 13.98% to 14.25%. At 150 MHz four-beam
power is 1.4 mW under its ceiling and idle 14.20%.

Release 1.2, from the clean ``make signoff`` of ``03b3908``, with the
ECO's top: four-beam standard-cell power 95.570 mW, idle 13.358 mW, 13.98%
(13.56% with the SRAMs), IDLE POWER PASS. The ECO's 42 cells add 3 uW to
four-beam power and 1 uW to idle; four-beam power is still 20.99% below
release 1.0's.

Release 1.1, from the clean ``make signoff`` of ``a915d40``, both
levels routed with their extracted SPEF:

=========  ========  =========  =======  ==============  ======  =========
scenario   internal  switching  leakage  standard cells  SRAMs   total
=========  ========  =========  =======  ==============  ======  =========
four-beam  54.169    41.377     0.021    95.567          29.064  124.630
idle       8.360     4.976      0.020    13.357          3.544   16.901
=========  ========  =========  =======  ==============  ======  =========

Idle standard-cell power is 13.98% of four-beam power (13.56% with the
SRAMs), against the limit of 15%, and four-beam standard-cell power is
20.99% below release 1.0's 120.957 mW, against the release's aim of at
least 20%. Every standard-cell pin took its activity from the file::

    idle / four_beam, standard cells: 13.98% (limit 15%)
    idle / four_beam, with the SRAMs: 13.56%
    IDLE POWER PASS

The gated slices take 18.9 mW each with four beams (25.4 mW in release
1.0) and the top 19.83 mW; idle power is the top's alone (13.34 mW) but for
4 uW of leakage in each stopped slice. The split by group, instance and
unit after each step of the release is in runs/recovery.rst.

Release 1.0, from the clean ``make signoff`` of ``e7eb5d1``, both levels
routed with their extracted SPEF:

=========  ========  =========  =======  ==============  ======  =========
scenario   internal  switching  leakage  standard cells  SRAMs   total
=========  ========  =========  =======  ==============  ======  =========
four-beam  71.342    49.593     0.022    120.957         29.064  150.020
idle       8.125     4.906      0.021    13.052          3.544   16.596
=========  ========  =========  =======  ==============  ======  =========

All figures are in mW, and the first three columns are standard cells only.
Idle standard-cell power is 10.79% of four-beam power, against the limit of
15%. With the SRAMs counted it is 11.06%. Every standard-cell pin took its
activity from the file::

    idle / four_beam, standard cells: 10.79% (limit 15%)
    idle / four_beam, with the SRAMs: 11.06%
    IDLE POWER PASS

The first run of the target on an earlier clean build (``5e0bf73``) failed
before reading any figure,
because the report still expected the 17 SRAMs of eight elements
(``four_beam: .../power.txt: 17 SRAM instances expected``). The count is now
15, and that build then read 10.79%. The clean run of ``4b0285f`` read
10.77% (11.04% with the SRAMs).

Eight elements, for reference (build of ``0e53cf5``): 164.796 mW four-beam
and 18.285 mW idle, 11.10%; the split by instance below is from that build.

A split by instance shows where the idle power goes. A stopped slice costs
its leakage alone (about 6 uW), because its clock stops at the stop gate in
the top and the gate's own clock input is counted with the top. The top's
own standard cells take 25.7 mW with four beams and 18.3 mW idle. Of the
idle figure, the report's clock group holds 6.6 mW, and by instance the
track generator takes 5.1 mW and the delay lines 1.0 mW. Each running slice
takes about 34.8 mW of standard-cell power.

Failing inputs
--------------

=====================================  ======================================================
input                                  result
=====================================  ======================================================
idle run with beam 0 left on (CTRL     55.028 mW, 33.39% (32.27% with the SRAMs),
0x11, ``make power-one-beam``)         ``IDLE POWER FAIL`` (an earlier build; on
                                       release 1.1's build 35.56%, still
                                       ``IDLE POWER FAIL``)
idle folder without its activity file  ``missing .../no_activity/activity.saif``,
(``make power-idle-selftest``)         ``IDLE POWER FAIL``
window of 9,000 ns given to the        activity.saif covers 8378.1 ns, the window is
verdict                                9000.0 ns, ``IDLE POWER FAIL``
power report cut after 20 lines        ``no Sequential row``, ``IDLE POWER FAIL``
=====================================  ======================================================

Limits
------

The simulation has no delays, so glitches are not counted, as in the
sign-off power check. The SRAMs' pins are not matched in the activity file
and take the activity of the nets that drive them, so the SRAM column is an
estimate. It is left out of the ratio. Both scenarios use one window of one
case, with the workload's held element data. Real converter data and other
delay ramps move the four-beam figure more than the idle one, and
``clk_apb`` runs through the idle window, where a processor at rest would
stop it. The placed-database path (estimated parasitics) has been run only
as far as its SPEF. The power of a whole idle block was not measured on it.

On the clean build of ``3cb5583`` the same target reads 10.78% (11.18% with
the SRAMs), IDLE POWER PASS.

