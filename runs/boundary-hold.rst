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

The fix repairs the core inputs (AXI, pixel, core scan inputs and
``core_rst_n``) against 0.15 ns more hold than sign-off asks, as the outputs
already were. A first route with that change met the pixel inputs but
failed flat timing in shift mode: ``core_rst_n`` into the core reset
synchronizer missed removal by 0.089 ns (fast) and 0.053 ns (slow). The
functional constraints make the reset ports false paths for hold, since in
that mode they reach only synchronizers, and the flow had inherited that. The
shift mode times them, so the flow now keeps their hold check. The flat check
now also holds every path from or to a top port to the flow's hold margin.

Flat timing before and after, worst of all paths and of the port paths
(``make flat-timing``, THREADS=8):

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - setup, slow
     - hold, fast
     - boundary hold, fast
   * - first whole sign-off
     - func
     - +0.306
     - +0.018
     - +0.018, FAIL
   * - first whole sign-off
     - shift
     - +15.109
     - +0.018
     - +0.018, FAIL
   * - inputs repaired
     - func
     - +0.184
     - +0.100
     - +0.112
   * - inputs repaired
     - shift
     - +15.012
     - -0.089, FAIL
     - -0.089, FAIL
   * - inputs and reset repaired
     - func
     - +0.136
     - +0.100
     - +0.118
   * - inputs and reset repaired
     - shift
     - +14.848
     - +0.100
     - +0.106

The router reported no violations on either route. The worst boundary
hold is now ``scan_in[7]`` in func and ``cfg_rst_n`` in shift, both on
``cfg_clk``, whose registers are all in the top, so that reference does not
move.
