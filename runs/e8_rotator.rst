E8 rotator: three products or four multipliers
==============================================

At eight elements each rotator takes four elements in the six steps of an
output, and the fourth is ready in step 3. We compared two exact forms at
the first synthesis of the E8 slice, with the slice's own synthesis settings
at 137.5 MHz and the rest of the E8 slice unchanged:

* three real products per element on two multipliers of 16 x 12 bits
  (``rtl/e8/dbf_rotator.sv``): ``k1 = (yr_i + yr_q) gi``,
  ``k2 = yr_i (gq - gi)``, ``k3 = yr_q (gi + gq)``, twelve products in six
  steps, with two live products in step 0 and one each in steps 1 and 3;
* four multipliers of 15 x 11 bits in the four-product form, two pairs of
  two elements each and an add of the two pairs in step 5
  (``runs/e8_rotator/dbf_rotator_four.sv``, a trial file that no build
  reads).

Both passed the same unit bench (``runs/e8_rotator/tb_rotator.sv``, built
with ``verilator --binary --top-module tb_rot`` on the package and one
rotator; 4,000 outputs of random and full-scale
samples and gains against the exact sums, with the gains changing at the
apply edge), and a planted fault in the three-product form (the ``-k3``
correction dropped) failed all 3,999 checks.

=========================================  ==============  ===============
figure (E8 slice, synthesis)               three products  four multipliers
=========================================  ==============  ===============
cells                                      21,854          25,551
registers                                  3,515           3,563
cell area (um2)                            539,763         582,375
worst slack, synthesis estimate (ns)       -1.414          -1.383
worst rotator path, synthesis estimate     not in the      -1.118
                                           worst 20        (``x_sum_q``)
worst rotator path, no wires (ns)          +1.42           +1.22
worst interpolator path, no wires (ns)     +1.37           +1.50
=========================================  ==============  ===============

The worst paths of both are the interpolators' (``smp_valid_reg`` through
the history's read index into ``acc``), as in the six-element slice, and the
three-product form keeps its rotators off the worst 20. It saves 3,697 cells
and 42,600 um2 a slice, so E8 uses it.

Runs: ``make BUILD=<trial> SLICE_RTL="<E8 slice sources with one rotator>"
CLK_SMP_PERIOD=7.2727 SYNTH_THREADS=4 synth-slice`` for each form (commit
620239c), and ``sta runs/e8_rotator/rotator_slack.tcl`` with ``TRIAL``,
``STD_LIB_slow`` and ``SRAM_LIB_slow`` set, for the slack without wires.
