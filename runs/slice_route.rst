Beam slice: clock tree to sign-off
==================================

The slice was taken from its placed database through the clock tree, global
and detailed routing, fill and GDS with ``make final-slice``, and its routed
views were written with ``make slice-routed-views``. Every stage ran on 8
threads. The figures below are from the last run, made after the fixes
described under Changes.

Stages
------

Timing is at the slow corner for setup and at each corner for hold, with the
committed functional constraints read behind the tree. The tree and global
route rows use the router's own wire estimates, the final row extracted
wires.

=============  =======  ==========  =======  ==========  ==========  ========  ======
stage          cells    cell area   setup    hold slow   hold fast   overflow  time
               (count)  (um2)       (ns)     (ns)        (ns)        (tracks)  (s)
=============  =======  ==========  =======  ==========  ==========  ========  ======
placed         28,986   445,096     +0.083   -0.477      --          --        --
clock tree     29,633   455,754     +0.225   +0.207      +0.100      --        13
global route   30,084   458,655     +0.209   +0.237      +0.065      3         9
routed, final  30,115   458,824     +0.222   +0.060      +0.021      --        6
=============  =======  ==========  =======  ==========  ==========  ========  ======

The tree has 667 buffers over 3,304 sinks, a latency of 1.58 to 1.63 ns and a
skew of 52 ps as built. With derates and both edges the registers lie 212 ps
apart. Timing repair after the tree added 515 buffers and 296 hold buffers,
most of the latter on the SRAM inputs. The detailed router started from 1,345
violations and ended with none, with 1,560,419 um of wire and 216,159 vias.
Antenna repair put in 55 diodes at global route and 31 more after detailed
routing. TNS is 0 at every stage behind the tree, and typical hold is
+0.031 ns. The final die is 1031.52 x 1039.50 um with 62% utilization.

The first full global route, before repair and antenna diodes, left 31
edges over the adjusted capacity, and the incremental routes after repair
brought that down to 3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          112034         29623           26.44%             0 /  1 / 23
    Metal3          182525         47577           26.07%             1 /  0 /  5
    Metal4          226051         58803           26.01%             0 /  1 /  2
    Metal5          266844         75791           28.40%             1 /  0 /  1
    Total           787454        211794           26.90%             2 /  2 / 31

The tightest area is at (763, 590) to (792, 619) um, the top right corner of
SRAM 0.

Changes
-------

**Global-route capacity.** With adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, global route ended 66 tracks over capacity on 49
edges, and setup read -0.38 ns. The worst path crossed from element 1's
tap counter, placed above SRAM 0, to its accumulator below it, through
0.3 pF of wire. SRAM 0 blocks Metal1 to Metal4 over 784 of the 1021 um core
width, so every vertical wire between the two bands runs round its right
end, and the overflow sat there. We lowered the adjustments to 0.5 on Metal2
and 0.35 on Metal3, which left 2 to 3 tracks over the adjusted capacity at
that corner and none over the real tracks.

**Scan ports and names.** The first sign-off run stopped in the netlist
reader, because every scan-enable buffer and its output net had the same
name, and it found ``scan_in[0]`` and ``scan_in[1]`` wired straight to a flop
with no port buffer. Port buffering runs before the chains are stitched, so
these inputs had nothing to buffer then. The stitching script now names the
nets apart and puts a buffer at each scan input that has none. The placement
ran again with it.

**Setup margin behind the tree.** The new placement met setup at global
route (-0.002 ns) and missed it by 0.184 ns on extracted wires. The path ran
from SRAM 0's read data round its right end to ``u_ctrl.cfg_rdata``, with
one ``buf_2`` driving 0.25 pF. Repair now aims 0.2 ns past zero at the tree
and at global route.

====================  ==========  ==========  ===========  ===========
run                   GR setup    setup       hold slow    hold fast
                      (ns)        (ns)        (ns)         (ns)
====================  ==========  ==========  ===========  ===========
0.65, 0.5 layers      -0.381      --          --           --
0.5, 0.35 layers      +0.182      +0.161      +0.238       +0.081
new scan stitching    -0.002      -0.184      +0.226       +0.064
0.2 ns setup margin   +0.209      +0.222      +0.060       +0.021
====================  ==========  ==========  ===========  ===========

The setup margin cost hold: the worst hold endpoint is now ``A_DIN[20]`` of
SRAM 0 (0.88 ns of hold at the slow corner, with the SRAM clocked 0.18 ns
after its driver), at +0.060 ns slow and +0.021 ns fast.

Sign-off
--------

The full run (``make signoff-slice``) took 14 minutes and ended ``SIGNOFF
FAIL``, with 19 checks passed. Its own extraction reads the slow corner with
12% more capacitance than the router's, so its setup slack is lower.

==========================  =====================
figure                      value
==========================  =====================
setup slack, slow           +0.089 ns
hold slack, slow            +0.121 ns
hold slack, typical         +0.042 ns
hold slack, fast            +0.012 ns
shift mode setup, hold      +12.39 ns, +0.012 ns
clock latency (slow)        1.632 ns
clock skew, port skew       0.131 ns, 0.059 ns
clock slew                  61 ps
DRC, router violations      0, 0
LVS                         passed
placed cells, cell area     30,115, 458,824 um2
utilization                 61.6%
==========================  =====================

What failed, each with a row in the pending list:

* bench, coverage, mutants, gatesim, power and ir: the workload bench does
  not build for the slice, because ``RM_IHPSG13_1P_64x64_c2_bm_bist`` of the
  top's track table has no macro entry in the slice's configuration. Power
  and IR drop are therefore unchecked. The flow's own estimate, with its
  default activity, read a worst drop of 32 mV (2.7%) on each rail.
* equiv and rtl: 272 of 3,302 registers differ, exactly those behind the 36
  clock gates. The scan swap moves each gate's ``SCE`` from a tie to
  ``scan_mode``, and the checks hold only ``scan_en`` at 0.
* crossings: ``rst_bm_n`` into ``u_rst_sync`` has no crossing entry.
* record: there is no sign-off row for the slice yet.

Open and unchecked
------------------

* Global route ends 3 tracks over the adjusted capacity at the right end of
  SRAM 0. The real tracks are free there and detailed routing is clean, but
  the crossing traffic stays until the floorplan changes.
* The routed views use the kit's single extraction model at every corner.
* Hold at the fast corner is 12 ps at sign-off, on the SRAM 0 data inputs.
