Partition: outline and the openings beside the bank strip
=========================================================

The first full run of ``ldc_cam`` kept the plan's width of 1330.08 um and
grew the height to 1062.18 um to hold 62% with the scan flops. Everything
between the north region and the lane channel passes through the openings
beside the upper bank strip, which were 132.16 um. At placement 295 nets
crossed there against 331 upright tracks after the global router's
adjustment, and global route went over capacity on 253 gcell edges in the
opening (254 over the whole die). Detailed routing still closed with no
violation, at +0.153 ns setup and +0.069 ns hold.

The floorplan now derives the outline from the measured area at 62% and
1.4:1. The same netlist gives 1380.48 x 986.58 um and 182.56 um of opening.

.. list-table::
   :header-rows: 1

   * - figure
     - 1330.08 x 1062.18
     - 1380.48 x 986.58
   * - nets crossing the upper strip
     - 287
     - 327
   * - upright tracks after adjustment
     - 331
     - 457
   * - global route overflow, whole die (edges)
     - 254
     - 8
   * - global route overflow in the opening (edges)
     - 253
     - 3
   * - setup after detailed route (ns)
     - +0.153
     - +0.205
   * - hold after detailed route (ns)
     - +0.069
     - +0.101

The first route also missed hold by 9 ps at ``u_bank3`` ``A_DIN[40]`` before
the router's own repair. The route stage now repairs hold on the extracted
wires and routes again (12 buffers). Static drop in the final run is 0.22% on
VDD and 0.28% on VSS against the partition's 2.0%.
