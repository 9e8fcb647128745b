Partition: supply current of the em-check
=========================================

The em-check of the release 1.3 run read the partition's worst supply
current as 19.1% of the LEF's limit, on a VSS Metal1 rail in the channel
between the bank strips, where release 1.2 read 12.9%, and the partition's
power as 92.0 mW against 83.5 mW. Both lines come from the runs' own checks:

.. code-block:: text

   release 1.2 run (e53cfdf), own checks
   PASS  em-check ldc_cam: power 83.5 mW, drop VDD 0.19% VSS 0.19% (limit 2.0%), worst current 12.9% of the limit (VDD Metal1)
   release 1.3 run (2170057), own checks
   PASS  em-check ldc_cam: power 92.0 mW, drop VDD 0.20% VSS 0.23% (limit 2.0%), worst current 19.1% of the limit (VSS Metal1)

The check's power is not the workload's. Its session takes the timer's
default activity, 0.1 transitions per clock period at the inputs carried
through the logic, at the slow corner (layout checks, Supply currents and
drop), and the run record of release 1.3 (Checks) is wrong where it calls
it the workload's. Both rises come from that estimate. The same registers on the
same workload draw the same power in sign-off, and the estimate moved
because synthesis built the datapath from other gates.

Where the current is drawn
--------------------------

In release 1.3 the worst piece is the VSS rail at y = 343.98 um under the
strap at x = 1199.6 um, 64 um below bank 1, with 0.0842 mA against the
0.44 mA of a 0.44 um rail. The VDD rail one row lower (y = 340.20 um) reads
18.6% under its strap at x = 1101.4 um. The check's grid has its Metal1
nodes at the via stacks, so a piece carries the current of the cells on the
two rows beside its rail within about one strap pitch (65.6 um). Over every
strap of that rail the current up the stack follows the estimated power of
those cells (correlation 0.96). From x = 1035.8 to 1232.6 um, three pitches,
the two rows of the rail hold 83 cells with 566 uW in the estimate. Release
1.2 had 50 cells and 148 uW there. We traced each cell's fan-out to its
registers:

.. list-table::
   :header-rows: 1

   * - cells on rail y = 343.98 um, x = 1035.8 to 1232.6 um (release 1.3)
     - cells
     - estimate, uW
     - workload, uW
   * - lane 0's weight product (``c5_weight_0``), logic and one register
     - 28
     - 235
     - 11
   * - repair buffers from lane 0's ``result`` to the output FIFO (eight
       of ``load_slew7110`` to ``7119``, and an inverter)
     - 9
     - 167
     - 56
   * - lane 0's other weights (``c5_weights``), logic and one register
     - 21
     - 105
     - 13
   * - clock tree (``clkbuf_3_3__f_core_clk``, a BUF16, and one more)
     - 2
     - 30
     - 39
   * - spare module ``spare_08``
     - 7
     - 7
     - 7
   * - other logic and buffers
     - 16
     - 21
     - 7

The workload column is sign-off's (``power/instances.tsv``, typical corner).
Release 1.2's worst piece, on the VDD rail at y = 302.40 um under the strap at
x = 970.2 um, was drawn by the same product. Two ``c5_weight_0`` registers
and three of their gates gave 144 of the 180 uW in that pitch (32 uW on the
workload). In release 1.3 the product lies further east and shares its
rows with eight of the ten buffers on lane 0's result. Release 1.2 had six
such buffers, on the rows at y = 355 and 363 um.

What changed
------------

Of the 4,566 registers that both releases share, the estimate rose from
29.61 to 32.89 mW while sign-off's workload figure went from 23.08 to
23.03 mW. The default activity on the datapath is far above the workload's,
and it grew. The D pin of ``g_lane[0].u_lane.c5_weight_0[10]`` reads
2.18e9 transitions a second in release 1.2 and 3.36e9 in release 1.3, or 14
and 22 a clock cycle, where the workload gives it 5.68e6 (0.04 a cycle) in
both. Zero-delay propagation adds up densities through the product's XOR
trees, and by how much depends on the gates that synthesis chose. The
partition's RTL, constraints, synthesis script and synthesis version are the
same in both releases. The technology set-up differs only in the wire R and
C of the pooled fit (layout flow, Technology set-up), which synthesis reads,
and the netlist came out with 26,966 cells instead of 26,820 (127 more
NAND2, 61 more O21AI, 53 fewer XNOR2, 51 fewer A21O and others).

The spares draw 0.32 mW of the estimate, all in their 72 flops (the gates'
inputs are tied), and 0.49 mW on the workload. The second route of the
pooled fit is release 1.2's netlist laid out with 38 spare modules. The
em-check's session on it, run from its DEF and extraction, reads 83.8 mW and
14.8%. Its worst piece is on the VSS rail at y = 759.78 um under the strap at
x = 1199.6 um, under three repair inverters on the tile buffer's read data
to banks 1 and 3, and release 1.2 had its second worst VSS piece there
(0.0515 mA). The spares thus add about 0.3 mW, and the worst piece moves
with placement. The step from 14.8% to 19.1% came with the new netlist.

With the workload's activity in the same session (sign-off's annotation of
each run, which set every pin off the clock network), power reads 32.7 and
33.0 mW at the slow corner, and the worst current 5.9% (VDD Metal1) and 7.2%
(VSS Metal1). Both worst pieces lie under the root clock buffer
``clkbuf_0_core_clk``, and the channel rail at y = 343.98 um carries
0.0172 mA (3.9%).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2 netlist with spares
     - release 1.3
   * - em-check power, default activity, slow
     - 83.5 mW
     - 83.8 mW
     - 92.0 mW
   * - registers without spares / logic and repair buffers / clock tree /
       SRAMs / spares, same estimate
     - 29.61 / 33.75 / 6.16 / 14.00 / 0 mW
     - 29.47 / 33.60 / 6.46 / 13.94 / 0.32 mW
     - 32.89 / 38.70 / 6.14 / 13.99 / 0.32 mW
   * - em-check worst current, default activity
     - 12.9% (VDD Metal1, y = 302.40 um)
     - 14.8% (VSS Metal1, y = 759.78 um)
     - 19.1% (VSS Metal1, y = 343.98 um)
   * - em-check session with the workload's activity, power and worst current
     - 32.7 mW, 5.9% (VDD Metal1)
     -
     - 33.0 mW, 7.2% (VSS Metal1)
   * - sign-off power on the workload, typical
     - 48.72 mW
     -
     - 49.39 mW
   * - sign-off's registers / logic / clock tree and gates / spares, workload
     - 23.08 / 5.78 / 7.40 / 0 mW
     -
     - 23.03 / 5.67 / 7.75 / 0.49 mW
   * - sign-off's largest Metal1 current, VDD / VSS (``ir/NET.current.csv``)
     - 0.0510 / 0.0506 mA
     -
     - 0.0461 / 0.0548 mA
   * - sign-off static drop, VSS
     - 0.0665%
     -
     - 0.0666%

Sign-off's lines, from each run's ``build/signoff/ldc_cam/report.json``:

.. code-block:: text

   release 1.2   power  total    48.72 mW on the run test=workload, mode func, corner typ_1p20V_25C
   release 1.2   ir     drop/VSS 0.0665 % (at most 2), 0.798 mV at clkbuf_4_2_0_core_clk (433.877, 555.357)
   release 1.3   power  total    49.39 mW on the run test=workload, mode func, corner typ_1p20V_25C
   release 1.3   ir     drop/VSS 0.066583 % (at most 2), 0.799 mV at clkbuf_7_77__f_core_clk (1361.46, 578.034)

The rise is therefore not a fault of the design, and the base layers need
no change for it. What stays open is the check itself. Its figure follows a
vectorless estimate that moves with the netlist's structure and the
placement (12.9%, 14.8% and 19.1% here), so its trend from one release to the
next says little. If the em-check read the workload's activity from the
partition's sign-off run, as in the session above, it would judge the
currents that the workload draws.

What was not checked
--------------------

The em-check's tables were rebuilt from the release runs' own current and
shape files and gave the recorded lines. The power per instance, the
activities and the workload session were scratch sessions in the layout
tool on the release runs' databases and extractions, and they reproduced
the runs' totals (83.513 and 92.045 mW). The workload session sources
sign-off's activity annotation and is no part of ``make signoff``. Release
1.2's partition files are the same in both of its release runs (58c462b and
e53cfdf).

The second route of the fit was laid out before the spare stage's last
changes (38 modules, not 36), so it stands for the spares only roughly. The
power of the synthesized netlists alone, before layout, was tried, but the
default activity gave their datapath registers no transitions, so it could
not separate synthesis from layout. The netlists were compared by cell
counts, not gate by gate in the product. No sign-off run, layout change or
rebuild was made. The check's coarse grid was not compared piece by piece
with the finer grid of sign-off's current files, which sign-off does not
judge, and neither looks at contacts or the cells' own metal.
