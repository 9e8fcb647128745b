Cycle model: fill credit in the read loop
=========================================

The first cycle model (``python3 model/cycle.py``) followed the first plan, in
which the fetch took a camera's fill credit when it issued a span pair. At
LANES = 2 and a 48-cycle slave the slowest crop, camera 0 at the centre, ran
at 406 permille a lane, with the AXI port only 49% busy. At 100 cycles it fell
to 251.

Each camera's 16 credits covered two span pairs, and each credit came back
only after the AXI latency, the beat, the fill FIFO and a bank write, about 70
cycles. That allows about 0.23 fill pairs a cycle a camera, while camera 0's
window ratio of 1.61 asks for more. The latency sat inside the credit loop.

The fix moved the credit to the fill unit, which now takes one when it sends a
pair. The loop is about six cycles, and the return store alone bounds the
reads in flight. The partition side did not change.

.. list-table::
   :header-rows: 1

   * - LANES = 2, crop
     - camera 0
     - camera 1
     - camera 2
     - camera 3
     - port load
   * - credit at read issue, 48 cycles
     - 406
     - 813
     - 559
     - 505
     - 49%
   * - credit at fill, 48 cycles
     - 607
     - 858
     - 771
     - 697
     - 77%
   * - credit at fill, 100 cycles
     - 608
     - 857
     - 771
     - 697
     - 77%

What limits camera 0 now is the banks: of 13,495 cycles for 8,192 groups,
about 2,392 are conflicts between the two lanes and 2,898 are high-water
stops for fill. The margin over 600 is small, and any loss of bank cycles in
the RTL would show in the workload run first.
