Top-level sign-off
==================

This record is the first six-element sign-off of the top. Release 1.0
reads +0.748 ns of setup and +0.100 ns of hold, with 16,896 placed cells,
in the clean run of ``e7eb5d1``, and release 1.1 +1.057 ns and +0.083 ns
with 16,882, in the clean run of ``a915d40`` (runs/clean_signoff.rst).
From release 1.2 the released top is the ECO's, signed off with
``signoff/tutsan_dbf_eco.toml`` (+1.057 ns and +0.083 ns with 16,924 in the
clean run of ``03b3908``; runs/ident_eco.rst).

The six-element top was signed off on the final database of the committed
flow, after its clock balance and ECO, with the routed slice merged into
the GDS, in both modes at the slow, typical and fast corners. Both levels
ran from a copy of the working tree whose build folder was the top's, the
slice first (SIGNOFF PASS, 28 checks), so that the top's ``levels`` and
``lvs`` checks found the slice's own passing run of the same GDS. The top's
run was made with ``--record``.

The first whole run failed one check, ``gatesim``. The bench's scan-mode
run keeps traffic going with ``scan_mode`` high and shift off, and pulses
the functional resets, which must then change nothing. It passes on the
synthesized netlist and failed on the layout's:

::

   fail final/test=no_converter,scan_mode: fails from seed1, seed2, seed3, ones
   ERROR beam 0 sent 66 words in 3166.3 ns of functional resets in scan mode, at least 69 expected
   ERROR CTRL after functional resets in scan mode: read 00000000 from 0000, expected 0000001f

The reset cones of every flop are the same in both netlists. The cause is
the scan swap, which connected the test enable of the 431 clock gates that
synthesis inferred to ``scan_mode``. With ``scan_mode`` high those gates
stay open, so every flop behind them loads on each cycle whatever its
enable says. With the test enable on ``scan_en``, as the scan flops' own,
the gates open for shift and gate as in function otherwise. A build of the
top with that change passes ``gatesim`` (24 of 24); the change is in the
shared scan swap, which the slice also runs, but the slice has no inferred
clock gates.

Results
-------

The table gives the run of the build with the scan swap's fix, which
passed every check (``SIGNOFF PASS tutsan_dbf: 29 passed``, with ``lock``,
``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable). The run
without the fix read the same figures within 3%, +0.707 ns of setup and
+0.068 ns of hold. The eight-element figures are those of the sign-off
record.

======================================  ================  ================
figure                                  six elements      eight elements
======================================  ================  ================
setup slack, slow corner                +0.718 ns         +0.181 ns
hold slack, fast corner                 +0.075 ns         +0.063 ns
setup slack, shift mode, slow corner    +19.180 ns
timed endpoints                         22,432            27,172
exceptions (endpoints)                  18 (4,870)        18 (5,986)
die                                     5.523 mm2         5.777 mm2
standard cells                          18,017,           462,436 um2
                                        380,247 um2
wire length                             1.74 m            2.12 m
power, from the bench's activity        50.5 mW           64.1 mW
DRC and router violations               0                 0
======================================  ================  ================

The clock pins slew at most 119 ps at the typical corner (limit 150 ps),
and the IR drop is 0.7 mV. Of the power, 41.2 mW is the SRAMs' and the
slices' own figure from their timing views. The top's scan shift check
passes on the same build (12 chains, 14,268 scan flops, with the
functional resets held and toggled).

Not judged by this run, and judged by our own checks instead: flat timing
across the hierarchy (run record *Flat timing across the hierarchy*, all
six runs pass on this build at 0.083, 0.069 and 0.072 ns, so 67 ps of the
boundary rule in hand at the slow corner), the stricter antenna deck (run
record *Antennas by the strict deck*, no violation on either level) and the
slice's Liberty against its layout.

Not covered
-----------

The copy of the working tree has no lock file beside it, so the ``lock``
check did not apply; in the repository it compares the locked limits. The
power is the bench's workload and not a worst case.
