Lock check of the release commits
=================================

Sign-off's lock check compares a checkout with every locked file, whether
or not the configuration being run includes it. Once the limits of the
150 MHz grade were locked after release 1.2, a checkout of release 1.2 or
older failed that check. E8's two limits files
(``signoff/dbf_slice_e8.limits.toml`` and
``signoff/tutsan_dbf_e8.limits.toml``) are now locked beside the four
earlier ones, so release 2.0's own commit fails it too. We ran the check
once on each release commit, first as the commit stands and then with the
locked files it lacks copied in from main, to show the one way a release
is signed off today.

Runs
----

Each commit was cloned into a folder that stands beside the locked files,
so that the lock applies. In each clone we ran, from the clone's root::

    signoff run signoff/CONFIG.toml --only lock --out build/lock/COMMIT/CONFIG_without

then copied in the locked files that the commit lacks with ``git show
main:FILE > FILE`` (each copy equals its locked file), and ran the same
command again with ``_with`` in place of ``_without``. The reports are under
``build/lock/`` of the worktree that holds this record. The configurations
are those that the release's ``make signoff`` runs: the slice and the
released top at both grades for release 2.0, the slice and the ECO's top
for release 1.2, and the slice and the top for releases 1.1 and 1.0.

=======  ===========  ==============================  =====================================
release  commit       files copied in                 configurations run
=======  ===========  ==============================  =====================================
2.0      ``7825d2e``  ``dbf_slice_e8.limits.toml``,   ``tutsan_dbf_eco``, ``dbf_slice``,
                      ``tutsan_dbf_e8.limits.toml``   ``tutsan_dbf_eco_150``,
                                                      ``dbf_slice_150``
1.2      ``03b3908``  the two above and               ``tutsan_dbf_eco``, ``dbf_slice``
                      ``dbf_slice_150.limits.toml``,
                      ``tutsan_dbf_150.limits.toml``
1.1      ``a915d40``  the same four                   ``tutsan_dbf``, ``dbf_slice``
1.0      ``e7eb5d1``  the same four                   ``tutsan_dbf``, ``dbf_slice``
=======  ===========  ==============================  =====================================

All files named are under ``signoff/``. The check counts 34 locked files.
A configuration has two lock items (files, pending), and a third (limits)
when a locked limits file carries its name, as for ``dbf_slice``,
``dbf_slice_150`` and ``tutsan_dbf`` but not ``tutsan_dbf_eco``.

Release 2.0 (``7825d2e``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Without the E8 files, each of the four runs::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 34 locked files are missing or changed: signoff/dbf_slice_e8.limits.toml, signoff/tutsan_dbf_e8.limits.toml
    SIGNOFF FAIL tutsan_dbf_eco (not signed off): 0 passed; failed: lock; not run: ...

The slice's runs read ``2 of 3 items passed`` with the same failed item,
and ``tutsan_dbf_eco_150`` and ``dbf_slice_150`` the same as their
137.5 MHz twins. With the two files copied in::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PARTIAL tutsan_dbf_eco (not signed off): 1 passed; not run: ...
    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PARTIAL dbf_slice (not signed off): 1 passed; not run: ...
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PARTIAL tutsan_dbf_eco_150 (not signed off): 1 passed; not run: ...
    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PARTIAL dbf_slice_150 (not signed off): 1 passed; not run: ...

Release 1.2 (``03b3908``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Without the four files::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 4 of 34 locked files are missing or changed: signoff/dbf_slice_150.limits.toml, signoff/dbf_slice_e8.limits.toml, signoff/tutsan_dbf_150.limits.toml, signoff/tutsan_dbf_e8.limits.toml
    SIGNOFF FAIL tutsan_dbf_eco (not signed off): 0 passed; failed: lock; not run: ...
    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 4 of 34 locked files are missing or changed: (the same four)
    SIGNOFF FAIL dbf_slice (not signed off): 0 passed; failed: lock; not run: ...

With them::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PARTIAL tutsan_dbf_eco (not signed off): 1 passed; not run: ...
    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PARTIAL dbf_slice (not signed off): 1 passed; not run: ...

Releases 1.1 (``a915d40``) and 1.0 (``e7eb5d1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both commits gave the same lines, so they are shown once. Without the
four files::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 4 of 34 locked files are missing or changed: signoff/dbf_slice_150.limits.toml, signoff/dbf_slice_e8.limits.toml, signoff/tutsan_dbf_150.limits.toml, signoff/tutsan_dbf_e8.limits.toml
    SIGNOFF FAIL tutsan_dbf (not signed off): 0 passed; failed: lock; not run: ...
    FAIL  lock         2 of 3 items passed, 0 s
            fail files: (the same four)
    SIGNOFF FAIL dbf_slice (not signed off): 0 passed; failed: lock; not run: ...

With them::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PARTIAL tutsan_dbf (not signed off): 1 passed; not run: ...
    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PARTIAL dbf_slice (not signed off): 1 passed; not run: ...

Every run without the files ended with exit 1, and every run with them
with exit 0 (``--only`` leaves the other checks out, hence PARTIAL).

The copied files change nothing
-------------------------------

A copied limits file would only matter if a configuration of that release
included it. ``git grep`` over each whole commit for the copied names:

=============  ================================  ===================================
commit         files naming the E8 limits        files naming the 150 MHz limits
=============  ================================  ===================================
``7825d2e``    none                              its own 150 MHz configurations (the
                                                 commit has those files)
``03b3908``    none                              none
``a915d40``    none                              none
``e7eb5d1``    none                              none
=============  ================================  ===================================

Each configuration of these commits includes only its own level's limits
file (``include = "signoff/dbf_slice.limits.toml"`` and so on), and no
configuration includes another. So the copies satisfy the lock and leave
every configuration, and so every other check, as the release had it.

A checkout away from the lock
-----------------------------

For comparison, the same command on ``7825d2e``'s top in a clone that
stands away from the locked files, without the E8 files, reads ``N/A
lock`` (nothing was compared) and ``SIGNOFF FAIL tutsan_dbf_eco (not
signed off): 0 passed, and a run that judges nothing fails; not
applicable: lock``. A whole ``make signoff`` in such a clone passes with
the lock check not applicable, which is how release 2.0's clean run read
(runs/clean_signoff.rst, Lock). A release is therefore signed off in a
checkout where the lock applies.

Not checked here
----------------

Only the lock check was run. No release was rebuilt or signed off whole
with the copied files; the claim that the rest of sign-off is unchanged
rests on the grep above.
