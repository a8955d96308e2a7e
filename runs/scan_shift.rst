Scan shift through every chain
==============================

We shift a pattern through every scan chain of the placed netlists in the
simulator and count each chain's length. The netlist is written from the
stage's database with its scan outputs kept, the standard cells come from
the typical Liberty file (the Liberty reader gives the flops and the script
adds the clock gates it skips) and the SRAMs from the kit's models. The top
runs with the slice's own netlist of the same stage in each of its four
slots, not with a model of the slice's chains, so the path from the top's
ports through each slice is the real one.

The bench sets up the shift mode of the specification: ``scan_mode`` and
``scan_en`` at 1, every clock at 25 MHz and in phase, and ``scan_rst_n`` (or
``rst_bm_n`` for the slice alone) pulsed low before the shift. Every other
input is 0. Each chain gets a random sequence of its own, 256 bits longer
than the number of scan flops in the netlist, so no chain can be too long to
be measured. A chain passes when its output equals its input delayed by some
length over the whole rest of the run. The lengths of the passing chains
must add up to the number of scan flops, so a flop that is on no chain fails
the run too.

Where the netlist has functional resets besides the scan reset (the top's
``rst_smp_n``, ``rst_lnk_n`` and ``rst_apb_n``), the same pattern is shifted
twice. In the first run the functional resets are held high. In the second
each of them toggles at its own random times through the whole shift, with
gaps drawn from 0.3 to 40 ns, 40 to 400 ns and 400 to 4,000 ns, so it is
asserted for less than one 40 ns cycle as often as across many cycles and at
every phase of the clock. The bench counts the toggles, and the run fails
unless every scheduled toggle took place. A chain passes only when it passes
in both runs. The slice has no reset besides ``rst_bm_n``, so it has the
first run alone.

Commands: ``make scan-shift-slice``, ``make scan-shift-top`` and ``make
scan-shift-selftest``. ``SCAN_STAGE=route`` runs the slice's routed
database; the top's run always takes the released top's final database
with the slice's final netlist.

Results
-------

Both levels of the six-element design at placement, and the routed top with
the routed slice (``SCAN_STAGE=route``), gave the same lengths and results,
as did the clean run of ``e7eb5d1`` (release 1.0) and that of
``a915d40`` (release 1.1), whose slice chains run through the 2,012
flops behind the slice's 261 inferred gates, which ``scan_en`` opens in
shift. From release 1.2 the top's run takes the released top's final
database and the slice's final netlist; the ECO's top of ``03b3908``
(clean run) gave the same lengths and results, since the ECO adds no flop
and keeps the chains. Release 2.0's slice has 2,658 scan flops, so each
slice chain holds 1,329 and the top 14,432 with its four slices; its own
chains (8 to 11) keep their lengths, and every chain passes in both runs
(clean run of ``7825d2e``). The table gives release 1.2's lengths.
Slice ``k`` holds chains ``2k`` and ``2k + 1`` of the top.

=========  ==================  =======  ============  ===============
chain      clock               length   resets held   resets toggled
=========  ==================  =======  ============  ===============
slice 0    ``clk_bm``          1,308    PASS          (none)
slice 1    ``clk_bm``          1,309    PASS          (none)
top 0..7   ``clk_bm`` (slice)  1,308,   PASS          PASS
                               1,309
top 8      ``clk_smp``         1,823    PASS          PASS
top 9      ``clk_smp``         1,824    PASS          PASS
top 10     ``clk_lnk``         59       PASS          PASS
top 11     ``clk_apb``         94       PASS          PASS
=========  ==================  =======  ============  ===============

::

    functional resets toggled during the shift (rst_apb_n 962, rst_lnk_n 1083, rst_smp_n 1001 times)
    ...
    chain 11:    94 flops  PASS
    scan flops: 14268 in the netlist, 14268 on passing chains
    12 passed, 0 failed

The slice has 2,617 scan flops and the top 3,800 of its own, and 14,268 with
its four slices. The slice runs in about 5 s. The two runs of the top take 3
to 6 minutes together on two cores at placement, depending on the machine's
load, and 13 minutes routed. Two successive placements of the top gave the
same lengths. With the functional resets held low instead of high
(``--assert-resets``), the placed top also passes every chain in both runs.

Reset synchronizers in shift
----------------------------

The frozen design cleared the two flops of each top reset synchronizer
(``u_rst_smp``, ``u_rst_apb``, ``u_rst_fifo_wr`` and ``u_rst_fifo_rd``) from
their functional reset in every mode, and ``scan_mode`` only replaced the
synchronizer's output. These eight flops are on the chains, so a functional
reset that moved during shift changed the chains' contents, and a tester had
to hold all three resets high. The RTL now clears them from ``scan_rst_n``
in scan mode, and the toggled run above is the check that functional resets
may move freely during shift.

To see the check fail, we rebuilt the frozen behaviour in a copy of the top
netlist (``scan_shift.py frozen``). In the copy, the ``RESET_B`` pins of the
synchronizers' own two flops are connected to the functional reset net that
the frozen RTL used: ``rst_smp_n`` for ``u_rst_smp``, ``rst_apb_n`` for
``u_rst_apb``, and ``rst_fifo_n`` for ``u_rst_fifo_wr`` and
``u_rst_fifo_rd``. The netlists have no net of that name, so the copy adds
one AND gate that forms ``rst_fifo_n`` from ``rst_smp_n`` and ``rst_lnk_n``,
as the frozen RTL did. Nothing else is changed.

Since the output FIFO's reset handshake, the top has three reset
synchronizers (``u_rst_smp``, ``u_rst_apb`` and ``u_rst_lnk``), and the
self-test's copy connects each one's flops to its own functional reset.
The table below is from the build before that change.

==========================================  ===========  =============================
netlist                                     resets held  resets toggled
==========================================  ===========  =============================
placed top                                  12 passed    12 passed
placed top, frozen synchronizers            12 passed    9 passed, chains 9 to 11 fail
routed top and slice                        12 passed    12 passed
routed top and slice, frozen synchronizers  12 passed    9 passed, chains 9 to 11 fail
==========================================  ===========  =============================

::

    chain  8:  1823 flops  PASS
    chain  9: pattern never arrived intact  FAIL
    chain 10: pattern never arrived intact  FAIL
    chain 11: pattern never arrived intact  FAIL
    scan flops: 14268 in the netlist, 12291 on passing chains  FAIL
    9 passed, 3 failed

The failing chains are those that hold the eight flops, one in each of the
top's three domains: ``clk_smp`` (chain 9, which holds both ``clk_smp``
synchronizers in this stitch), ``clk_lnk`` (10) and ``clk_apb`` (11). The
slices' chains and chain 8 pass. On the earlier placement, whose stitch put
one ``clk_smp`` synchronizer on each of chains 8 and 9, chains 8 to 11
failed. The copy passes with the resets held high, as the old rule
required.

Failing copies
--------------

==================================================  ========================================
copy                                                result
==================================================  ========================================
slice, scan input of one flop tied low              chain 1 ``stuck at 0  FAIL``, 1 passed,
(``scan_shift.py cut``, the selftest)               1 failed, 1,308 of 2,617 flops counted
top, synchronizer flops cleared by the functional   resets held: 12 passed, resets toggled:
resets (``scan_shift.py frozen``)                   chains 9 to 11 FAIL, 9 passed
==================================================  ========================================

Not checked
-----------

The simulation has no delays, so the shift path's hold timing is left to the
timing reports, and capture is not exercised. The frozen copy is made by
hand from the command above and is not part of a make target.
