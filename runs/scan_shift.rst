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
``rst_bm_n`` for the slice alone) pulsed low before the shift. The
functional resets are held high and every other input is 0. Each chain gets
a random sequence of its own, 256 bits longer than the number of scan flops
in the netlist, so no chain can be too long to be measured. A chain passes
when its output equals its input delayed by some length over the whole rest
of the run. The lengths of the passing chains must add up to the number of
scan flops, so a flop that is on no chain fails the run too.

Commands: ``make scan-shift-slice``, ``make scan-shift-top`` and ``make
scan-shift-selftest``. ``SCAN_STAGE=route`` runs the routed databases.

Results
-------

Both levels at placement. Slice ``k`` holds chains ``2k`` and ``2k + 1`` of
the top.

=========  ==================  =======  ======
chain      clock               length   result
=========  ==================  =======  ======
slice 0    ``clk_bm``          1,651    PASS
slice 1    ``clk_bm``          1,651    PASS
top 0..7   ``clk_bm`` (slice)  1,651    PASS
top 8      ``clk_smp``         2,200    PASS
top 9      ``clk_smp``         2,201    PASS
top 10     ``clk_lnk``         59       PASS
top 11     ``clk_apb``         93       PASS
=========  ==================  =======  ======

::

    chain 11:    93 flops  PASS
    scan flops: 17761 in the netlist, 17761 on passing chains
    12 passed, 0 failed

The slice has 3,302 scan flops and the top 4,553 of its own, and 17,761 with
its four slices. The slice runs in about 5 s and the top in about 75 s, on
two cores. The routed slice gives the same lengths. With the kit's own cell
models in place of the Liberty ones, timing blocks off, the top printed the
same output bit for bit.

Failing copies
--------------

==================================================  ========================================
copy                                                result
==================================================  ========================================
slice, scan input of its middle flop in file order  chain 0 ``stuck at 0  FAIL``, 1 passed,
tied low (``scan_shift.py cut``, the selftest)      1 failed, 1,651 of 3,302 flops counted
top, ``scan_in`` bits of ``u_slice0`` swapped       chains 0 and 1 FAIL, 10 passed
top, functional resets held low during the shift    chains 9, 10 and 11 FAIL, 9 passed
==================================================  ========================================

The third copy is not a fault of the netlist. The first stages of the reset
synchronizers are cleared by ``rst_smp_n``, ``rst_lnk_n`` and ``rst_apb_n``
directly, and ``scan_mode`` only bypasses their output, so a tester must
hold those three resets high while it shifts. Chain 8 holds none of these
stages in the present stitch.

Not checked
-----------

The simulation has no delays, so the shift path's hold timing is left to the
timing reports, and capture is not exercised. The routed top was not run,
because no routed top database existed yet.
