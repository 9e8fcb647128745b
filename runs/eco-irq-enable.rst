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
