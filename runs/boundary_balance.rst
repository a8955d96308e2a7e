Boundary clock balance
======================

Each path across a slice boundary runs between a register of the top and a
register inside a slice. The rule is that the two lie within 0.15 ns of each
other in clock latency at both corners, and we close it with at least 50 ps
in hand, so at most 0.10 ns on the flat timing across the hierarchy. In the
eight-element build the rule passed at 0.137 ns only once a buffer had been
put in front of each slice clock pin after the tree, and the working build
had failed it. The six-element top builds the balance into the tree instead.

How the balance is built
------------------------

The slice's timing view gives the tree builder one internal latency for the
slice, and the view's clock tree paths are those of the slice's latest leaf.
The registers on the boundary paths are not all at that leaf, so the top
now asks the slice itself. For each corner, in a session of its own, the
routed slice is timed on its own extracted wires, and every slice pin gets
the latency of the registers behind it. At the slow corner those lie
between 1.35 and 1.41 ns from the slice's clock pin.

From these tables each corner's view is copied for the tree builder with its
clock tree paths at the boundary registers' mean. The builder takes its
cells from buffers and inverters of drive 4 and more. Left to itself it
adds the top's latency with chains of ``buf_1`` and ``inv_1``, whose delay
grows less from the fast to the slow corner (1.9 times) than the slice's
tree of strong inverters (2.4 times), so a balance at one corner moved by
some 0.1 ns at the other.

The builder still lands the top's registers within a skew of 0.11 to
0.16 ns round its aim, and routing widens that. So after routing a scripted
stage times the top on extracted wires at both corners at once and trims
each leaf net that clocks boundary registers: the leaf's driver may take
another strength, or the leaf one buffer more, whichever brings its pairs
closest at both corners. Four rounds run, each in a session of its own on
the routed and extracted result of the one before, and only touched nets
are routed again. A new
buffer's net reads only an estimated wire until it is routed, so a buffer
must gain more than 10 ps to be taken, and the last round only resizes. A
choice that leaves a clock pin slewing more than 0.2 ns at the slow corner
is not taken, because sign-off holds clock pins to 150 ps at the typical
corner.

Extraction as sign-off sees it
------------------------------

The first builds closed the flow's own check at 0.095 ns and then read
0.126 ns on the flat timing at the slow corner. The platform's RC script, which every flow
script sources before extraction, sets the vias to 2 ohm (Via1 to Via4),
while the technology LEF and sign-off's extraction use 20 ohm. On the same
routed top the clock nets carry 2 to 2.5 times the resistance in sign-off's
SPEF, and a leaf register of the top read 2.048 ns in the flow against
2.143 ns in sign-off at the slow corner. The top's scripts now set the cut
layers' resistance from the technology LEF before they extract, and the same
register then reads 2.147 ns. The slice's tables moved by some 35 ps at the
slow corner with it, and the flow's check and the flat timing now agree to
about 20 ps.

Results
-------

Pairs are top minus slice latency, in ns, from the flow's own extraction
(scaled to each corner as sign-off scales it) and from the flat timing on
sign-off's parasitics. The slice is the routed slice that passed its own
sign-off. The committed flow's build runs four threads with the top's ties
shared.

==================================  ================  ================  ==================
stage                               slow              fast              flat slow/typ/fast
==================================  ================  ================  ==================
buffer after the tree (eight        -0.109 to +0.002  -0.026 to +0.044  0.137 / - / 0.070
elements, for reference)
flow's vias at 2 ohm, final         -0.057 to +0.095  +0.001 to +0.066  0.126 / - / -
builder aimed at the boundary       -0.176 to -0.035  -0.054 to +0.024
registers, at the tree (estimate)
the same tree, routed               -0.184 to +0.023  -0.047 to +0.053
after the leaf trims, final         -0.071 to +0.070  -0.012 to +0.063  0.088 / 0.068 /
                                                                        0.069
==================================  ================  ================  ==================

The rule keeps 62 ps in hand at the slow corner, 82 ps at the typical and
81 ps at the fast one. The leaf trims changed 119 of 127 boundary leaf nets
in the first round (38 new buffers, 81 other strengths), 28 in the second
(8 buffers) and 3 in the third, and took the worst pair from 0.184 to
0.071 ns in their own reckoning. The flat timing's extremes:

::

   func_slow earliest top register: u_track.gen_gain_i[14]$_DFFE_PP_/CLK at 2.003 ns
     against u_slice1/gen_gain_i_reg[3]$_DFF_P_/CLK at 2.055 ns (-0.052)
   func_slow latest top register: u_track.gen_gain_q[18]$_DFFE_PP_/CLK at 2.133 ns
     against u_slice1/gen_gain_q_reg[7]$_DFF_P_/CLK at 2.045 ns (+0.088)
   func_slow   boundary latency difference           0.088 ns  <= 0.15    PASS

The build that passed sign-off, laid out again with the test enables of
the inferred clock gates on ``scan_en``, landed its routed tree at a worst
pair of 0.127 ns, the trims took that to 0.055 ns, and the flat timing
reads 0.083, 0.069 and 0.072 ns.

An earlier build with two threads and the ties not yet shared, balanced on
the 2 ohm vias, read 0.086, 0.073 and 0.062 ns flat. The builder's tree
differs from build to build, and the trims have to take up 0.1 to 0.2 ns.

What did not work
-----------------

Each of these was judged on the routed and extracted top:

================================================  ==================================
attempt                                           outcome
================================================  ==================================
builder with inverters only                       skew 0.238 ns at the tree, pairs
                                                  -0.243 to -0.108 ns
builder with a skew bound of 0                    tree skew 0.108 ns, but pairs up
                                                  to +0.189 ns once routed
aim of the builder moved by 0.02, 0.04, 0.08 ns   windows -0.116..+0.004,
                                                  -0.057..+0.096, -0.029..+0.127:
                                                  the builder's answer is not
                                                  smooth enough to steer by aim
trims in one round with new buffers               estimate 0.074 ns, routed
                                                  0.176 ns: the new nets' wires
                                                  were not seen
trims by strength alone                           0.175 to 0.147 ns
taking out a buffer of an earlier round           0.095 to 0.108 ns: the loads then
                                                  read the upstream wire as an
                                                  estimate, and missed
================================================  ==================================

Not covered
-----------

The trims judge each leaf on its own, and a resized driver also loads the
net above it, which the next round sees but the last round does not. The
flow's check on the final database is held to the rule's 0.15 ns and the
margin is judged by the flat timing. The balance was made against one routed
slice; a new slice needs new tables, which the make rules rebuild from its
final database. The slice's own views and the ECO stage still extracted
with the platform's 2 ohm vias in this build; release 1.0 takes the
technology LEF's vias in every extraction (runs/release.rst).

Trim nets' wires between rounds
-------------------------------

Until ``d6de372`` the four rounds ran in one session. While a round judged
a new buffer, the buffer's net took the leaf's wire load by ``set_load``,
and the next round set it to 0 before it read its new extraction. A
``set_load`` on a net overrides its extracted wire, 0 included, so from the
second round on every trim net that the first rounds had added was timed
with no wire at all.

The fault showed when the tops were built again with the output FIFO's
reset handshake. E8's rounds judged their worst pair at 0.087 ns, the
flow's check on the same database read 0.134 ns and the flat timing
0.157 ns, against the rule's 0.15 ns, with the worst pair at
``u_track.gen_gain_q[18]`` against slice 1. Timed in one session on that
balanced database, that register's clock read 2.878 ns (mean of early and
late) at the slow corner as extracted and 2.770 ns with ``set_load 0`` on
the trim nets, and the slice clock pins read the same either way. With one
session a round, each round starts where the one before ended (E8: 0.102 ns
after round 1 and before round 2), and the working build of ``d6de372``
read:

==================================  ==================  ==================
slow corner, worst pair             six elements        E8
==================================  ==================  ==================
balance rounds' own estimate        0.061 ns            0.097 ns
flow's check, final database        0.058 ns            0.097 ns
flat timing                         0.066 ns            0.101 ns
before, flow's check / flat         0.138 / 0.147 ns    0.134 / 0.157 ns
==================================  ==================  ==================

E8's top then passed sign-off in the working build (``tutsan_dbf_e8``,
SIGNOFF PASS with 32 passed). The clean run of ``d6de372``
(runs/clean_signoff.rst) gives the figures of main.
