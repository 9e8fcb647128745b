First whole sign-off of both levels
===================================

These are the first runs of ``make signoff``, which rebuilds both levels to
GDS and runs the sign-off command on ``ldc_cam`` and then on ``ldc_top``,
followed by the project's own checks. The layouts did not change between
the second and the third run: only the RTL checks, the top's configuration
and the GDS merge did.

Gate-level runs from a random start
-----------------------------------

The gate-level sign-off runs start every flop from random values. A reset
net that starts low carries no falling edge, so the flops behind the inner
reset stages clear only at the first ``core_clk`` edge. The RTL checks of the
top fired on that edge in 36 of 48 partition-level runs, and once they were
disabled in reset, the bench's own check of ``axi_arvalid`` during reset
fired on the same edge. At the top, where the partitions run as RTL,
``cam_out``'s checks did the same in 12 of 24 runs. Every RTL check is now
concurrent, disabled in reset and starts one edge late, and the bench judges
the outputs at power-up from the first edge of each clock.

Wire estimates
--------------

The placement estimate had one R of 3.2e-3 kohm/um from a least-squares fit
over all nets, which the vias of short nets dominate. On nets over 100 um it
read 1.57 (partition) and 2.44 (top) times the extraction, and the top's
TopMetal1 C read 12.8% low. Each level now has its own fit, made from one
route by scaling each layer's R and C to the median of the long nets that it
carries, and judged on the next route.

.. list-table::
   :header-rows: 1

   * - median estimate / extraction, nets over 100 um
     - before
     - after
   * - placement R, partition
     - 1.570
     - 0.944
   * - placement R, top
     - 2.439
     - 0.967
   * - worst layer C, partition
     - 0.932 (Metal4)
     - 1.063 (Metal1)
   * - worst layer C, top
     - 0.872 (TopMetal1)
     - 1.064 (Metal1)

The top then needed three changes. Its placement and tree stages are timed
on ideal and then partition-delayed clocks, and global route read 0.39 ns
worse than the tree on the partitions' long output nets, so both stages now
repair with 0.30 ns of setup margin. At the fast corner the partitions'
registers clock up to 0.25 ns after the top's own, and flat timing, which
takes the port reference among all the registers, missed hold by 0.078 ns
on the AXI and pixel outputs; the flow now repairs those outputs against
0.15 ns more hold than sign-off asks. A band Metal4 strap's via stack at a
partition's edge landed on TopMetal1 1.57 um from the partition's VDD pin,
the router's one violation, and the partition's macro grid now keeps a 2 um
halo.

The top's GDS
-------------

The first whole run of the top failed LVS with "1 macros differ from their
own GDS files: ldc_cam". The GDS merge had passed the partition's LEF and
layout by relative paths, which the layout reader takes from the DEF's
folder, so the four partitions were empty cells with only a warning in the
log. The paths are now absolute and the merge stops on an empty placed
master. The top's GDS grew from 26.7 to 69.6 MB.

Results
-------

The third run (``make signoff RECORD=1 THREADS=8``, at the commit that
adopted it) gave these verdicts, excerpted from its log:

.. code-block:: text

    SIGNOFF PASS ldc_cam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 797 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 961 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ldc_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ldc_cam
     - ldc_top
   * - stage reached
     - GDS, signed off
     - GDS, open on mutants
   * - setup WNS, slow corner (ns)
     - +0.324
     - +0.358
   * - TNS (ns)
     - 0
     - 0
   * - hold WNS, fast corner (ns)
     - +0.104
     - +0.082
   * - DRC violations
     - 0
     - 0
   * - static IR drop
     - 0.07%
     - 0.13%
   * - die (um)
     - 1379.52 x 986.58
     - 2819.52 x 2328.48
   * - cells
     - 26,820 synthesized, 32,616 placed
     - 14,541 synthesized, 19,693 placed
   * - power, bench workload
     - 48.7 mW
     - 237.2 mW with the four partitions

The top's own checks passed on the same layouts. Flat timing of the top with
the partitions' netlists and extraction gave +0.306 ns setup at the slow
corner and +0.018 ns hold at the fast one, on the path from ``pix3_ready``
into its output slice. That hold margin is thin, and it was +0.096 ns on the
route before the grid halo.

Unchecked or open: the mutation check of the top (25 of 30, bar 26; the
survivors changed no output or figure of any run, see the pending row),
layer density, the insides of the kit's SRAMs, and 171 of 14,794 compare
points of the partition's RTL check, which rest on random cycles. The first
run of the top (before the RTL check fix and the GDS merge fix) failed
gatesim, structure and LVS, as described above; its DRC passed on a GDS
whose partitions were empty, so that pass did not count.
