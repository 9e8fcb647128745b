Top: first route on the partition views
=======================================

The first abstract of the partition blocked the whole of TopMetal1 over it,
so the south partitions' signals had no way over the north ones, and global
route reported about 300% congestion. The abstract now leaves TopMetal1 open
but for the partition's supply straps.

With the middle channel's rows open during clock-tree building, the tree
builder put branch points in the channel and fed band registers through
them. One return-buffer SRAM's clock reached 4.3 ns at global route against
2.45 ns at its registers. The channel rows, which carry the antenna diodes of
the south partitions' inputs, now stay blocked until global route.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - band utilization
     - setup, slow
     - hold, fast
   * - placement
     - 17,992
     - 66.6%
     - +0.152
     - -0.627 (repaired from the tree on)
   * - clock tree
     - 18,947
     -
     - -0.134
     - +0.100
   * - global route
     - 20,427
     - 70.2%
     - +0.016
     - +0.096
   * - detailed route
     - 20,443
     - 70.2%
     - +0.065
     - +0.102

Global route ends over its adjusted capacity on 354 gcell edges, all with
free physical tracks, and detailed routing ends with no violation and no
antenna fault. Clock arrival at the slow corner is 2.66 to 2.75 ns at the
band's registers and 2.48 to 2.81 ns at the partitions' registers (pin plus
their own tree). Static drop is 0.23% on VDD and 0.19% on VSS against the
top's 1.0%. Shift mode has 14.6 ns of setup slack and the same hold.
