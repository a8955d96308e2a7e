Reset crossings at the output FIFO
==================================

Cause
-----

Release 2.0 reset both sides of the output FIFO with one reset,
``rst_fifo_n = rst_smp_n & rst_lnk_n``, through a synchronizer on each side
with an asynchronous assertion. Two faults followed from that.

* A link reset cleared the write side between ``clk_smp`` edges. Its
  synchronizer's output was also ``fifo_ready`` of the merge, and the full
  flag came from pointers that the same reset cleared, so the drop decision
  changed inside the setup window of ``DROP_COUNT``, ``FIFO_DROP`` and the
  gap flags, which ``rst_lnk_n`` does not reset. From 0x00FF to 0x0100 nine
  bits of ``DROP_COUNT`` change, so any of 512 values could be stored.
* ``rst_smp_n`` alone cleared the read side and ``lnk_valid``, ``lnk_tag``
  and ``lnk_data`` between ``clk_lnk`` edges, while the serializer samples
  them on every edge.

The top's reset crossing entry in sign-off covered the release of the
resets, not these assertion paths.

Fix
---

Each reset now clears its own side only (``u_rst_smp`` the write side,
a new ``u_rst_lnk`` the read side and the link outputs), and the other side
takes it through a handshake of levels in two-flop synchronizers
(specification, Beam words and the output FIFO). The write pointer has no
asynchronous reset and clears only once the read side is seen stopped, so
the read side never sees it fall back while it pops. The sign-off
configurations list the handshake's four levels as synchronizers, and the
reset entry's reason now says that each reset is asserted at once in its
own domain only.

The RTL change was a new layout run of both tops, not an ECO: the FIFO's
pointers changed cell type and its reset nets changed throughout. The slices
are unchanged, and the six-element slice still matches release 2.0's
netlist and DEF (``make release-2-0-unchanged``).

Checks
------

``make reset-crossing`` runs ``tb/tb_reset_cross.sv`` at seeds 1 to 5 at
each grade. Each run asserts ``rst_lnk_n`` and ``rst_smp_n`` alone eight
times each, at random phases and with widths from 0.9 ns to 1.4 us, some
with ``clk_lnk`` stopped, against four beams of traffic. Event monitors
count link outputs that change off a ``clk_lnk`` edge (a) and the drop
decision's inputs that change off a ``clk_smp`` edge (b), and a scoreboard
follows every FIFO write to the link.

===========================  ==============================  ==============================
run                          release 2.0's RTL               the handshake
===========================  ==============================  ==============================
seed 1, 6.6667 ns            FAIL: (a) 23, (b) 27            PASS: 0, 0, scoreboard 0
seed 5, 7.2727 ns            FAIL: (a) 23, (b) 25            PASS: 0, 0, scoreboard 0
all of seeds 1 to 5          10 of 10 fail, both monitors    10 of 10 pass
seeds 6 to 30, both grades   not run                         50 of 50 pass
E8, seeds 1 to 5             fail                            10 of 10 pass
===========================  ==============================  ==============================

On release 2.0's RTL every (a) came at an ``rst_smp_n`` assertion and every
(b) at an ``rst_lnk_n`` assertion, for example::

    14491.067 ns VIOLATION (a) lnk_valid changed off a clk_lnk edge (last edge 14488.639 ns; rst_smp_n 0 rst_lnk_n 1, clk_lnk running)
    27518.957 ns VIOLATION (b) u_merge.drop_count_inc changed off a clk_smp edge (last edge 27513.434 ns; rst_smp_n 1 rst_lnk_n 0, clk_lnk stopped)

``make reset-crossing-selftest`` plants the second fault again (``u_rst_lnk``
also cleared by ``rst_smp_n``) and must see the link monitor fail; it
reports ``(a) 22``.

The first handshake released the write side after a link reset on its own
copy of ``rst_lnk_n`` and ignored the read side's request for eight cycles.
The bench's scoreboard then reported lost words, and its return bound was
missed after link resets shorter than a ``clk_smp`` period; with the
handshake as built, the read side's request carries whether it has taken
words since its last clear, and both went away.

The sign-off testbench
----------------------

The sign-off testbench's ``reset_smp`` case fails with the fix, in both
builds::

    282569.914 ns ERROR k=278 b=0 is the first word after a link reset without the gap flag

It wants the first word that the link presents after ``rst_smp_n`` falls
to carry the gap flag. The word sampled there was popped before the reset
and is presented for its whole ``clk_lnk`` cycle, as the interface asks;
only the old asynchronous clear of ``lnk_valid`` could hide it. The case is
listed in ``signoff/pending`` and the bench is left as it is. Sign-off's
coverage and mutant checks need every bench run to pass, so they are listed
too, and ``make function-without-reset-smp`` runs them on a copy of the
design file without that one case:

=========  ====================================  ========================
check      six-element top                        E8
=========  ====================================  ========================
coverage   PASS, 3 of 3 items                    PASS, 3 of 3 items
mutants    PASS, 2 of 2 items                    PASS, 2 of 2 items
=========  ====================================  ========================

Its survivors are those of runs/mutants.rst (the Gray bit 3 synchronizer's
first flop never reset, slice 3's reset synchronizer stuck at 1, the stop
gate's test enable stuck at 1, the table SRAM's read while it writes) and
one more in the control draw, ``u_slice3.u_ctrl.read_select`` never reset.
No better test was written for them in this change.

Layout
------

Both tops were laid out again from the new RTL. The tree builder's result
moved: the early SRAM clock move hung three delay SRAMs 0.5 to 1.5 mm away
on an upper tree net, which delayed every register below it by some
0.45 ns, and the tree stage's boundary check read +0.007 to +0.619 ns
against its 0.25 ns limit (E8: 0.430 against 0.40). The top's move now
takes only a net whose driver is within 300 um of the pin. The pairs then
stood at +0.012 to +0.250 ns and the routed top at up to +0.322 ns against
0.15 ns, all late, which the leaf trims cannot pull in, so the six-element
top now delays its slice clock pins after the tree as E8 does: at the tree
stage the pairs stand at -0.231 to +0.009 ns.

Results of the working build
----------------------------

The build's inputs are those of ``b70e24b``. After ``signoff run --record``
wrote the tops' new figures into ``runs/signoff.csv``, the tops were signed
off again and the record check passed::

    SIGNOFF OPEN dbf_slice (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; ...
    SIGNOFF OPEN tutsan_dbf_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, levels; ...
    SIGNOFF OPEN tutsan_dbf_eco_150 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, levels; ...
    SIGNOFF OPEN dbf_slice_e8 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; ...
    SIGNOFF OPEN tutsan_dbf_e8 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, levels; ...

==================================  ==================  ==================  ==================
figure                              release 2.0         main, six elements  main, E8
==================================  ==================  ==================  ==================
top setup, slow, 150 / 137.5 MHz    +0.484 / +1.072 ns  +0.216 / +0.804 ns  - / +0.521 ns
flat setup, slow                    +0.113 / +0.700 ns  +0.113 / +0.700 ns  - / +0.331 ns
flat hold, fast                     +0.080 ns           +0.083 ns           +0.095 ns
boundary pairs, flat, slow          0.112 ns            0.147 ns            0.157 ns (fails)
top placed cells                    16,748              16,846              19,977
four-beam power, 150 / 137.5 MHz    104.201 / 95.567    104.246 / 95.606    - / 141.997 mW
idle power                          14.20% / 14.25%     14.05% / 14.10%     12.79%
==================================  ==================  ==================  ==================

E8's release-2.0 column is its clean run of ``506cdee`` where it applies
(flat setup +0.331 ns, pairs 0.107 ns, top 20,318 cells). E8's pairs read
0.134 ns in the flow's check on the final database and 0.157 ns in the
flat timing, which reads the slice's own wires, so E8 misses that rule in
this build. Every other own check of both builds passed: revision paths,
floorplan (25 and 97 passed, E8 25 and 105), clock cells, scan shift
(12 of 12 chains, 14,452 and 18,634 flops), four-state stops and reset,
reset crossings and their self-test, the extra cases, idle power, the
strict antenna deck (0 violations on every GDS) and, for six elements,
``make release-2-0-unchanged``.

E8's ECO stage took 1,987 s, against 100 s at six elements, nearly all of
it in the revision column search. CI (``.ci/run`` on a clone of ``9e010a6``
with an empty HOME) exited 0 in 498 s. No clean ``make signoff`` of main
has been run since the change.

After this build
----------------

The sign-off testbench was then corrected: the gap flag after ``rst_smp_n``
is due on the first word of each beam written after the reset, so the
``reset_smp`` case passes, and ``signoff/pending`` is empty again. E8's
boundary pair miss came from the top's clock balance, which lost the
extracted wires of its trim nets between rounds (runs/boundary_balance.rst).
The clean run of ``d6de372`` gave SIGNOFF PASS at every level, at both
grades and in E8 (runs/clean_signoff.rst, section Output FIFO change).
