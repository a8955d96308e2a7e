Flat timing across the hierarchy
================================

Sign-off times the top with the slice's timing view, so paths inside the
slices and the clock arrival at each slice register are not seen there. The
flat run links the top's routed netlist with the slice's routed netlist,
reads the top's parasitics and then the slice's own parasitics into each of
the four copies, and times the whole block. It runs in both modes, the
functional one and scan shift, at the slow, typical and fast corners, each
mode and corner in a session of its own, so that no generated clock mixes
the latencies of two corners.

=======  ===========================  =================  ======================
corner   libraries                    parasitics         checks judged
=======  ===========================  =================  ======================
slow     1.08 V, 125 C (SRAMs alike)  max RC (C x 1.12)  setup, hold, clocks
typical  1.20 V, 25 C                 nominal RC         setup, hold, clocks
fast     1.32 V, -40 C (SRAMs -55 C)  min RC (C x 0.88)  setup, hold, clocks
=======  ===========================  =================  ======================

The netlists and parasitics are those of the latest sign-off runs of both
levels, and the constraints are the committed ones of each mode, with their
5% derate. ``make flat-timing`` copies the inputs out of the sign-off folders
and runs all six, and fails if any of them fails. A run fails on a negative
slack, a figure over its limit, a missing input or constraint file, a SPEF
that cannot be read, or a net without parasitics that is not driven by a
tie cell (the tie nets have no wires and carry no timing).

How the figures are taken
-------------------------

The latency of a register is the midpoint of the early and late arrival of
the rising clock edge at its clock pin, counted from ``clk_smp`` at the port,
so the derates cancel. Boundary paths are found per slice copy, once through
its inputs (top to slice) and once through its outputs (slice to top), with
up to four paths to each endpoint. Every path between two registers gives one
pair, and the latency difference is the top register's latency minus that of
the slice register on the same path. Paths from or to a port of the top (the
scan outputs are timed in the functional mode) are left out, because the
timer's endpoint clock pin of a port path names an unrelated register: the
first six-element runs paired ``u_slice0/u_ctrl.held_low[13]``, which feeds
``scan_out[1]``, with ``u_track.dr_state[21][17]`` and read a difference of
-0.134 ns that no path has. We judge the largest difference in size over
all 1,284 pairs against the specification's 0.15 ns and print how much of it
is in hand. The insertion delay is the latest register latency in the
``clk_smp`` tree, top and slices together, and the skew across the slices is
the spread over the registers of all four slices. SRAMs and clock gates are
left out of both.

Results
-------

Release 2.0, from the clean ``make signoff`` of ``7825d2e``: the ECO's top
(sign-off runs ``tutsan_dbf_eco_150`` and ``tutsan_dbf_eco``) with the
150 MHz slice. The functional mode runs at each grade and the shift mode
once; the clock figures do not depend on the period, so they are given
once.

=============================  ==========  ==========  ==========  ========
figure                         slow        typical     fast        limit
=============================  ==========  ==========  ==========  ========
setup, whole block, 150 MHz    +0.113 ns   +2.343 ns   +2.823 ns   0
setup, top to slice, 150 MHz   +1.324 ns   +2.904 ns   +3.796 ns   0
setup, slice to top, 150 MHz   +1.660 ns   +3.064 ns   +3.874 ns   0
setup, whole block, 137.5 MHz  +0.700 ns   +2.930 ns   +3.411 ns   0
setup, whole block, shift      +18.395 ns  +20.251 ns  +21.285 ns  0
hold slack, whole block        +0.257 ns   +0.155 ns   +0.080 ns   0
hold slack, top to slice       +0.783 ns   +0.453 ns   +0.267 ns   0
hold slack, slice to top       +0.843 ns   +0.491 ns   +0.285 ns   0
boundary latency difference    0.112 ns    0.056 ns    0.037 ns    0.15 ns
``clk_smp`` insertion delay    2.326 ns    1.506 ns    1.048 ns    5.1 ns
``clk_smp`` skew, slices       0.642 ns    0.403 ns    0.270 ns    0.7 ns
registers alone                0.129 ns    0.079 ns    0.047 ns
SRAM clock pins alone          0.003 ns
``clk_lnk`` insertion, skew    0.509,      0.328,      0.230,      2.7, 0.5
                               0.015 ns    0.011 ns    0.008 ns
``clk_apb`` insertion, skew    0.391,      0.256,      0.182,      2.7, 0.5
                               0.011 ns    0.008 ns    0.007 ns
=============================  ==========  ==========  ==========  ========

Hold is the same in every mode and at both grades, since it does not
depend on the period; the shift mode's hold equals the functional mode's
to the picosecond. The worst flat setup path at 150 MHz is the slice's own
(``u_fetch1`` SRAM to ``u_ctrl.read_half``, +0.114 ns in the slice's
sign-off), 1 ps less in the flat run. The boundary pairs differ by
0.112 ns at the slow corner, 38 ps inside the limit and 30 ps more than in
release 1.2 (0.082 ns). The top's tree is built anew against the new
slice's views, and we did not trace the 30 ps to a cause. The skew across the slices is again set by the SRAM
clock pins, which are scheduled early (0.642 ns at the slow corner); the
registers alone span 0.129 ns.

Release 1.2, from the clean ``make signoff`` of ``03b3908``: the ECO's top
(sign-off run ``tutsan_dbf_eco``) with the slice of release 1.1.

=============================  ==========  ==========  ==========  ========
figure, functional mode        slow        typical     fast        limit
=============================  ==========  ==========  ==========  ========
setup slack, whole block       +0.242 ns   +2.933 ns   +3.493 ns   0
setup slack, top to slice      +2.041 ns   +3.520 ns   +4.358 ns   0
setup slack, slice to top      +1.927 ns   +3.642 ns   +4.399 ns   0
hold slack, whole block        +0.243 ns   +0.169 ns   +0.083 ns   0
hold slack, top to slice       +0.771 ns   +0.441 ns   +0.261 ns   0
hold slack, slice to top       +0.765 ns   +0.460 ns   +0.278 ns   0
boundary latency difference    0.082 ns    0.050 ns    0.041 ns    0.15 ns
``clk_smp`` insertion delay    2.118 ns    1.364 ns    0.950 ns    5.1 ns
``clk_smp`` skew, slices       0.644 ns    0.398 ns    0.263 ns    0.7 ns
registers alone                0.144 ns    0.084 ns    0.049 ns
SRAM clock pins alone          0.016 ns    0.007 ns    0.002 ns
``clk_lnk`` insertion, skew    0.452,      0.303,      0.223,      2.7, 0.5
                               0.008 ns    0.004 ns    0.005 ns
``clk_apb`` insertion, skew    0.420,      0.284,      0.205,      2.7, 0.5
                               0.011 ns    0.009 ns    0.008 ns
=============================  ==========  ==========  ==========  ========

The ECO keeps the clock tree (sign-off's frozen check), and every clock
figure is release 1.1's but ``clk_apb``'s, whose insertion delay and skew
at the slow corner read 1 ps more (0.419 / 0.010 ns on release 1.1's top):
the router moved wires beside the APB registers, whose clock is
``clk_apb``. The skew across the slices is still 0.644 ns at the
slow corner, and it is the SRAM clock pins, scheduled early on purpose, that
set it: the beam clocks reach the slices' registers from 1.934 to 2.077 ns
(0.144 ns) and their SRAM clock pins from 1.433 to 1.449 ns (0.016 ns).
Flat timing now gives the two apart at every corner, and judges the
insertion delay and skew of ``clk_lnk`` and ``clk_apb`` against the
specification's 2.7 and 0.5 ns; its self-test fails all six clock figures
on an SDC with late clocks.

Slice-to-top setup at the slow corner falls from +2.322 to +1.927 ns; the
ECO's cells stand in front of the ``read_data`` registers, whose inputs
come from the slices' coefficient read data (sign-off's own table of the
run gives ``read_data[1]``'s worst setup path from ``u_slice3/cfg_done``).
The other slacks are release 1.1's to the picosecond. The parasitics rule
passes one driver without parasitics, the APB decode's old NAND, which the
ECO leaves in place without a load; every other driver is annotated.

Release 1.1, from the clean ``make signoff`` of ``a915d40`` with both
levels' sign-off netlists and parasitics:

=============================  ==========  ==========  ==========  ========
figure, functional mode        slow        typical     fast        limit
=============================  ==========  ==========  ==========  ========
setup slack, whole block       +0.242 ns   +2.933 ns   +3.493 ns   0
setup slack, top to slice      +2.041 ns   +3.520 ns   +4.358 ns   0
setup slack, slice to top      +2.322 ns   +3.642 ns   +4.399 ns   0
hold slack, whole block        +0.243 ns   +0.169 ns   +0.083 ns   0
hold slack, top to slice       +0.771 ns   +0.441 ns   +0.261 ns   0
hold slack, slice to top       +0.765 ns   +0.460 ns   +0.278 ns   0
boundary latency difference    0.082 ns    0.050 ns    0.041 ns    0.15 ns
``clk_smp`` insertion delay    2.118 ns    1.364 ns    0.950 ns    5.1 ns
``clk_smp`` skew, slices       0.644 ns    0.398 ns    0.263 ns    0.7 ns
=============================  ==========  ==========  ==========  ========

In the shift mode setup has 18.76 ns in hand at the slow corner (21.26 ns
at the fast one); hold, the clock figures and the pairs read as in the
functional mode. All six runs pass.

The boundary difference keeps 68 ps of the 0.15 ns rule in hand at the slow
corner, 100 ps at the typical and 109 ps at the fast one, more than release
1.0 did. The latest pair is again a delay-line output register against the
slice's sample register, and the earliest a generator register::

   func_slow latest top register: g_delay[3].u_delay.beam_data[56]$_DFFE_PP_/CLK
     at 2.099 ns against u_slice3/smp_data_reg[56]$_DFF_P_/CLK at 2.017 ns (+0.082)
   func_slow earliest top register: u_track.gen_valid[3]$_DFFE_PP0P_/CLK
     at 1.993 ns against u_slice3/gen_valid_reg$_DFF_PP0_/CLK at 2.070 ns (-0.076)

The skew across the slices counts every clock pin of the four beam clocks,
the coefficient SRAMs' among them. Those are scheduled 0.59 ns early on
purpose (runs/recovery.rst), and they set the figure: at the slow corner
the beam clocks reach their pins from 1.433 to 2.077 ns, while a slice's
registers alone span 0.148 ns (``final/gated_slow.txt``). The figure keeps
56 ps of the 0.7 ns limit in hand. The balance stage's own estimate on the
final database reads -0.096 to +0.069 ns at the slow corner.

Release 1.0, from the clean ``make signoff`` of ``e7eb5d1`` with both
levels' sign-off netlists and parasitics:

=============================  ==========  ==========  ==========  ========
figure, functional mode        slow        typical     fast        limit
=============================  ==========  ==========  ==========  ========
setup slack, whole block       +0.318 ns   +2.802 ns   +3.309 ns   0
setup slack, top to slice      +2.106 ns   +3.543 ns   +4.360 ns   0
setup slack, slice to top      +1.702 ns   +3.826 ns   +4.521 ns   0
hold slack, whole block        +0.262 ns   +0.175 ns   +0.100 ns   0
hold slack, top to slice       +0.767 ns   +0.454 ns   +0.282 ns   0
hold slack, slice to top       +0.855 ns   +0.503 ns   +0.300 ns   0
boundary latency difference    0.110 ns    0.069 ns    0.056 ns    0.15 ns
``clk_smp`` insertion delay    2.157 ns    1.390 ns    0.968 ns    5.1 ns
``clk_smp`` skew, slices       0.096 ns    0.058 ns    0.041 ns    0.7 ns
=============================  ==========  ==========  ==========  ========

In the shift mode every clock runs at 40 ns, and setup has 19.31 ns in hand
at the slow corner (21.56 ns at the fast one). Hold, the clock figures and
the latency pairs read as in the functional mode, since the tree is the
same and hold does not depend on the period. All six runs pass.

The boundary difference keeps 40 ps of the 0.15 ns rule in hand at the slow
corner, 81 ps at the typical and 94 ps at the fast one. The worst setup path
of the whole block lies inside a slice, and every boundary path has more
than 1.7 ns in hand. The worst pair at the slow corner is a delay-line
output register against the slice's sample register::

   func_slow latest top register: g_delay[2].u_delay.beam_data[59]$_DFFE_PP_/CLK
     at 2.157 ns against u_slice3/smp_data_reg[43]$_DFF_P_/CLK at 2.046 ns (+0.110)

The balance stage's own estimate on the final database reads 0.089 ns for
that pair, 21 ps less than the flat run with sign-off's parasitics. The
clean run of ``4b0285f``, before the via resistance was set in every
extraction (runs/release.rst), read 0.083, 0.069 and 0.072 ns, with
+0.317 ns of setup and +0.075 ns of hold over the whole block.

Eight elements, for reference: on a clean build of ``3cb5583`` the slow
corner read +0.058 ns of setup, +0.212 ns of hold and a boundary difference
of 0.137 ns, and the typical corner and the shift mode were not run.

Checks on bad inputs
--------------------

``make flat-timing-selftest`` runs five times on bad inputs and passes only
if each run fails for the planted reason. The figures are those of the
ECO's top in the working build of ``03b3908`` (release 1.1's in brackets):

==========================================  ==========================================
input                                       outcome
==========================================  ==========================================
no SPEF for ``u_slice3``                    ``ERROR no SPEF given for u_slice3``
``u_slice3``'s SPEF without 50 of its nets  ``ERROR parasitics missing on 50 nets``
SDC with a 5.0 ns ``clk_smp`` period        setup FAIL at -2.031 ns over the block
                                            and -0.345 ns slice to top (-1.956
                                            and -0.267 ns in release 1.1's record)
SDC with 3 ns of source latency on the      all six clock figures FAIL, among them
three clocks, 0.2 ns on ``clk_bm3`` and     ``clk_smp`` skew 4.041 ns, ``clk_lnk``
0.6 ns of wire to one ``clk_lnk`` and one   skew 0.606 ns
``clk_apb`` register
shift mode at the typical corner with its   ``ERROR missing .../no_such.sdc``
constraints missing
==========================================  ==========================================

Not covered
-----------

A slice SPEF that lacks only nets on the slice's pins still passes the
annotation check, and so does a driver without a load, whose net has
nothing to time. The paths into the slices still have slack at a 5 ns
period, so the planted period fault does not show on them.
