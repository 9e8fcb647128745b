Top: hold at the pixel boundary
===============================

Flat timing of the first whole sign-off passed, but its worst hold at the
fast corner, +0.018 ns, ran from ``pix3_ready`` into its output slice, below
the 0.10 ns that the flow keeps as hold margin. On an earlier route, before
the top's grid halo, the same check read +0.096 ns.

.. code-block:: text

   0.841   0.841 ^ input external delay
   0.004   0.845 ^ pix3_ready (in)
   ...
           1.034   data arrival time
   1.061   1.061   clock network delay (propagated)
           1.016   data required time
           0.018   slack (MET)

The port budgets count from the mean clock arrival of the registers. The flow
and the sign-off command time the top with the partitions as macros, so their
mean is over the top's own registers. Flat timing has every register, and the
partitions' registers clock earlier than the top's. We measured the means on
the signed-off layout with the flat netlists and the OpenRCX extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - all registers
     - top's own (3,110)
     - partitions' (18,284)
     - output slice flop
   * - fast
     - 0.960 ns
     - 1.017 ns
     - 0.950 ns
     - 0.997 ns
   * - slow
     - 2.101 ns
     - 2.194 ns
     - 2.085 ns
     - 2.175 ns

Flat timing therefore launches the port inputs 0.057 ns earlier at the fast
corner than the flow repairs them for. The flow had already given the core
outputs 0.15 ns of extra hold for the same reason, but not the inputs, so
the input paths kept only what the repair left above its margin. The halo
change gave a new placement and tree of the top, and with them another such
remainder. The layout from before the halo change was not rebuilt, so the
slice's placement and tree latency there were not compared path by path.

The first fix repaired the core inputs (AXI, pixel, core scan inputs and
``core_rst_n``) against 0.15 ns more hold than sign-off asks, as the outputs
already were. That route met the pixel inputs but failed flat timing in shift
mode: ``core_rst_n`` into the core reset synchronizer missed removal by
0.089 ns (fast) and 0.053 ns (slow). The functional constraints make the
reset ports false paths for hold, since in that mode they reach only
synchronizers, and the flow had inherited that. The shift mode times them, so
the flow now keeps their hold check.

The route after that passed flat timing, but the margin check failed: the
extraction read 0.353 ns under the placement's setup estimate, against a
margin of 0.30 ns. The worst extracted path ran from ``pix0_ready`` into its
output slice, through the hold repair's delay cell (0.364 ns) on the ready's
trunk, which placement cannot foresee. Each ready fans out to a whole slice,
so its hold delay is also setup delay on a path with 35% of the period
inside. The same run's top sign-off failed DRC once (M5.e, below). With a
placement margin of 0.40 ns the next route read a gap of 0.401 ns and flat
setup of +0.038 ns, so the extra input hold was too much. On that route the
top's registers clocked 0.017 ns before the chip's mean at the fast corner,
where the first layout had them 0.057 ns after it. The inputs now get 0.08 ns
of extra hold, which covers that spread, and the outputs keep 0.15 ns.

Flat timing at each step, worst of all paths and of the port paths
(``make flat-timing`` and ``make margin-check``, THREADS=8):

.. list-table::
   :header-rows: 1

   * - route
     - flat setup, slow (func)
     - boundary hold, fast (func / shift)
     - placement gap (margin)
   * - first whole sign-off
     - +0.306
     - +0.018 / +0.018, FAIL
     - -0.137 (0.30)
   * - inputs at 0.15 ns
     - +0.184
     - +0.112 / -0.089, FAIL
     -
   * - inputs at 0.15 ns, reset timed
     - +0.136
     - +0.118 / +0.106
     - -0.353 (0.30), FAIL
   * - the same, placement margin 0.40 ns
     - +0.038
     - +0.129 / +0.110
     - -0.401 (0.40), FAIL
   * - inputs at 0.08 ns
     - +0.303
     - +0.123 / +0.104
     - -0.235 (0.40)

The worst boundary hold is now ``scan_in[7]`` in func and ``cfg_rst_n`` in
shift, both on ``cfg_clk``, whose registers are all in the top, so their
reference does not move. The core inputs hold +0.23 to +0.26 ns on the
route with 0.15 ns, which the probe session measured directly.

Partition obstructions and M5.e
-------------------------------

The top's sign-off DRC on the route with the reset timed found one M5.e
marker (0.22 um where 0.24 um is needed beside wide metal) at (37.21,
1426.09), 17.16 um inside ``u_cam0``. A top net ran on Metal5 beside the
partition's obstruction there. The abstract writes each merged obstruction as
rectangles, and the one next to the wire was a 0.06 um sliver of a 3.22 um
wide shape, so the router kept the 0.21 um of narrow metal. The abstract now
gives every obstruction on Metal1 to Metal5 a design-rule width of 10 um, the
widest row of those layers' spacing tables, so the router keeps the wide
spacing from all of them.
