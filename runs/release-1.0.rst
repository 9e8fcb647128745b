Release 1.0
===========

The release run started from a fresh clone of commit ``513ae84`` with an
empty build folder and ran ``make signoff THREADS=8 RECORD=1 RELEASE=1``.
It rebuilt both levels to GDS, ran the sign-off command's whole run on
``ldc_cam`` and then on ``ldc_top``, the project's own checks, the hand-off
views and their read-back, the generated tables, and then the release runs
(``signoff run --release``) of both levels. Both layouts came out with the
same DEF as the routes that the commits before it were measured on.

Since the first whole sign-off the top has changed in four ways, each with a
record or a commit of its own: the ports are repaired for hold against the
chip's clock reference (Top: hold at the pixel boundary), the partition's
abstract spaces the top's wires from its obstructions as from wide metal,
the top's wire fit pools two routes, and the SRAMs simulate on models that
fail a write reading through. Both outlines are now fixed figures.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ldc_cam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   release: SIGNOFF PASS ldc_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   release: SIGNOFF PASS ldc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: 20 passed, 0 failed

The release runs leave out the kit's extra DRC rules, as the command does for
a release of over 10,000 cells; the whole runs above ran them. The whole run
took 59 minutes: 17.8 and 15.8 for the two whole sign-off runs, 9.3 and 11.0
for the release runs, and about 5 for the build and the own checks.

The clone had no locked limits beside it, so the lock check had nothing to
compare (N/A). ``signoff lock`` in the working checkout gave LOCK PASS, with
both limits files equal to the lock. ``record`` wrote 19 figures to
``runs/signoff.csv`` for each level and compared none, as ``--record`` does.

Timing
------

Slack in ns from the sign-off command, worst path of each mode and corner:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - ldc_cam, func
     - +0.324
     - +1.968
     - +2.809
     - +0.355
     - +0.211
     - +0.104
   * - ldc_cam, shift
     - +12.922
     - +14.077
     - +14.696
     - +0.355
     - +0.211
     - +0.104
   * - ldc_top, func
     - +0.121
     - +0.890
     - +1.296
     - +0.300
     - +0.167
     - +0.088
   * - ldc_top, shift
     - +14.928
     - +16.808
     - +17.853
     - +0.300
     - +0.167
     - +0.088

TNS is 0 everywhere. Flat timing of the top with both levels' netlists and
OpenRCX extraction (``make flat-timing``):

.. code-block:: text

   PASS  flat func  slow setup WNS 0.110 ns TNS 0.000 ns, hold WNS 0.215 ns TNS 0.000 ns, boundary hold WNS 0.393 ns, ...
   PASS  flat func  fast setup WNS 1.252 ns TNS 0.000 ns, hold WNS 0.098 ns TNS 0.000 ns, boundary hold WNS 0.130 ns, ...
   PASS  flat shift slow setup WNS 15.083 ns TNS 0.000 ns, hold WNS 0.215 ns TNS 0.000 ns, boundary hold WNS 0.393 ns, ...
   PASS  flat shift fast setup WNS 17.722 ns TNS 0.000 ns, hold WNS 0.098 ns TNS 0.000 ns, boundary hold WNS 0.130 ns, ...

Every path from or to a top port keeps at least 0.130 ns of hold in the
whole chip, above the flow's 0.10 ns. The worst hold of all paths in flat
timing, +0.098 ns, lies inside the top.

Layout, power and function
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ldc_cam
     - ldc_top
   * - die
     - 1379.52 x 986.58 um, 1,361,006.84 um2
     - 2819.52 x 2328.48 um, 6,565,195.93 um2
   * - DRC, router and sign-off
     - 0 and 0
     - 0 and 0 (the full GDS, partitions merged)
   * - LVS
     - clean
     - clean
   * - static IR drop
     - 0.07%
     - 0.13%
   * - power, the workload
     - 48.7 mW
     - 236.6 mW (each partition counted at the 48.7 mW of its own run)
   * - coverage, lines and branches
     - 100% and 99.3%
     - 100% and 98.7%
   * - mutants, all and control
     - 29 of 30 (97%), 20 of 20
     - 26 of 30 (87%), 19 of 20
   * - cells, synthesis / logic / placed
     - 26,820 / 25,861 / 32,616
     - 14,467 / 13,708 / 20,084
   * - lane rate, slowest camera
     - 607 permille
     - 607 permille

The top's synthesis gave 14,467 cells, 74 fewer than at the freeze, since it
reads the flow constraints, whose port hold budgets changed. The mutants that
survive at the top are 4 (the rotating bank priority held still), 12 (a tile
entry's clock gate on the inverted clock), 15 (the last fill credit unused)
and 19 (a return-buffer SRAM selected while idle); 106 survives in the
control draw.

The sign-off command's notes left these out: layer density, the insides of
the SRAMs and, at the top, of the partitions in DRC and LVS, and a full
equivalence proof (169 of 14,791 compare points of the partition and 15 of
11,342 of the top rest on 20,000 random cycles).

Own checks
----------

.. code-block:: text

   PASS  rc-correlation ldc_cam: 3841 nets, 5 layers within C 8% and R 12%, wire_rc C 1.018 R 0.944
   PASS  rc-correlation ldc_top: 2994 nets, 6 layers within C 8% and R 12%, wire_rc C 1.017 R 0.958
   PASS  margin-check ldc_cam: extracted WNS 0.306 ns, gap/margin 6_place -0.022/0.20, 7_cts +0.023/0.10 ns
   PASS  margin-check ldc_top: extracted WNS 0.110 ns, gap/margin 6_place -0.066/0.40, 7_cts +0.051/0.30 ns
   PASS  em-check ldc_cam: power 83.5 mW, drop VDD 0.19% VSS 0.19% (limit 2.0%), worst current 12.9% of the limit (VDD Metal1)
   PASS  em-check ldc_top: power 50.1 mW and 4 partitions 334.1 mW, drop VDD 0.25% VSS 0.19% (limit 1.0%), worst current 12.2% of the limit (VDD Metal4)
   PASS  ldc_cam scan shift: 8 chains, 4566 flops, lengths 570 to 571, resets inactive and from reset, seed 1 (4 s)
   PASS  ldc_top scan shift: 40 chains, 21580 flops, lengths 208 to 571, resets inactive and from reset, seed 1 (23 s)
   PASS  xcheck ldc_top: control outputs known in 558 samples from 13.10 ns to 2739.03 ns, 400 core_clk cycles after release
   ldc_cam-check-floorplan: 10 passed, 0 failed (utilization 63.6%, 1.398:1, opening 181.76 um)
   ldc_top-check-floorplan: 10 passed, 0 failed (channels 20.16 um, band 66.5%, pixel pin order)
   check_tm2: 132 TopMetal2 shapes, 124 wider than 5.0 um, 0 closer than 5.0 um over more than 50.0 um
   handoff-check: 9 passed, 0 failed

Not checked in this run: the antenna rules of the top's GDS with the
stricter copy of the kit's deck, and the hand-off SPEF at any corner but the
nominal one.
