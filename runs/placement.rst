Placement of both levels
========================

The slice was placed first, and the top was placed with the slice's placed
abstract and timing views. Timing is at the slow corner (1.08 V, 125 C) with
5% OCV, 3% setup uncertainty, scan flops and clock gates, with placement
parasitics and ideal clocks.

=============  ==============  ==========  ===========  ==============
level          worst setup     TNS         worst hold   cells
=============  ==============  ==========  ===========  ==============
slice          +0.191 ns       0           -0.481 ns    28,870
top            +0.746 ns       0           -0.689 ns    19,784
=============  ==============  ==========  ===========  ==============

The slice's worst paths run from coefficient SRAM 0's read data, through a
three-gate select, into the slice's ``cfg_rdata`` register (+0.191 ns), and
into the interpolators' coefficient registers (+0.225 ns). At the top the
worst path is the table SRAM's read into the generator's row register. The
hold misses sit on SRAM inputs, whose Liberty hold is 0.8 to 1.0 ns at the
slow corner; they are repaired after the clock tree.

Two runs decided something. With the top's reset inputs bounded by
``set_max_delay`` in synthesis, clock-gate inference found 1,956 register
bits with a late or untimed enable and inferred no gate, so the top came out
at 22,409 cells. Synthesis now takes the reset inputs as plain inputs and
aims at 6.2 ns, which inferred 527 gates (14,206 cells) and replaced a ripple
24-bit delay adder that missed by 1.8 ns. The floorplan check then showed that
the spine generator did not count the clock gates, whose names hold a dollar
sign; the band is now sized from all 14,206 cells.

Not run yet: clock tree, routing, extraction, hold repair and the fast
corner.
