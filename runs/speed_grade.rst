Release 2.0: the 150 MHz speed grade
====================================

Release 2.0 runs ``clk_smp`` at 150 MHz (6.6667 ns) as well as 137.5 MHz,
from one layout. The 150 MHz grade keeps the setup uncertainty at 3% of
the period (0.2 ns), so a path has 6.467 ns where it had 7.055 ns, 0.588 ns
less. Before changing anything we timed release 1.2 at the new period to
see which paths that takes away.

Trial
-----

Two trials, both at the slow corner with 5% OCV and the 0.2 ns
uncertainty. The first times release 1.2's routed slice and top (the clean
build of ``03b3908``) with the 150 MHz constraints, using sign-off's
extraction (``signoff run signoff/dbf_slice_150.toml --only timing`` and
the same for ``tutsan_dbf_eco_150.toml``). The second synthesizes and
places release 1.2's RTL with the 150 MHz constraints and the scan flops,
clock gates and OCV in, and times the placed slice with placement
parasitics and ideal clocks.

Routed release 1.2 at 150 MHz: 51 of the slice's 5,640 endpoints miss, by
4.37 ns in all. The top's own paths all pass (setup +0.469 ns, hold
+0.083 ns), but its Liberty view of the slice carries the slice's worst
internal path, so the top fails ``min_period`` on ``u_slice0/clk_bm`` by
0.377 ns.

==============================================  ========  =========  ==========
class, start to end                             worst ns  endpoints  placed
                                                (routed)  < 0 ns     trial
==============================================  ========  =========  ==========
``cfg_rdata`` read, coefficient SRAM to         -0.338    16         -0.640
``u_ctrl.cfg_rdata``                                                 (32)
rotators, ``step`` to ``sum_i`` / ``sum_q``     -0.174    33         -0.100
                                                                     (20)
interpolator taps, ``smp_valid`` / ``depth`` /  -0.049    2          -0.427
``coef`` / ``adjust`` to ``acc``                                     (17)
beam sum, rotator sums to ``bm_data``           +0.337    0          passes
coefficient word, SRAM to ``coef``              +0.452    0          passes
slice boundary (``cfg_rdata``, ``bm_data``      +0.689    0          passes
to the pins)
delay read, delay SRAM to ``beam_data``         +0.589    0          top
table read, table SRAM to ``row``               +0.889    0          top
spine fan-out, ``smp_write`` to delay SRAM      +0.469    0          top
stop-gate and other clock-gate enables          +0.806    0          top
reset recovery, ``elm_`` inputs                 > 1.0     0          top
==============================================  ========  =========  ==========

The placed trial's numbers are in brackets by endpoint count. It ranks the
interpolator's window select (``depth`` to ``acc_q``, -0.427 ns) above the
rotators, where the routed release 1.2 has those paths within 0.05 ns; its
wires are estimates and its clocks ideal, so we took the routed figures as
the measure and the placed ones as a warning.

Synthesis at 150 MHz grew release 1.2's slice from 14,563 to 14,939 cells
and its area by 2.3%, to a starting utilization of 53.4% in release 1.2's
outline (the target is 53%, with a tolerance of one point).

The worst paths
---------------

The ``cfg_rdata`` path (from the routed trial's ``setup.rpt``)::

    0.8286 ^ u_fetch1.u_ram.u_ram/A_CLK
    6.2001 v u_fetch1.u_ram.u_ram/A_DOUT[41]      5.37 ns clock to data
    6.4988 v max_cap12489/X (sg13g2_buf_2)
    7.2465 ^ _13780_/Y (sg13g2_a22oi_1)            56.5 fF of wire to u_ctrl
    7.5424 v _13781_/Y (sg13g2_a21oi_1)
    7.7577 v _13782_/X (sg13g2_a21o_1)            the register's enable
    7.7578 v u_ctrl.cfg_rdata[9]$_DFFE_PP_/D       slack -0.3385

The memory's read takes 5.37 ns, and the half-word select drives the wire
across the slice to ``cfg_rdata``, which stands by the output pins. The
rotator's path starts at ``u_rotator1.step[2]`` (Q at 1.77 ns), spends
0.43 ns decoding the step ring (``nor2``, ``nor2``, ``inv_4``, ``inv_4``),
then the operand select and, from 2.35 to about 3.9 ns, the negation of
``yr_q`` for cycle A, ahead of the multiplier and the sum (arrival
7.600 ns, slack -0.174 ns).

Changes in the RTL
------------------

Both changes keep every count at the slice pins, and neither adds a cycle
on the sample stream.

* Rotator (``dbf_rotator``): the operand select, the cycle kind, the
  restart of each sum and the I sum's load are registers loaded from the
  next step's decode, so the ring feeds the selects directly. Cycle A forms
  ``-yr_q * gq`` as ``yr_q * ~gq + yr_q``, which removes the negation in
  front of the multiplier and keeps both products in one
  multiply-accumulate. A first version took the sign in the sum instead
  (an inversion of the product and a carry in); that split the
  multiply-accumulate and cost 260 cells a rotator in synthesis, so it was
  replaced.
* Coefficient read (``dbf_slice_ctrl``): the addressed half word goes into
  a staging register, ``read_half``, in the cycle after the memory's read,
  and into ``cfg_rdata`` with ``cfg_done`` one cycle later. The path is off
  the sample stream and its handshake waits for ``cfg_done``, so a read
  takes one more ``clk_smp`` cycle and nothing else changes. A first
  version kept one staging register for each memory; one register after
  the memory select costs 33 flops a slice instead of 65.

Counted with the units kept apart and synthesized at 137.5 MHz, the
rotators went from 5,378 to 5,315 cells and the slice control from 511 to
619.

Layout
------

The layout is built at 150 MHz: the Makefile exports
``CLK_SMP_PERIOD=6.6667``, which both levels' constraints read. The slice is
synthesized at 150 MHz too (14,724 cells, starting utilization 53.1% in
release 1.2's outline, which the floorplan now keeps fixed).

By stage at 150 MHz (slow corner for setup, fast for hold; the stage
reports of the build, runs/runs.csv):

==============  ===========  ===========  ===========  ===========
stage           slice setup  slice hold   top setup    top hold
==============  ===========  ===========  ===========  ===========
placement       -1.453 ns    (ideal)      +0.322 ns    (ideal)
clock tree      -0.077 ns    +0.101 ns    +0.503 ns    +0.090 ns
global route    +0.274 ns    +0.095 ns    +0.156 ns    +0.087 ns
final           +0.054 ns    +0.109 ns    +0.391 ns    +0.083 ns
sign-off        +0.114 ns    +0.105 ns    +0.484 ns    +0.080 ns
==============  ===========  ===========  ===========  ===========

The slice's placement figure is with ideal clocks and before the repair
after the tree; the timing repair after the tree brings it to -0.077 ns,
and global and detailed routing with the routed repair take it positive.

The slice's routed repair, which now sees the shift paths as well, starts
at -0.194 ns of setup and +0.037 ns of hold at 150 MHz and ends at
+0.054 / +0.109 ns with 243 cells added and 572 resized (``eco:`` lines of
the build log). The top's starts at +0.391 / +0.060 ns and ends at
+0.391 / +0.083 ns with 50 cells, most of them hold buffers. The
identification register's ECO then adds its 42 cells to the new top's
routed database, in a column at (1800.48, 952.56) um, in 267 s for the
stage and 48 s for the final views on the working build (185 s and 32 s in
the clean run).

Results
-------

The 150 MHz columns come from sign-off at 150 MHz of the routed release
1.2 (``03b3908``) and of release 2.0. Sign-off judges the same release 2.0
database at 137.5 MHz as well.

=================================  ==============  ================  ================
figure (slow corner unless noted)  release 1.2     release 2.0       release 2.0
                                   at 150 MHz      at 150 MHz        at 137.5 MHz
=================================  ==============  ================  ================
slice setup                        -0.338 ns       +0.114 ns         +0.702 ns
``cfg_rdata`` / ``read_half``      -0.338 ns       +0.114 ns
rotators                           -0.174 ns       +0.130 ns
interpolator taps                  -0.049 ns       +0.128 ns
slice endpoints below 0 ns         51              0                 0
top setup                          +0.469 ns       +0.484 ns         +1.072 ns
top ``min_period`` on ``clk_bm``   -0.377 ns       met               met
slice hold, fast corner            +0.123 ns       +0.105 ns         +0.105 ns
top hold, fast corner              +0.083 ns       +0.080 ns         +0.080 ns
placed cells, slice / top          17,802 /        18,203 / 16,748   the same
                                   16,924
=================================  ==============  ================  ================

In the slice, the beam sum comes next at +0.602 ns, and every other class
(inputs, outputs, clock-gate enables) keeps at least 0.98 ns at 150 MHz.
The slice gained
401 placed cells and 7,880 um2 of cell area (2.5%), so the block has
89,560 placed cells, 1,440 under the cap of 91,000. The worst slice paths
at 150 MHz are now spread over three classes within 16 ps of each other
(``setup.rpt`` of the slice's 150 MHz sign-off)::

    0.1139  u_fetch1.u_ram.u_ram          to  u_ctrl.read_half[16]
    0.1280  smp_valid_reg[4]              to  g_element[4].u_interp.acc_q[19]
    0.1303  u_rotator0.step[0]            to  u_rotator0.sum_q[26]

Power, flat timing and the other own checks at both grades are in their
records (runs/idle_power.rst, runs/flat_timing.rst, runs/four_state.rst).

Not done
--------

No useful skew, SRAM clock scheduling beyond release 1.1's or placement
guidance was needed, so none was tried. The placed trial was not repeated
on the final RTL, and its interpolator figures were not explained beyond
the estimate. The reset bench runs at 7.2727 ns only, since it has no
period argument, and the 150 MHz power figures come from the 137.5 MHz
activity with its time base scaled (runs/idle_power.rst).
