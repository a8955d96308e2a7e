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

Not covered
-----------

No violation was found, so the report's reading of a ratio from a real
item has not been seen; a violation whose ratio the script cannot read
fails the target. The table is the build of the committed flow; the build
that passed sign-off, with the scan swap's test enables on ``scan_en``,
reads no violation either, nor did the earlier builds.
