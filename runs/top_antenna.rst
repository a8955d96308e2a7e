Antennas by the strict deck
===========================

Sign-off's antenna check reads the router's own rules, and the kit's
antenna deck passes most nets into a hardened block, because it counts a
driver that only a higher metal joins. Neither saw the slice pins in the
eight-element build. ``make antenna-strict`` makes the kit's deck stricter at
run time and reads both levels' GDS with it: a net with a diode of more than
0.16 um2 passes, and every other net is held to the ratio without a diode
(200). A ratio up to 220 may stand on the cumulative rules; anything else
fails the target, as does a report that the deck did not write.

The deck is the kit's ``antenna.drc`` with three edits, which the target
checks before it runs, so that a new kit version that no longer takes them
fails rather than running the plain deck:

==============================================  ==================================================
kit's deck                                      strict copy
==============================================  ==================================================
``put('has_diode', area(d) > 0.16 ? 1 : 0)``    ``put('has_diode', 0)``: every net is judged by
                                                the rules without a diode
each layer's ratio ``area(layer) / area``       ``area(d) > 0.16 ? 0 : area(layer) / area``: a
                                                net with a diode reads 0
the net's layers alone                          the diode layer added to each net
==============================================  ==================================================

Results
-------

======================  ============  ==============  ====================
GDS                     rules         violations      time (2 threads)
======================  ============  ==============  ====================
``dbf_slice``           31            0               5.5 min
``tutsan_dbf``, slices  31            0               14 min
merged
======================  ============  ==============  ====================

The table is the release 1.0 build (clean run of ``e7eb5d1``); the clean
run of ``a915d40`` (release 1.1) found no violation on either GDS
either, with 171 diodes at the top (139 on nets into the slices). The
ECO's top of release 1.2 (clean run of ``03b3908``) reads none on either
GDS as well: the ECO's nets are short, the tie wiring is drawn, and the
router's own check after the stage found no violation. Release 2.0's
slice and ECO top (clean run of ``7825d2e``) read 31 rules and no
violation on each GDS.
The top's GDS
holds the four routed slices, so its run also judges every net that crosses
a slice boundary with the slice's own wires and gates. In the clean run of
``4b0285f`` those nets carried 1,040 diodes, one at every slice pin. The
release build has 196 diodes on them, where the antenna repair and the
top's ECO put them (runs/release.rst), and the deck finds no violation
either. A build without the ECO's 16 diodes (``c83b22a``) read none as well. The report script
was seen to fail on a report with one planted ``Ant.b_Metal2`` item at a
ratio of 251.7.

Self-test
---------

``make antenna-strict-selftest`` writes a planted layout
(``flow/top/antenna_selftest.py``): three gates of 1 um2, each with its poly
run out onto field oxide, a contact there and a Metal1 plate of 500 um2, one
without a diode, one with a diode of 0.09 um2 and one with a diode of 1 um2.
It runs the strict deck and its report on it and wants the first two gates
reported and the third not. In the commit that added the target, run in the
working build, the deck reported both unprotected gates on every cumulative
metal rule, Metal1 to TopMetal2, at ratio 500.0, and passed the third::

    Ant.b_Metal1 in antenna_selftest: FAIL (ratio 500.0) polygon: (0.25,0;0.25,2;0.75,2;0.75,0)
    Ant.b_Metal1 in antenna_selftest: FAIL (ratio 500.0) polygon: (100.25,0;100.25,2;100.75,2;100.75,0)
    31 rules, 14 violations, 14 that cannot stand

So the report script reads a ratio from a real item of the deck. With the
strict edit's diode term taken out of a copy of the deck, the third gate was
reported as well (21 violations) and the self-test's last step failed it
("the strict deck failed the gate with a diode of 1 um2"). The self-test
joined the own runs of ``make signoff`` after the clean run of ``506cdee``,
so no clean run has run it yet.

Not covered
-----------

The planted layout tests the deck's ratio and diode terms on Metal1 alone;
connections through vias and higher metals, which the real nets use, are
judged by the kit's connectivity, which the self-test does not plant. The table is the build of the committed flow; the build
that passed sign-off, with the scan swap's test enables on ``scan_en``,
reads no violation either, nor did the earlier builds.
