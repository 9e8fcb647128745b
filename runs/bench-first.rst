Bench: first runs on the RTL
============================

The first build of the bench took 11 minutes in Verilator, because every task
call was expanded in place. The host now runs as one process that takes
commands from a queue, and the bench builds in about 20 s.

On the RTL, 11 of the 12 runs then failed on one check: ``axi_rready`` fell
while ``axi_rvalid`` was high (workload: first at cycle 2,450, 8 cycles in the
run). The bench had been written to the first interface page, which promised
that ``axi_rready`` never falls. Under the credit rule of the model record
(credit taken at the fill unit) the skid can fill while one partition waits
for credit, and the interface now says so and bounds it: never more than 64
cycles in a row. The bench counts the cycles (``FIGURE rready_low_cycles``)
and fails only past that bound. Every pixel transfer had matched the model
in all runs, before and after.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - workload
     - pass
     - lane_rate_permille 607, r_util_permille 927, rready_low_cycles 8
   * - latency (100-cycle slave)
     - pass
     - lane_rate_latency100_permille 610
   * - conflict
     - pass
     - lane_rate_conflict_permille 435
   * - the other nine
     - pass
     -

The runs took about 4 s together in Verilator.
