Correlation and stage margins (release 1.7)
===========================================

Release 1.6 signed off all four configurations, but its release run failed
the partition's stage margins (placement gap -0.264 ns against 0.20, tree
gap +0.270 ns against 0.10) and the top's Metal4 wire C (0.897 of the
extraction, bound 8%). Release 1.7 brings both back on the release 1.6 RTL.
All figures here are the flow's own reading (the layout tool's timer on the
flow's cell Liberty) in the functional mode at the slow corner, on the
extraction at maximum RC, unless a line says otherwise. A gap is the
extracted WNS less the stage's estimate, and it does not depend on the
period, since every slack of one layout moves by the same amount.

The tree stage
--------------

The functional constraints give each SRAM clock pin minus its aim as a
latency until the tree exists. The tree stage opens the placed database with
those constraints and reads them again with propagated clocks, and a pin
latency stays in force when the constraints are read again. Its repairs
therefore saw the SRAM read paths better by the aim. The stage now takes the
latency off explicitly, and its log shows it, with each SRAM's clock arrival
and the capture clock of its worst read path:

.. code-block:: text

   FLOW sram_clock latency taken off 5 SRAM clock pins
   FLOW sram_clock u_bank3.u_macro arrival 0.941 captures 96 at 1.510 advance 0.569 aim 0.70
   FLOW sram_clock u_bank3.u_macro worst read path to g_lane[0].u_lane.g_kept[3].quad[18]$_DFF_P_/D, clock at 1.503, slack 0.039
   FLOW sram_clock u_mesh.u_mesh_ram.u_macro arrival 0.796 captures 32 at 1.481 advance 0.685 aim 0.70
   FLOW sram_clock u_mesh.u_mesh_ram.u_macro worst read path to u_mesh.mesh_word[26]$_DFF_P_/D, clock at 1.470, slack 0.439

That first run (commit 25e1589) also showed the next cause: bank 3's tap
gave 0.569 ns of its 0.70 ns aim, and its read paths were the tree stage's
WNS.

Endpoints by class
------------------

``make classes`` (scripts/endpoint_classes.py) takes the 200 worst setup
endpoints of a finished layout and times them again on the placement and
tree databases with their own estimates. An endpoint is untouched when no
later repair added, removed or resized a cell of its path or of the nets
that the path drives, so only untouched endpoints measure the estimate
itself. Differences below are extracted less stage, in ns, at 6.45 ns (5.88
ns gives the same to 0.001 ns).

.. list-table:: Partition, release 1.6 (58ba26d) and release 1.7 (b31a729)
   :header-rows: 1

   * - layout
     - class
     - ends
     - placement mean / worst
     - tree mean / worst
     - untouched at placement, mean
     - untouched at the tree, mean
   * - 1.6
     - SRAM read
     - 110
     - -0.241 / -0.279
     - +0.074 / -0.007
     - 104, -0.248
     - 92, +0.045
   * - 1.6
     - gated
     - 87
     - -0.357 / -0.667
     - -0.254 / -0.409
     - 3, -0.336
     - 4, -0.173
   * - 1.6
     - register to register
     - 3
     - -0.391 / -0.425
     - -0.178 / -0.272
     - 1, -0.425
     - 2, -0.204
   * - 1.7
     - SRAM read
     - 168
     - -0.038 / -0.084
     - +0.003 / -0.088
     - 166, -0.039
     - 166, +0.003
   * - 1.7
     - gated
     - 32
     - -0.167 / -0.372
     - -0.162 / -0.384
     - 0
     - 1, -0.384

In release 1.6, 96 of the 110 SRAM reads came from bank 3. Its read kept
0.457 ns of the 0.700 ns that placement had given it: bank 3's tap built
0.626 ns, the derates put 5% on each side of about 1.4 ns of capture clock
that ideal clocks do not see (less 0.031 ns of pessimism removal), and the
capture register sat 0.055 ns ahead of the mean capture arrival. The gated
endpoints (the stepper's ``s1_x`` and ``s1_y`` and the lanes' products)
were nearly all resized after placement: later repairs size down paths that
have room, down to their own stage's margin, so the WNS at the end sits on
such a path whatever placement saw.

The top's worst 200 are port paths in both releases (placement mean -0.383
and -0.279 ns), touched by the ports' hold repair on all but 12 to 23 of
them. Its untouched SRAM reads (the return buffer, 12 ends) read -0.222 ns
at placement and +0.020 ns at the tree.

Causes and fixes
----------------

.. list-table:: Partition margin check (gap/margin in ns)
   :header-rows: 1

   * - change
     - placement
     - tree
     - extracted WNS at 5.88 ns
   * - release 1.6 (58ba26d)
     - -0.264/0.20
     - +0.270/0.10
     - +0.084
   * - latency off at the tree stage, taps tried with five buffer sizes,
       SRAM clocks trimmed on the global routes and on the extraction
     - -0.351/0.20
     - -0.132/0.10
     - -0.002
   * - allowance of 0.10 ns for the built tree's skew before the tree, net
       delays at the RC corners' derate
     - -0.242/0.20
     - -0.061/0.10
     - +0.001
   * - global and detailed route stages repair against 0.10 ns
     - -0.213/0.20
     - -0.032/0.10
     - +0.030
   * - allowance of 0.20 ns (c1805cd)
     - -0.033/0.20
     - -0.016/0.10
     - +0.141
   * - wire fit of three routes (b31a729)
     - -0.056/0.20
     - -0.026/0.10
     - +0.108

- SRAM advance. One tap alone lands up to 0.13 ns off its aim, since the
  tree's levels are 0.12 to 0.15 ns apart, and the routed tree reaches the
  capture registers 0.04 to 0.12 ns later than the placement estimate that
  the taps were chosen on. Each tap is now tried with five buffer sizes, a
  tap further than 150 um gets the buffer beside its driver, the buffer (and
  where needed a buffer ahead of it) is sized again on the global routes,
  and the sizes are trimmed once more on the extraction at maximum RC.
  Partition advance at slow on the extraction: 0.765/0.680/0.715/0.626 ns
  (banks) and 0.699 ns (mesh buffer) in release 1.6, 0.657/0.736/0.695/0.733
  and 0.706 ns now, against 0.70. The return buffer built 0.500 and 0.511 ns
  against 0.50.
- Skew before the tree. Endpoints untouched between placement and the tree
  lost 0.094 to 0.119 ns there (mean by class) with 0.10 ns already allowed,
  so the allowance in the setup uncertainty before the tree is 0.20 ns. The
  placement repair now binds at its margin, and the layout ends with more
  room (+0.141 against +0.030 ns) in less area (902,049 against 904,070
  um2).
- RC corners. The partition's routed repair worked on the nominal
  extraction, 12% less capacitance than the slow corner's, and ended 0.04
  ns short there. Its net delays now take the corners' derate, as the top's
  do, and the route stages repair against 0.10 ns.

The release run of 4cfe428 rebuilt the partition of b31a729 and the top of
dcaa0a0 (the same DEF, sha256), and its margin and correlation checks gave
the figures above at both grades (release 1.7 record).

The top's stage gaps moved with its own changes: hold repair on the ready
paths may take their setup down to 0.20 ns below zero at the global routes'
estimate, not 0.30, since at 0.30 the tree stage's WNS sat on those paths
0.344 ns under the extraction (dcaa0a0: tree gap +0.281/0.30, placement
-0.295/0.40, extracted WNS +0.084 ns at 5.88 ns).

Stage margins
-------------

The margin check stays on WNS. A stage whose estimate is at most 0.02 ns
over its margin counts as repair bound, and then passes when the extracted
WNS lies between zero and twice the margin; other stages keep the gap test.
On release 1.6's logs the top at 5.88 ns now fails (placement estimate
+0.381 against 0.40, extracted -0.015 ns), which it passed before.

The margins were checked against the untouched endpoints of three layouts
of this release at each level (``make classes`` with
``CLASSES_MARGIN_TABLES``): for the partition the release layout of
b31a729 and two built with the route stages' margins at 0.05/0 and
0.15/0.15 ns, and for the top the release layout of 8811572 and two built
with the hold repair's floor at -0.25 ns and with the detailed route
stage's margin at 0.05 ns. The partition's flow does not depend on the
thread count, and the top's release layout came out the same at 4 and 8
threads, so the variants differ in a late setting.

.. list-table:: Untouched endpoints of three layouts, extracted less stage (ns)
   :header-rows: 1

   * - level
     - stage
     - endpoints
     - mean
     - worst
     - 95% meet
     - margin
   * - ldc_cam
     - placement
     - 522
     - -0.041
     - -0.133
     - -0.078
     - 0.20
   * - ldc_cam
     - clock tree
     - 524
     - -0.007
     - -0.406
     - -0.081
     - 0.10
   * - ldc_top
     - placement
     - 79
     - -0.235
     - -0.292
     - -0.284
     - 0.40
   * - ldc_top
     - clock tree
     - 58
     - +0.018
     - -0.158
     - -0.111
     - 0.30

Every margin covers the 95% figure of its stage, so none was set again.
The partition's placement margin would allow less, but a smaller one
changes the layout that the figures were taken on.

Wire fit
--------

The partition was settled first. Its fit pools three routes of c59fa93 (the
flow's own and the two variants above, 10,584 nets): layer C moved by -1 to
-7%, and the placement estimate's R from 1.904e-3 to 1.727e-3 kohm/um. On
the partition built with it (b31a729) every judged layer reads C 0.972 to
0.999 and R 1.000, and the placement estimate C 0.964 and R 0.966. The
correlation check had judged the placement estimate over every long net,
clock nets against a clock value that the estimator never uses, which hid a
signal R of 1.100 behind an overall 1.012; it now judges the signal nets.

The top's fit was taken last, pooling three routes of 8811572 (11,340
nets): Metal4 C rose 17% and Metal3 C fell 5%. The top built with it held
every layer within 3.7% of the extraction, but lost its ready window: the
flow read -0.280 ns at 5.88 ns and flat timing -0.225 ns, with flat hold
at 0.052 ns. Two variants of the ready inputs' extra hold repair on the
same fit, 0 and 0.02 ns instead of 0.05, read -0.107 and -0.254 ns. The
release keeps the fit of release 1.0, which holds every layer within 5.5%
on the release layout (Metal4 C 0.945, placement estimate C 1.006 and R
0.931), and the new fit is listed as open work.

The top's route with new partition views
----------------------------------------

Release 1.6's top ended twice with 109 violations on TopMetal1 and Metal5
when the partition's views changed. Neither that database nor its router
report was kept, and this release did not see it again: the top routed with
no violation on each of the four partition views that a top was built on
(25e1589, the tap search at 900 um before the trims, c1805cd and b31a729),
in the two variants of the margin table and on the new top fit. The router
reports of the two other fit trials were not read. Between release 1.6's abstract and b31a729's the
235 pins are the same, and the TopMetal1 obstructions (the 42 straps that
stand for the supply pins) are the same. The obstructions on Metal1 to
Metal5 are the partition's own routing merged, so they change with every
route:

.. list-table:: Partition abstract, release 1.6 against b31a729
   :header-rows: 1

   * - layer
     - rectangles
     - area (um2)
     - rectangles in both
   * - Metal1
     - 181 / 233
     - 1,322,069 / 1,317,578
     - 3
   * - Metal2
     - 927 / 893
     - 1,214,828 / 1,220,568
     - 7
   * - Metal3
     - 876 / 911
     - 1,204,506 / 1,205,010
     - 6
   * - Metal4
     - 2,065 / 1,963
     - 1,115,684 / 1,116,291
     - 12
   * - Metal5
     - 1,283 / 1,246
     - 1,069,406 / 1,066,289
     - 238
   * - TopMetal1
     - 42 / 42
     - 135,911 / 135,911
     - 42

Over the partition the top routes only on TopMetal1, between the straps,
and Metal5 is the layer that its vias down to the band land on beside the
partition's edge. A Metal5 obstruction that moves to the edge of the
partition is therefore the likely cause of the 109, but without the failing
database it was not shown.

The pixel ports at 5.88 ns
--------------------------

Sign-off's timer and the layout tool's read the output ports differently on
the same files. Against an output's reference register, sign-off takes the
register's late clock with no pessimism removal and the layout tool its
early clock with removal; on release 1.6's ``pix0_valid`` that is +0.139 ns
against -0.016 ns. Input ports read the same in both. The flow therefore
closes the outputs against a reading 0.155 ns lower than sign-off's, and
the margin check keeps that reading. Flat timing takes the reference among
all registers, the partitions' included, and on release 1.6's AXI outputs
read 0.077 ns of hold at the fast corner with 0.03 ns of extra repair;
those outputs have over 1.6 ns of setup, so they now take 0.06 ns.

.. list-table:: Port paths at 5.88 ns, release 1.6 and dcaa0a0
   :header-rows: 1

   * - reading
     - 1.6
     - dcaa0a0
   * - flat setup, slow
     - +0.005
     - +0.079
   * - flat hold, fast (ports included)
     - +0.116
     - +0.105
   * - the flow's own, slow
     - -0.015
     - +0.084
   * - the flow check (sign-off's timer at the RC corners), setup / hold
     - +0.005 / +0.106
     - +0.082 / +0.115

The per-slice budget was tried in a separate tree of the top's clock and
slice settings, on the partition of 25e1589 at 4 threads, in about 20
builds. Without the outputs' extra hold repair the pixel outputs read 0.115
to 0.138 ns of flat hold on one build and 0.041 to 0.058 ns on the next,
depending on where the slices sat against the flat reference, and hold
repair on the global routes took three ready input buffers from buf_16 to
buf_1 (ready paths -0.27 to -0.53 ns). Its last form gave each slice a
clock branch of its own (a root buffer on the deepest tree net that the
slices share, then per slice a chain of delay buffers, a driver and leaves
in the slice's region), moved each slice to an offset from the partitions'
mean register after routing, held the ready trees at their placement sizes
and put a buffer at pixel outputs with little hold. It met the port aims
(flat outputs +0.206 ns, ready +0.078 ns, port hold at least +0.105 ns,
sign-off of ``ldc_top_170`` +0.156/+0.110 ns) but failed the margin check
(tree gap +0.321/0.30 ns), and a change of 0.01 ns in the AXI outputs' extra
hold left the slices 0.02 to 0.05 ns off their offsets and the ready ports
at -0.033 ns flat. It was not kept; the release takes the hold floor of
-0.20 ns and the AXI outputs' 0.06 ns above instead.

CI
--

CI's flow check timed both corners on the nominal extraction. It now times
the slow corner on the maximum RC extraction and the fast corner on the
minimum RC one, and names the worst endpoint. On release 1.6's top it reads
+0.005 ns (the nominal extraction gave +0.020), since it runs in sign-off's
timer; with the slow extraction's capacitance at 1.30 it fails (-0.029 ns).
The -0.015 ns that the margin check reads is the layout tool's output
reading above, and the margin check's bound rule fails on it.

What failed or was not checked
------------------------------

- Three of the partition's five SRAMs land 0.033 to 0.043 ns off their aim,
  outside 0.03 ns. The step between a buffer ahead of the SRAM clock buffer
  and none is 0.12 ns, and the sizes move the advance by 0.02 to 0.06 ns.
- The top's new wire fit is not in use (above).
- The cause of release 1.6's 109 route violations was not shown.
- The per-slice budget and the slices' clock branches in cells met the
  port aims once but failed the tree stage's margin, and a setting 0.01 ns
  apart took the ready ports from +0.078 to -0.033 ns flat, so they were
  not kept. The ready windows
  stay narrow: the layouts built on the new top fit lost 0.2 to 0.3 ns
  there.
