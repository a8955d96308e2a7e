E8 bench and its table bound
============================

E8 runs the locked top-level bench through ``eco/e8_bench.patch``, applied
after the IDENT patch: eight elements, the cases of ``tests/cases/e8``,
IDENT 0xDBF0_8420, and a bound on a table access of 21 ``clk_smp`` and 7
``clk_apb`` cycles (292.7 ns at 7.2727 ns) in place of 15 and 7, since the
E8 specification (Track generator) lets a table access wait 12 cycles for
one of the round's four APB cycles where release 2.0 waited at most six.
Every other check of the bench stays.

Every test passes on the E8 RTL of ``ac10991`` (``make bench-e8``, seed 1,
in the simulator), with these summary lines of the bench:

=============  ======  ==================  =========================  ===========
test           result  longest table       link crossing, latency     rejoins
                       access (292.7 ns)
=============  ======  ==================  =========================  ===========
workload       pass    220 ns              3.02-3.95 clk_lnk, L = 21
reset_smp      pass    240 ns              3.02-3.95, L = 21
reset_lnk      pass    220 ns              3.02-3.95, L = 21
reset_apb      pass    260 ns              3.02-3.95, L = 21
steps          pass    260 ns              3.02-3.95, L = 21
swap           pass    260 ns              3.00-4.00, L = 21
coefrw         pass    180 ns              3.00-4.00, L = 21
idle_restart   pass    180 ns              3.01-3.94, L = 21
link_stop      pass    220 ns              3.01-4.00, L = 21
apb_errors     pass    260 ns              3.02-3.97, L = 21          1, 1.08 sync periods
stops          pass    180 ns              3.00-4.00, L = 21          148, 1.54 sync periods at most
no_converter   pass    180 ns
=============  ======  ==================  =========================  ===========

The workload gives 6.000 cycles per sample. Four tests reach 260 ns, over
release 2.0's bound of 249.1 ns, so E8 needs the longer bound. The sign-off
bench of ``signoff/tutsan_dbf_e8.toml`` (Verilator) passed 17 of 17 items on
``8dc6c1c``, and coverage and mutants with it (runs/mutants.rst).

The bound still fails a longer wait. In a copy of the E8 sources whose
generator also refuses the APB the table in round cycle 14
(``apb_issue`` gated with ``!(running && round_cycle == 6'd14)``), so that
the longest wait is 25 cycles, workload passes and swap and steps fail::

    swap:  APB transfers 1445, longest: table 340.0 ns (bound 292.7) ... BENCH FAIL: 36 errors
    steps: ERROR table access to 1004 took 340.0 ns, more than 292.7 ns ... BENCH FAIL: 5 errors

More seeds
----------

The same bench ran with seeds 2 to 7 on the E8 sources of ``d4cf52f``
(``make bench-e8 E8_BENCH_SEED=N E8_BENCH=build/e8/verify/bench_sN``, in the
simulator, build ``/var/cache/tutsan-dbf/ver``). Every seed gave ``E8 BENCH:
0 of 12 tests failed``:

====  ==========  ===================  =============================  =========
seed  tests       longest table        stops: rejoins, largest        latency
      passed      access (292.7 ns)
====  ==========  ===================  =============================  =========
2     12 of 12    260 ns               148, 1.53 sync periods         L = 21
3     12 of 12    260 ns               148, 1.54 sync periods         L = 21
4     12 of 12    260 ns               148, 1.55 sync periods         L = 21
5     12 of 12    260 ns               148, 1.53 sync periods         L = 21
6     12 of 12    260 ns               148, 1.54 sync periods         L = 21
7     12 of 12    260 ns               148, 1.54 sync periods         L = 21
====  ==========  ===================  =============================  =========

The link crossing stayed within 3.00 to 4.00 ``clk_lnk`` cycles in every
test of every seed. E8's extra cases ran with the same seeds 2 to 7
(``make extra-cases-e8 EXTRA_SEEDS="2 3 4 5 6 7"``): ``EXTRA CASES PASS at
7.2727 ns: 12 runs``, each short trial on its own element (0 to 3 in
``short_low``, 4 to 7 in ``short_high``) and none joining early. Their
self-test with seed 2 (``make extra-cases-e8-selftest EXTRA_SEEDS=2``)
caught all eight history mutants, each by the case that holds its element.
