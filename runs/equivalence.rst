Equivalence of the slice with its RTL
=====================================

Sign-off's ``rtl`` check compares the slice's final netlist with its RTL,
register by register: the outputs, each register's next state, clock and
reset, and the inputs of the coefficient SRAMs. A point it cannot prove
rests on 64 random runs of 20,000 cycles instead, and the check passes
with a note when those runs find no difference. Release 2.0 listed this
as a weakness with no run behind it. This record gives the runs for
release 2.0's slice and for release 1.2's, which had the same gap.

Release 2.0
-----------

The clean run of ``7825d2e`` (runs/clean_signoff.rst) ran the check in
each of its four slice runs: ``dbf_slice`` and ``dbf_slice_150`` in
``make signoff``, and the same two with ``--release``. All four gave the
same lines, as did the working build's two runs::

    PASS  rtl          7 of 7 items passed, 662 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1]
            note: not a full proof: 308 of 8605 compare points rest on 20000 random cycles (g_element[0].u_interp.acc_i[10], g_element[0].u_interp.acc_i[11], g_element[0].u_interp.acc_i[12] and 305 more)

The items of ``build/signoff/dbf_slice/report.json``::

    ports      the same port bits as the RTL
    outputs    67 of 67 outputs proved equal to the RTL
    registers  2350 of 2658 registers' next states proved equal to the RTL
    clocks     2658 of 2658 registers' clocks and edges proved equal to the RTL
    resets     2658 of 2658 registers' resets and sets proved equal to the RTL
    macros     564 of 564 macro inputs proved equal to the RTL
    random     0 differences from the RTL in 64 random runs of 20000 cycles

The 8,605 compare points are the 67 outputs, three points for each of the
2,658 registers (next state, clock, reset) and the 564 SRAM inputs. The
308 left to the random runs are all next states, and ``points.txt`` in the
check's folder (``build/signoff/dbf_slice/rtl/``) names them: 17 bits (3 to 19) of ``acc_i`` and ``acc_q`` in each of the
six interpolators (204) and 26 bits of ``sum_i`` and ``sum_q`` in each of
the two rotators (104). Each of them accumulates a product, and synthesis
restructures the multipliers, which is where such a proof most often stays
undecided.

Release 1.2
-----------

No sign-off report of release 1.2's slice was left on the machine, but
its build was: ``make release-1-2-top`` in the clean run of ``7825d2e``
rebuilt ``03b3908`` in ``build/release_1_2``, slice included. That
slice's final DEF and netlist equal the SHA-256 in
``runs/slice_1_1.sha256``, so it is the slice of releases 1.1 and 1.2. We
copied that slice build into a clone of ``03b3908`` and ran the check
alone::

    signoff run signoff/dbf_slice.toml --only rtl --out build/signoff/rtl_dbf_slice

    PASS  rtl          7 of 7 items passed, 214 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1]
            note: not a full proof: 308 of 8482 compare points rest on 20000 random cycles (g_element[0].u_interp.acc_i[10], g_element[0].u_interp.acc_i[11], g_element[0].u_interp.acc_i[12] and 305 more)
    SIGNOFF PARTIAL dbf_slice (not signed off): 1 passed; not run: lock, ...

with ``2309 of 2617 registers' next states proved`` and the other items as
in release 2.0. Its ``points.txt`` names the same 308 register bits as
release 2.0's, line for line. The speed grade's changes to the rotators
and the read path added 41 registers and took nothing away from the
proofs.

=======================  ===============  ===============
figure                   release 1.2      release 2.0
=======================  ===============  ===============
compare points           8,482            8,605
proved                   8,174            8,297
on the random runs       308              308
registers' next states   2,309 of 2,617   2,350 of 2,658
random runs              0 differences    0 differences
=======================  ===============  ===============

The project's own check
-----------------------

``make equivalence-slice`` (part of ``make ci``) proves the placed netlist
equal to the RTL with the equivalence tool named in tools/README.rst. It
compares the 67 outputs and the 564 SRAM inputs and does not pair
registers, so its report has no register points to leave open. On release
2.0's design, in ``make ci`` on a clean clone of ``932258f`` (whose design
files are those of ``7825d2e``), all 631 points were proved and none was
left open. On release 1.2's slice, in the clone above with 4 threads, the
same: 631 of 631 proved, none open, in about 9 s.

Not checked
-----------

Release 1.0's slice was not run. Nothing here proves the 308 points; they
rest on sign-off's random runs, whose seed we did not vary.
