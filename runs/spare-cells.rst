Spare cells
===========

Release 1.3 lays both levels out afresh with the source-error change in the
RTL and spare modules in the base layers (plan, Spare cells). The spare stage
runs after global placement and before the scan stitch, repair and the
clock tree. All figures below are from the release run (run record, Release
1.3) unless a line says otherwise; its layouts are the same files as the
working builds that the commits were measured on.

Plan against layout
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ldc_cam, plan
     - ldc_cam, placed
     - ldc_top, plan
     - ldc_top, placed
   * - modules
     - 32, up to 44 for distance
     - 36 (32 by register share, 4 added for distance)
     - 16, up to 20
     - 16 (none added)
   * - NAND2, NOR2, INV, MUX2, flops
     - 2 each a module
     - 72 each
     - 2 each a module
     - 32 each
   * - A21OI, O21AI, XOR2, BUF8
     - 1 each a module
     - 36 each
     - 1 each a module
     - 16 each
   * - antenna diodes, open
     - none
     - none
     - 1 a module
     - 16
   * - tie cells, at most 8 pins each
     - 4 a module
     - 144
     - 4 a module
     - 64
   * - area with ties
     - 288 um2 a module, at most 1.0 point
     - 10,386 um2, 0.77 points of the core
     - 294 um2 a module, at most 0.9 points
     - 4,703 um2, 0.60 points of the band
   * - utilization of the placed layout (with / without spares)
     - within 62 +- 4%
     - 64.37% / 63.60%
     - within 64 +- 4% of the band
     - 67.34% / 66.73%
   * - worst distance from a register, by kind, through its region
     - 250 um
     - 197 (O21AI) to 215 um (flops)
     - 250 um
     - 219 (NOR2, INV) to 231 um (diode)
   * - spare flops on the scan chains
     - all
     - 72 of 72 (4,638 scan flops on 8 chains)
     - all
     - 32 of 32 (3,352 on 8 chains)

In the partition 11 modules stand in the channel between the bank strips
(ten beside the lanes, one by the mesh stepper at the opening) and 25 north
of the upper strip (11 by the mesh buffer's logic, 13 by the tile control,
one by the output stage). Two of the four added modules sit in the
three-row slot between the upper strip and the mesh buffer, whose registers
were 601 um from the nearest k-means module through the slot, and two at the
west and east ends of the channel beside banks 2 and 3. At the top the
modules follow the band's logic from west to east: one by the configuration
front end with its flops on ``cfg_clk``, three by the configuration decoder,
two by the fetch engine, five by the return buffer, four by the fill
distribution and one by the output slices. Every other module's flops are on
``core_clk``.

The final layouts keep every spare: 648 of 648 and 304 of 304 present with
their master, none moved, turned or unfixed, gate and data inputs on their
own ties, clock, reset and scan enable driven, gate outputs open, flop
outputs only on their chains, and the top's 16 diodes open (``make
BLOCK-check-spares``). The copy made by ``make BLOCK-check-spares-fault``, in
which spare ``spare_00_buf_8_0`` is moved one site, loses its tie and buffers
a register's D input, fails that check at both levels on exactly those three
items (unmoved, inputs, outputs).

What failed on the way
----------------------

- The layout tool takes ``FIRM`` and not ``FIXED`` as a placement state, and
  refuses a connection to a net that is already ``dont_touch`` (its message is
  kept with the tools' notes). The stage fixes its cells as ``FIRM`` and marks
  the tie nets after connecting them.
- On a grid of 10 um the three rows between the upper strip and the mesh
  buffer's keep-out held no grid point, so 15 registers there had no
  distance. The grid is now one row pitch (3.78 um).
- k-means by straight-line distance left the registers in that slot 601 um
  from a module through their region. A module is now added at the furthest
  register while any register is over 230 um away (250 um less 20 um for
  legalisation).
- The stage connected only pins of signal use, and the layout tool reports
  the flops' clock pin as a clock pin, so the 76 spare flops of the first
  layout had no clock. Sign-off's structure check (undriven, 76 pins) and the final spare
  check both failed on it; the stage now connects every pin that is not a
  supply.
- The top's spare flops all took ``core_clk``, since no module's cluster has
  a majority of ``cfg_clk`` registers. A domain of 50 registers or more that
  no module holds now takes the module whose cluster has most of them.
- The partition's wire fit from one release 1.1 route read Metal1 12.0% high
  against the first route with spares, past the 8% of the wire check. The fit
  now pools both routes.
- The first top with spares kept only +0.064 ns at sign-off, from the low
  return-buffer SRAM to ``u_retbuf.even_pair[18]``, which the placer had put
  850 um from its DOUT pin. The capture registers are now held in slots below
  their pins (top layout notes, Return buffer capture registers). One region
  a register overlapped its neighbours and stopped the legaliser on all 96,
  and a last slot of one pin was narrower than a flop; the slots are now at
  least 40 um wide and share the pins evenly.
- Flat timing then failed at slow (-0.027 ns) from ``pix1_ready`` into the
  second output slice, behind hold buffers that placement-stage repair had put
  on the trunk shared with short paths. The top's hold repair now keeps
  0.25 ns of setup slack, and flat setup came to +0.108 ns.
- The partition's gate-level runs failed on the return buffer's new
  source-error assertions from a random start, before reset had acted (see
  the README, Open items). The bench's power-up now clears the reset stages
  through the test bypass.
- A whole sign-off of the top made before the partition's own run checked the
  partition's GDS inside the top, with its SRAMs, and its extra DRC rules ran
  for over 40 minutes; it was stopped. With the partition's passing run
  under ``build/signoff`` the partition is a black box at the top, as the
  release run does it.

Against release 1.2
-------------------

Release 1.2's figures are from its release run (run record, Release 1.2),
with the ECO's top; release 1.3's from this release's run. Slack is in ns
from the sign-off figures of each run's ``report.json``, setup at slow,
typical and fast, hold at fast.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - ldc_cam func setup
     - +0.324 / +1.968 / +2.809
     - +0.276 / +2.063 / +2.857
   * - ldc_cam shift setup
     - +12.922 / +14.077 / +14.696
     - +12.071 / +13.553 / +14.362
   * - ldc_cam hold, both modes (slow / typ / fast)
     - +0.355 / +0.211 / +0.104
     - +0.306 / +0.179 / +0.092
   * - ldc_top func setup
     - +0.279 / +0.960 / +1.326
     - +0.297 / +0.972 / +1.352
   * - ldc_top shift setup
     - +15.114 / +16.971 / +18.030
     - +14.732 / +16.719 / +17.805
   * - ldc_top hold, both modes (slow / typ / fast)
     - +0.385 / +0.225 / +0.123
     - +0.357 / +0.181 / +0.097
   * - flat timing, setup slow / typ / fast
     - +0.142 / +0.895 / +1.267
     - +0.108 / +0.816 / +1.226
   * - flat timing, hold at fast, all paths and port paths
     - +0.087, +0.112
     - +0.076, +0.112
   * - cells after synthesis, ldc_cam / ldc_top
     - 26,820 / 14,750
     - 26,966 / 14,732
   * - cells placed and routed, ldc_cam / ldc_top
     - 32,616 / 20,510
     - 33,316 / 21,173 (648 and 304 spares)
   * - utilization placed, ldc_cam / top band
     - 63.6% / 66.3% (the start's)
     - 64.4% / 67.3% (63.6% / 66.7% without spares)
   * - power on the workload, typical, chip
     - 238.0 mW
     - 241.5 mW (49.4 mW a partition)
   * - IR drop, sign-off / own check, partition
     - 0.07% / 0.19%
     - 0.07% / 0.23%
   * - IR drop, sign-off / own check, top
     - 0.14% / 0.28%
     - 0.16% / 0.24%
   * - DC current, worst share of the LEF limit
     - 12.9% (partition), 12.7% (top)
     - 19.1% (partition, VSS Metal1), 12.2% (top)
   * - DRC (sign-off with extra rules, router)
     - 0 and 0 at both levels
     - 0 and 0 at both levels
   * - LVS
     - clean at both levels
     - clean at both levels
   * - antennas, sign-off and the stricter deck
     - 0 and 0 at both levels
     - 0 and 0 at both levels

The partition's synthesis changed with the new wire fit (the RTL did not),
and its setup at slow lost 0.048 ns and its hold at fast 0.012 ns against
release 1.2; both meet the limits, and the hold is under the flow's own
margin of 0.10 ns (README, Open items). In shift mode the partition's setup
at slow lost 0.851 ns and the top's 0.382 ns. Both stay over 12 ns on the
40 ns shift clock, and in the partition the worst path is still the
recovery of ``core_rst_n``. The worst DC current in the
partition rose from 12.9% to 19.1% of the limit, on the VSS Metal1 rails;
the cause, the em-check's default activity on the resynthesized datapath, is
traced in the run record Partition: supply current of the em-check.

This table first gave release 1.3's shift setup as +13.547 / +14.491 / +15.030
ns in the partition and +14.737 ns at slow at the top. Those are the release
run's setup items alone, without recovery and output setup, while release
1.2's column holds the sign-off figures, so the partition appeared to gain
0.625 ns at slow. The values now are the release run's sign-off figures
from its ``report.json`` (run record, Release 1.3, Correction).
