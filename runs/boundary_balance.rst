Boundary clock balance
======================

The flat timing run (``runs/flat_timing.rst``) pairs each top register on a
path into or out of a slice with the slice register at the other end. At the
slow corner a top register is up to 0.272 ns later than its slice register
(``g_delay[3].u_delay.beam_data[51]`` at 2.791 ns against
``u_slice3/smp_data_reg[51]`` at 2.519 ns), against the 0.15 ns budget; 544
pairs are over. The fast corner reads 0.097 ns, and every slack is positive.
The slice's input registers sit at the early end of its own tree, which
spans 2.509 to 2.646 ns.

One attempt was made, with two variants, and none was kept:

==========================  ===========  ================  ===================
variant                     pair, slow   pair, fast        top's tree check
==========================  ===========  ================  ===================
as committed                0.272        0.097             passes (0.071 ns)
buf_8 at each slice pin     0.338 (est.) 0.088             passes (0.118 ns)
buf_1 then buf_8            0.159 (est.) 0.144             fails (0.250 ns)
==========================  ===========  ================  ===================

The slow-corner figures marked as estimates add each pair's sign-off minus
flow offset, measured on the committed layout, to the flow's own figure. Three
causes stand in the way. The top's own check at the tree stage compares its
boundary registers with each slice's latest leaf, so it rejects any delay at
the slice pins large enough to centre the pairs. The flow's extraction reads
about 0.1 ns low at the slow corner against sign-off's (sign-off adds the
kit's via resistances), so a balance that looks centred in the flow lands
late at sign-off. And the top's clock nets move by up to 0.09 ns between
builds when the router detours them.

A clean build of ``3cb5583``, whose slice was placed and routed with one
thread count throughout, passes the rule at 0.137 ns at the slow corner and
0.070 ns at the fast one, so the item left ``signoff/pending``. The margin is
13 ps, and the three causes above still stand: a tree check that judges
pairs, an extraction in the flow that matches sign-off's, and clock nets
protected from detours would make the balance hold by design rather than by
the build.
