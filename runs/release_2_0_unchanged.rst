Release 2.0 unchanged beside E8
===============================

E8 shares the Makefile, its includes and some scripts with the six-element
block, so the six-element build must still give release 2.0's databases,
from which later ECOs start. ``runs/release_2_0.sha256`` holds the SHA-256
of the six files that decide this, from the clean build of ``7825d2e``: the
synthesized netlists and final DEFs of the slice and the top, and of the
IDENT ECO's top. ``make release-2-0-unchanged`` compares a build with them
and runs among the six-element own checks of ``make signoff``; its
self-test fails a netlist with one line added.

A fresh clone of ``46d805c`` (E8 merged with its closure), with an empty
HOME, ran ``make all`` (exit 0 in 1,246 s) and ``make synth-eco``, whose
netlist only the ECO's sign-off reads, and then the check::

    dbf_slice/synth/dbf_slice.v: OK
    dbf_slice/final/dbf_slice.def: OK
    tutsan_dbf/synth/tutsan_dbf.v: OK
    tutsan_dbf/final/tutsan_dbf.def: OK
    tutsan_dbf_eco/synth/tutsan_dbf.v: OK
    tutsan_dbf_eco/final/tutsan_dbf.def: OK
    release 2.0 unchanged: 6 files equal

The self-test then failed its planted netlist (``dbf_slice/synth/dbf_slice.v:
FAILED``). Before ``make synth-eco`` the check failed on the missing ECO
netlist, as a check that can't read a file must. The commits after
``46d805c`` change documents only.
