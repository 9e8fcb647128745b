Interrupt enable ECO on the routed top
======================================

Release 1.4 gives each camera's source errors an interrupt enable of their
own (interface, Registers): IRQ_EN bit 3, SOURCE_ERROR, and STATUS bit 13
raises the camera's interrupt under it instead of under ``IRQ_EN.ERROR``. The
partition keeps its release 1.3 layout. The top is changed in its metal
layers alone, on its routed release 1.3 database, with the spare cells that
release 1.3 placed (plan, Spare cells).

Estimate
--------

The estimate was written before the first ECO layout run, from the release
1.3 routed netlist of the top (``build/ldc_top/final/ldc_top.v`` of the
release 1.3 build) and the synthesis of the patched RTL
(``make eco-synth``), by ``flow/ldc_top_eco/spare_map.py`` (``make
eco-map``), which compares the two netlists by simulated words at every
register, macro input and output port.

Synthesis of the patched top gave 4 registers more, the four
``u_cfg_dec.g_cam[c].irq_enable[3]``, and 5 of the other 11,433 endpoints
changed their function: ``u_cfg_dec.irq`` (D) and the four
``u_cfg_if.response_store[k][3]`` (D), bit 3 of the response FIFO. The change
maps onto spare kinds as follows.

.. list-table::
   :header-rows: 1

   * - part
     - logic
     - spares
   * - IRQ_EN bit 3 of each camera
     - a flop on ``core_clk`` and the decoder's core reset, loaded by a MUX2
       from its own output and write data bit 3, under the camera's IRQ_EN
       write select (the select of bits 0 to 2, which exists as a net)
     - 4 flops, 4 MUX2
   * - SOURCE_ERROR out of the error interrupt
     - the SOURCE_ERROR input of each camera's OR4 of error bits goes to a
       spare tie (rewired, no cell)
     - 4 gate inputs onto one tie
   * - SOURCE_ERROR under IRQ_EN bit 3
     - ``irq`` D = old D or the four terms SOURCE_ERROR and bit 3, as a chain
       of A21OI, NAND2 and NAND2 for each pair of cameras
     - 2 A21OI, 4 NAND2
   * - read-back of bit 3
     - the camera read data of bit 3, ahead of the global/camera choice, or
       the four terms bit 3 and the camera's IRQ_EN read select (the select of
       bit 2's read-back), as the same chain
     - 2 A21OI, 4 NAND2

In all 20 spares: 4 flops, 4 MUX2, 8 NAND2 and 4 A21OI, and no NOR2, INV,
O21AI, XOR2, BUF8 or diode. The decoder's modules 01 to 03 hold 6 flops, 6
MUX2, 6 NAND2 and 3 A21OI, so module 00 (on ``cfg_clk``, whose gates are the
reserve) gives one A21OI and two NAND2. The spares of each gate are picked
nearest the cells that it connects: module 01 gives 5, module 02 gives 7,
module 03 gives 5 and module 00 gives 3. The flops of modules 01 to 03 are
clocked by ``core_clk`` leaves and reset by buffers of the decoder's core
reset, which the script checks by the words of their clock and reset nets.

.. list-table:: Nets that the ECO changes
   :header-rows: 1

   * - nets
     - count
   * - new nets (MUX2 outputs, chain nets)
     - 16
   * - spare tie nets that lose the inputs of used spares, or gain the four
       OR4 inputs
     - 10
   * - outputs of the used flops (scan chain nets that gain loads)
     - 4
   * - SOURCE_ERROR nets (lose the OR4 input, gain a chain input)
     - 4
   * - IRQ_EN write selects and read selects, write data bit 3 (gain loads)
     - 10
   * - nets where the chains join (``irq`` D and camera read data bit 3)
     - 2
   * - all
     - 46

None of the 46 nets has a wire above Metal4 in release 1.3. Write data bit 3
has two nets of the same function, one of them with Metal5 wires, and the
script takes the one without. The new connections run about 5.2 mm in all
(Manhattan, cell to cell) over the decoder's corner of the band, which we
expect Metal2 to Metal4 to take. So the new routes use Metal1 to Metal4,
and Metal5, TopMetal1 and TopMetal2 with their vias (Via4, TopVia1, TopVia2)
are kept. Every other net is held as it is, so the nets rerouted are the 46
above.

What the ECO used
-----------------

``make eco`` on the release 1.3 build at 8 threads made 66 connections: the
20 spares as estimated, the four OR4 inputs moved to ``spare_02_tie_2``, and
the 16 new nets. The script picked the nets that the estimate describes
(``flow/ldc_top_eco/spare_map.py``, ``make eco-map``):

.. list-table::
   :header-rows: 1

   * - part
     - spares
     - nets it reads
   * - IRQ_EN bit 3, cameras 0 to 3
     - flops ``spare_02_sdfrbpq_1_0``, ``spare_02_sdfrbpq_1_1``,
       ``spare_01_sdfrbpq_1_0``, ``spare_03_sdfrbpq_1_0``, each with the
       MUX2 of its module
     - write selects ``_10392_``, ``_10477_``, ``_10542_`` (inverted, so the
       flop's output goes to A1) and ``_10606_``; write data bit 3 on
       ``net2638`` and ``net2637``, two buffered copies with no Metal5 wire,
       each at 8 loads at most
   * - SOURCE_ERROR out of the error interrupt
     - ``spare_02_tie_2``
     - the D inputs of ``_23155_``, ``_23157_``, ``_23160_``, ``_23162_``
   * - interrupt join at ``_11808_`` (``u_cfg_dec.irq`` D)
     - ``spare_03_a21oi_1_0``, ``spare_01_nand2_1_1``,
       ``spare_03_nand2_1_0``, ``spare_00_a21oi_1_0``,
       ``spare_00_nand2_1_0``, ``spare_00_nand2_1_1``
     - the four SOURCE_ERROR flops and the new flops
   * - read-back join at ``_09630_`` (camera read data bit 3)
     - ``spare_02_a21oi_1_0``, ``spare_02_nand2_1_0``,
       ``spare_02_nand2_1_1``, ``spare_01_a21oi_1_0``,
       ``spare_03_nand2_1_1``, ``spare_01_nand2_1_0``
     - read selects ``_09564_``, ``_09561_``, ``_09562_``, ``_09565_`` and
       the new flops

The chains cross between modules because each module has one A21OI: the
script tried both orders of the two joins and kept the one with the shorter
wire (5.2 mm, Manhattan, cell to cell). The first mapping put three write-data
loads on ``net2638``, which sign-off's electrical check failed at 9 loads
against the Liberty limit of 8; the mapping now keeps every net at 8.

Against the estimate:

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - used
   * - spares
     - 4 flops, 4 MUX2, 8 NAND2, 4 A21OI
     - the same
   * - modules
     - 01 to 03, module 00 as the reserve
     - 01: 5, 02: 7, 03: 5, 00: 3 (one A21OI, two NAND2)
   * - nets rerouted
     - 46
     - 47: the 46 and ``net5719``
   * - layers with new wires
     - Metal1 to Metal4
     - Metal1 to Metal4 (Metal5 wire length 449,765.82 um before and after)

The route stage held every other net. Its first round left one Metal2
spacing violation at (566.3, 2096.0) um between ``net5719``, a held net
beside module 03, and ``spare_02_sdfrbpq_1_0_scan_Q``, which the router could
not clear in 26 rounds with ``net5719`` fixed. The stage released
``net5719`` and routed again; the second round was clean. No other net
changed: the final DEF differs from release 1.3's in the NETS entries of those
47 nets alone, and its components, special nets, pins and vias are the same.

.. image:: eco-irq-enable.png
   :width: 720

The picture (``make eco-picture``) shows the decoder's corner of the band
with only the cells on the changed nets and the used spares drawn, and the 47
nets' routes; the kit's return-buffer SRAM stands at the top right.

Frozen check and goals
----------------------

Sign-off's frozen check compares the final DEF with the release 1.3 routed
top (``build/ldc_top/final/ldc_top.def``, which make rebuilds from the
release 1.3 sources) and keeps the base layers (every cell, fill included,
in its place), the pins, the pin order, the outline and the layers Metal5,
Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2. All ten items passed with 0
changes, and the figures met the ECO's goals: cells added, removed, resized
and moved 0 (goal 0 each) and nets rerouted 47 (goal at most 50, the 46 of
the estimate and up to 4 that the route stage may release).

Endpoints
---------

``make eco-endpoints`` times the nine endpoints that the ECO changed or made
on the extraction of one corner a session, with the flow's constraints. The
same script on the release 1.3 layout gives the slack of the five endpoints
that existed there (the spare flops' inputs were tied, so they had none).

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow, 1.3 -> 1.4
     - setup, fast, 1.3 -> 1.4
     - hold, fast, 1.4
   * - ``u_cfg_if.response_store[0..3][3]`` D (read-back bit 3)
     - +1.993 -> +0.926 ns (worst of the four)
     - +4.619 -> +4.228 ns
     - +0.241 ns
   * - ``u_cfg_dec.irq`` D
     - +3.611 -> +1.812 ns
     - +5.255 -> +4.626 ns
     - +0.347 ns
   * - the four new flops' D
     - +3.368 ns and more
     - +5.296 ns and more
     - +0.329 ns and more

The read-back lost 1.07 ns at slow, twice the 0.5 ns that the plan gives a
fix's wire (plan, Spare cells): its chain crosses from module 02 to modules
01 and 03 and back, because each module holds one A21OI. Its seven nets run
about 760 um of routed wire from 1x drivers (the term of module 03's NAND2
alone 434 um), between the camera data's OR2 at x = 348 um and the response
register's AND-OR gate beside it. It keeps 0.926 ns, more than the
top's worst path (+0.294 ns). Hold needed no spare buffer.

Sign-off
--------

The ECO's generated figures come from the release run (``make signoff
THREADS=8 RECORD=1 RELEASE=1`` on a fresh clone, run record Release 1.4),
against the release 1.3 release run:

.. Generated by scripts/release_figures.py from build/signoff/{ldc_cam,ldc_top_eco}{,.release}/report.json. Do not edit.
   RELEASE_1_3 is the checkout of release 1.3's release run. Command, in the run's checkout:
   scripts/release_figures.py --run 0d69534 --tables slack,against --before RELEASE_1_3/build/signoff --before-run 'release 1.3' --before-level ldc_top_eco=ldc_top ldc_cam ldc_top_eco

.. list-table:: Slack in ns of the release runs, run 0d69534
   :header-rows: 1

   * - level, mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - ldc_cam, func
     - +0.276
     - +2.063
     - +2.857
     - +0.306
     - +0.179
     - +0.092
   * - ldc_cam, shift
     - +12.071
     - +13.553
     - +14.362
     - +0.306
     - +0.179
     - +0.092
   * - ldc_top_eco, func
     - +0.294
     - +0.971
     - +1.351
     - +0.357
     - +0.181
     - +0.097
   * - ldc_top_eco, shift
     - +14.734
     - +16.718
     - +17.804
     - +0.357
     - +0.181
     - +0.097

The sign-off command's setup figure is the least slack of its setup, recovery
and output setup checks, and its hold figure the least of hold, removal and
output hold. The figures set by another check than setup or hold are:

- ldc_cam shift setup at slow: recovery, ``core_rst_n to u_tile.row_word[6]$_DFFE_PP0P_/RESET_B``
- ldc_cam shift setup at typ: recovery, ``core_rst_n to u_tile.row_word[6]$_DFFE_PP0P_/RESET_B``
- ldc_cam shift setup at fast: recovery, ``core_rst_n to u_tile.word[6]$_DFFE_PP0P_/RESET_B``

.. list-table:: release 1.3 against 0d69534, release runs, slack in ns at slow / typ / fast
   :header-rows: 1

   * - figure
     - release 1.3
     - 0d69534
   * - ldc_cam, func setup
     - +0.276 / +2.063 / +2.857
     - +0.276 / +2.063 / +2.857
   * - ldc_cam, func hold
     - +0.306 / +0.179 / +0.092
     - +0.306 / +0.179 / +0.092
   * - ldc_cam, shift setup
     - +12.071 / +13.553 / +14.362
     - +12.071 / +13.553 / +14.362
   * - ldc_cam, shift hold
     - +0.306 / +0.179 / +0.092
     - +0.306 / +0.179 / +0.092
   * - ldc_cam, cells after synthesis
     - 26,966
     - 26,966
   * - ldc_cam, cells placed and routed
     - 33,316
     - 33,316
   * - ldc_cam, power on the workload, typical (mW)
     - 49.4
     - 49.4
   * - ldc_cam, IR drop, worst supply
     - 0.07% (0.80 mV)
     - 0.07% (0.80 mV)
   * - ldc_cam, DRC markers, router violations
     - 0, 0
     - 0, 0
   * - ldc_cam, verdict of the release run
     - PASS
     - PASS
   * - ldc_top_eco (ldc_top), func setup
     - +0.297 / +0.972 / +1.352
     - +0.294 / +0.971 / +1.351
   * - ldc_top_eco (ldc_top), func hold
     - +0.357 / +0.181 / +0.097
     - +0.357 / +0.181 / +0.097
   * - ldc_top_eco (ldc_top), shift setup
     - +14.732 / +16.719 / +17.805
     - +14.734 / +16.718 / +17.804
   * - ldc_top_eco (ldc_top), shift hold
     - +0.357 / +0.181 / +0.097
     - +0.357 / +0.181 / +0.097
   * - ldc_top_eco (ldc_top), cells after synthesis
     - 14,732
     - 14,785
   * - ldc_top_eco (ldc_top), cells placed and routed
     - 21,173
     - 21,173
   * - ldc_top_eco (ldc_top), power on the workload, typical (mW)
     - 241.5
     - 241.5
   * - ldc_top_eco (ldc_top), IR drop, worst supply
     - 0.16% (1.88 mV)
     - 0.16% (1.88 mV)
   * - ldc_top_eco (ldc_top), DRC markers, router violations
     - 0, 0
     - 0, 0
   * - ldc_top_eco (ldc_top), verdict of the release run
     - PASS
     - PASS

.. End of the generated figures.

The ECO's top lost 0.003 ns of setup at slow on its worst path, the pixel
port path ``pix0_ready`` into the first output slice, because the four used
spare flops now count among the registers whose mean clock arrival times the
ports (2.1759 to 2.1790 ns at slow). Flat timing of the chip at the RC
corners gave setup +0.107 / +0.822 / +1.227 ns at slow, typical and fast
(release 1.3: +0.108 / +0.816 / +1.226 ns), hold +0.076 ns at fast inside a
partition and +0.112 ns on port paths, as before. Sign-off's DRC (with the
extra rules in the whole run) and the router found 0 violations, LVS passed
11 of 11 items, sign-off's antenna check passed, and the stricter antenna
deck found no marker in the ECO's GDS. The own checks and the hand-off
passed on the ECO's layout (run record, Release 1.4).

Bench
-----

The bench's changes (``eco/bench.patch``) were written from the interface
(Registers, Source errors and Resets) and the review rows, without the RTL
patch as a source; their hand-made mutants follow the interface's rule. ``+test=irq_source`` runs
each camera alone on the errors case with its own IRQ_EN pattern while the
idle cameras' enables include SOURCE_ERROR, so a wrong camera shows:

- IRQ_EN bits 0 to 3 through all 16 values on every camera, each camera on
  another value at the same time, and the read-back of each;
- a source error under IRQ_EN.ERROR alone raises nothing, and under
  IRQ_EN.SOURCE_ERROR it raises the interrupt; a START_BUSY error (bits 8
  to 12) under IRQ_EN.SOURCE_ERROR alone raises nothing; writing 0 to
  STATUS keeps the interrupt and the W1C of SOURCE_ERROR drops it;
- the cases where requests meet: the decoder is made to take its queued
  words on consecutive core cycles, and the error beat is released 6 to 11
  cycles after it restarts, so that a read of AXI_ERRORS just before the
  write shows the beat landing on both sides of the IRQ_EN write (12 points
  before and 12 after) and of the W1C (8 kept, 16 cleared). The W1C followed
  by an IRQ_EN write in the next cycle is exact, with a check that the
  packet FIFO was full (seen failing on a short fill);
- a core reset alone, a configuration reset alone and both while the
  interrupt is pending, each followed by an IRQ_EN read or write in the
  first cycle after the reset ends.

Sign-off takes at most 12 bench runs, so ``irq_source`` also runs at the end
of the errors run. The errors run's interrupt expectations were renewed
(IRQ_EN reads back 0xf, and SOURCE_ERROR is checked under 0x7, no
interrupt, and 0x8, interrupt). ``make eco-bench-check`` shows the
interrupt cases passing on the patched RTL and failing on release 1.3's
(first at the IRQ_EN read-back), and release 1.3's bench failing on the
patched RTL only in its errors run (first at "IRQ_EN all ones"). Every
other release 1.3 run passes unchanged. The power-up runs the synchronizers
from a random start with ``test_mode`` low, and the ECO's gate-level runs
from three random starts and from all ones passed 24 of 24.

Sign-off's mutants caught 26 of 30 (the four survivors of release 1.3) and
20 of 20 in control logic, but none of its draw lies on IRQ_EN bit 3 or the
SOURCE_ERROR term. ``make eco-mutants`` runs the interrupt cases on 14
hand-made mutants of the interrupt enable (bit 3 not reset, not written,
written from bit 2, not read back, read on bit 2; SOURCE_ERROR still under
IRQ_EN.ERROR, gated by IRQ_EN.ERROR, by another camera's enable, another
camera's SOURCE_ERROR, the enable ignored, the term missing, the set pulse
in place of the bit; the W1C ignored; a clear winning over a set): all 14
are caught, the last only by the decoder's assertion.

What the runs found: sign-off's bench first failed the errors run on the
three patched assertions while every check of the bench passed, because
Verilator 5.046 misjudges ``$past`` in a ``1'b1 ##1 (...)`` consequent; the
patch now writes them ``a |=> b``. Sign-off's electrical check failed the
first mapping at 9 loads on ``net2638``, and the first route left one
violation beside ``net5719`` (above).

What was not checked
--------------------

- Two outcomes where requests meet are made to happen but judged only by
  their final state at the ports: whether the new IRQ_EN alone decides at the
  set's own cycle (a one-cycle ``irq`` pulse cannot be told apart at
  ``cfgo_irq``), and whether a set and a clear in one cycle leave the bit
  set, which rests on the decoder's assertion.
- An ``irq`` pulse of one core cycle reaches ``cfgo_irq`` only if a
  ``cfg_clk`` edge falls inside it, so glitches of the interrupt are not
  seen; ``cfgo_irq`` keeping its path and delay is judged by sign-off's
  timing and crossings checks, not cycle by cycle in the bench.
- The meeting sweep's offsets of 6 to 11 cycles suit the 6.45 ns clock; at
  another period the run fails with "did not cross" rather than passing
  untested.
- The mapping script knows the two joins of this change by their endpoints,
  and the read select by the AND-OR gate of bit 2's read-back; another
  change needs its own entries. Its comparison by words is no proof, the
  equivalence check is (``make eco-equivalence``: EQUIVALENT).
