Flat timing across the hierarchy
================================

Sign-off times the top with the slice's timing view, so paths inside the
slices and the clock arrival at each slice register are not seen there. The
flat run links the top's routed netlist with the slice's routed netlist,
reads the top's parasitics and then the slice's own parasitics into each of
the four copies, and times the whole block with the committed functional
constraints. Each corner runs in a session of its own, so that no generated
clock mixes the latencies of two corners.

=======  ===========================  =================  ======================
corner   libraries                    parasitics         checks judged
=======  ===========================  =================  ======================
slow     1.08 V, 125 C (SRAMs alike)  max RC (C x 1.12)  setup, hold, clocks
fast     1.32 V, -40 C (SRAMs -55 C)  min RC (C x 0.88)  setup, hold, clocks
=======  ===========================  =================  ======================

The netlists and parasitics are those of the latest sign-off runs of both
levels. The 5% derate comes from the SDC. ``make flat-timing`` copies them
out of the sign-off folders and runs both corners, and fails if either
corner fails. A corner fails on a negative slack, a figure over its limit, a
missing input, a SPEF that cannot be read, or a net without parasitics that
is not driven by a tie cell (the tie nets have no wires and carry no timing).

How the figures are taken
-------------------------

The latency of a register is the midpoint of the early and late arrival of
the rising clock edge at its clock pin, counted from ``clk_smp`` at the port,
so the derates cancel. Boundary paths are found per slice copy, once through
its inputs (top to slice) and once through its outputs (slice to top), with
up to four paths to each endpoint. Every path between two registers gives one
pair, and the latency difference is the top register's latency minus that of
the slice register on the same path. We judge the largest difference in size
over all 1,428 pairs. A top register that captures from all four slices is
paired with a register in each of them.

The insertion delay is the latest register latency in the ``clk_smp`` tree,
top and slices together. The skew across the slices is the spread of latency
over the registers of all four slices. SRAMs and clock gates are left out of
both.

Results
-------

=============================  ==========  ==========  ========
figure                         slow        fast        limit
=============================  ==========  ==========  ========
setup slack, whole block       +0.078 ns   +3.070 ns   0
setup slack, top to slice      +1.253 ns   +4.487 ns   0
setup slack, slice to top      +1.782 ns   +4.389 ns   0
hold slack, whole block        +0.122 ns   +0.012 ns   0
hold slack, top to slice       +0.875 ns   +0.252 ns   0
hold slack, slice to top       +0.988 ns   +0.344 ns   0
boundary latency difference    0.272 ns    0.097 ns    0.15 ns
``clk_smp`` insertion delay    2.842 ns    1.253 ns    5.1 ns
``clk_smp`` skew, slices       0.138 ns    0.054 ns    0.7 ns
=============================  ==========  ==========  ========

The worst setup path lies inside the top, from the ``clk_smp`` reset
synchronizer to a delay line register, and every boundary path has over
0.25 ns in hand. The slow corner fails on the
latency rule alone::

   slow u_slice2 boundary latency, top minus slice: +0.023 to +0.258 ns, 165 pairs over 0.15 ns (-0.018 to +0.145 against the latest leaf)
   slow u_slice3 boundary latency, top minus slice: +0.024 to +0.272 ns, 163 pairs over 0.15 ns (-0.018 to +0.151 against the latest leaf)
   slow latest top register: g_delay[3].u_delay.beam_data[51]$_DFFE_PP_/CLK at 2.791 ns against u_slice3/smp_data_reg[51]$_DFF_P_/CLK at 2.519 ns (+0.272)
   slow flat timing FAIL: boundary latency difference

In all, 544 pairs are over 0.15 ns at the slow corner, every one with the
top register later. The slice registers on these paths are the input
registers next to the pins, which sit at the early end of the slice's tree
(2.509 to 2.646 ns over all slice registers). The top's own boundary check
balances its registers against the slice's latest leaf, and by that measure
the same layout is within -0.025 to +0.151 ns. The two checks therefore read
the rule differently. If the rule means the registers on each path, the top
needs its boundary registers about 0.12 ns earlier at the slow corner, or the
slice needs its input registers later in its own tree. The fast corner is
within the limit on both readings.

Checks on bad inputs
--------------------

``make flat-timing-selftest`` runs the slow corner three times on bad inputs
and passes only if each run fails for the planted reason:

==========================================  ==========================================
input                                       outcome
==========================================  ==========================================
no SPEF for ``u_slice3``                    ``ERROR no SPEF given for u_slice3``
``u_slice3``'s SPEF without 50 of its nets  ``ERROR parasitics missing on 50 nets``
SDC with a 5.0 ns ``clk_smp`` period        setup FAIL at -2.195 ns overall, -1.020 ns
                                            top to slice, -0.491 ns slice to top
==========================================  ==========================================

A cut-off SPEF and the top's SPEF read into a slice copy also stopped the
run, because the file could not be read.

Not covered
-----------

The insertion and skew limits have not been seen to fail. A slice SPEF that
lacks only nets on the slice's pins still passes the annotation check (tried
with the first 50 nets of the file, which are ``bm_data`` and ``cfg_rdata``
bits). The typical corner and the shift mode are not timed flat.

Clean build
-----------

On a clean build of ``3cb5583`` (both levels made from scratch and judged by
their sign-off runs) the flat timing passes at both corners:

=====================================  ===========  ===========  ==========
figure                                 slow         fast         limit
=====================================  ===========  ===========  ==========
setup slack, whole block               +0.058 ns    +3.274 ns    0
hold slack, whole block                +0.212 ns    +0.063 ns    0
setup / hold, top to slice             +1.644 /     +4.582 /     0
                                       +0.655 ns    +0.200 ns
setup / hold, slice to top             +0.938 /     +4.455 /     0
                                       +0.941 ns    +0.344 ns
boundary latency difference            0.137 ns     0.070 ns     0.15 ns
clk_smp insertion delay                2.367 ns     1.014 ns     5.1 ns
clk_smp skew across slices             0.132 ns     0.067 ns     0.7 ns
=====================================  ===========  ===========  ==========

The working build's slice had been placed in parts with other thread counts,
which left its leaf latency at 1.632 ns; the clean build's is 1.374 ns, and
the top's tree, built against it, lands the boundary registers within the
budget. The margin at the slow corner is 13 ps, so the balance still deserves
the measures in ``runs/boundary_balance.rst``.

