Make signoff from a clean checkout
==================================

``make signoff`` ran on a fresh clone of commit ``4cd30df`` with an empty
home folder and ended with exit 0 after 58 minutes. It built the slice to its
routed views, the top against them, and the hand-off views (about four
minutes), then ran the sign-off command on both levels and every own check.

==================================  ==========================================
step                                result
==================================  ==========================================
slice sign-off                      SIGNOFF PASS, 29 passed, record included
top sign-off                        SIGNOFF PASS, 31 passed, levels included
floorplan checks                    25 passed (slice), 103 passed (top)
scan shift                          2 of 2 chains (slice), 12 of 12 (top)
four-state stop and restart         7 seeds, FOUR-STATE STOPS PASS
four-state reset                    RESET PASS
idle power                          10.78%, IDLE POWER PASS
flat timing                         slow and fast corners PASS
==================================  ==========================================

The build is repeatable: a second clean build gave netlists and DEFs equal
byte for byte to the first. The run before this one, on ``3cb5583``, stopped
at the slice's record check, because ``runs/signoff.csv`` held figures from
the working build, whose slice had been placed in parts with other thread
counts; the figures were recorded again from the clean build. The size target
(about 91,000 placed cells; this build has 140,215) is not judged by any of
these steps and stays in ``signoff/pending``.
