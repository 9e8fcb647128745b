Release 1.1
===========

The release run started from a fresh clone of commit ``f840905`` with an
empty build folder and ran ``make signoff THREADS=8 RECORD=1 RELEASE=1``.
It rebuilt both levels to GDS, ran the stricter antenna check beside the
sign-off command's whole runs of ``ldc_cam`` and then ``ldc_top``, then the
project's own checks, the hand-off views and their read-back, the generated
tables, and the release runs (``signoff run --release``) of both levels.
Both layouts came out with the same DEF as the builds that the commits before
it were measured on.

Since release 1.0 the partition's layout is unchanged. Its timing models are
now written on the extraction at each corner's RC, and the top was rebuilt on
them with its partitions' clock balanced against the band and net delays
scaled to the RC corners in its flow (``rc-corners.rst``). Three checks are
new (the partition's model against flat timing, the flow's extraction
against sign-off's, the stricter antenna deck), flat timing runs at all three
corners, and the bench times every transfer at the frame's edges against the
cycle model.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ldc_cam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   release: SIGNOFF PASS ldc_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   release: SIGNOFF PASS ldc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: 24 passed, 0 failed

The clone had no locked limits beside it, so the lock check had nothing to
compare (N/A). ``record`` wrote the figures of each level to
``runs/signoff.csv`` and compared none. The release runs leave out the kit's extra DRC rules, as the
command does for a release of over 10,000 cells; the whole runs ran them. The
run took 69 minutes: 21.6 and 15.8 for the two whole sign-off runs, 8.7 and
11.4 for the release runs, 9 for the own checks and the hand-off, and 2.3 for
the build. The antenna check ran beside the sign-off runs and ended after 23
minutes. CI (``.ci/run``) ran on another clean clone of the same commit at the
same time, with an empty home folder, and passed 16 of 16 in 20 minutes.

Timing
------

Slack in ns from the sign-off command, worst path of each mode and corner,
before (release 1.0) and after. The partition's figures are unchanged, since
its layout is.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - ldc_cam, func, 1.0 and 1.1
     - +0.324
     - +1.968
     - +2.809
     - +0.355
     - +0.211
     - +0.104
   * - ldc_cam, shift, 1.0 and 1.1
     - +12.922
     - +14.077
     - +14.696
     - +0.355
     - +0.211
     - +0.104
   * - ldc_top, func, 1.0
     - +0.121
     - +0.890
     - +1.296
     - +0.300
     - +0.167
     - +0.088
   * - ldc_top, func, 1.1
     - +0.283
     - +0.963
     - +1.327
     - +0.365
     - +0.225
     - +0.123
   * - ldc_top, shift, 1.0
     - +14.928
     - +16.808
     - +17.853
     - +0.300
     - +0.167
     - +0.088
   * - ldc_top, shift, 1.1
     - +15.121
     - +16.969
     - +18.029
     - +0.365
     - +0.225
     - +0.123

TNS is 0 everywhere. Flat timing of the top with both levels' netlists, each
on its extraction at the corner's RC (``make flat-timing``). Release 1.0 timed
flat on the nominal extraction at every corner, and picked the port reference
before reading the parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, func, slow / typ / fast
     - +0.110 / - / +1.252
     - +0.192 / +0.895 / +1.268
   * - hold of all paths, fast
     - +0.098
     - +0.087
   * - hold on paths from or to a top port, fast, func and shift
     - +0.130
     - +0.112

.. code-block:: text

   PASS  flat func  slow setup WNS 0.192 ns TNS 0.000 ns, hold WNS 0.319 ns TNS 0.000 ns, boundary hold WNS 0.380 ns, ...
   PASS  flat func  typ  setup WNS 0.895 ns TNS 0.000 ns, hold WNS 0.182 ns TNS 0.000 ns, boundary hold WNS 0.211 ns, ...
   PASS  flat func  fast setup WNS 1.268 ns TNS 0.000 ns, hold WNS 0.087 ns TNS 0.000 ns, boundary hold WNS 0.112 ns, ...
   PASS  flat shift slow setup WNS 14.895 ns TNS 0.000 ns, hold WNS 0.319 ns TNS 0.000 ns, boundary hold WNS 0.380 ns, ...
   PASS  flat shift typ  setup WNS 16.806 ns TNS 0.000 ns, hold WNS 0.182 ns TNS 0.000 ns, boundary hold WNS 0.211 ns, ...
   PASS  flat shift fast setup WNS 17.909 ns TNS 0.000 ns, hold WNS 0.087 ns TNS 0.000 ns, boundary hold WNS 0.112 ns, ...

The worst hold of all paths, +0.087 ns, lies inside a partition, from its
arbiter's word register into a bank SRAM (``u_cam3/u_arb.word[50]`` to
``u_cam3/u_bank3``). That is 0.017 ns below the partition's own sign-off at
the fast corner, where the partition's clock port has a driver of the
constraints' choosing, and in the chip the top's tree.

Partition model, extraction and antennas
----------------------------------------

.. code-block:: text

   PASS  liberty-flat ldc_cam: largest difference +0.0049 ns (bound 0.015 ns) at shift slow out_mesh hold u_cam1/mesh_free[1] (flat endpoint u_cfg_dec.g_cam[1].mesh_free_q[1]$_DFF_PP1_/D), 6672 comparisons, 752 pin checks without a path in either view, 0 faults
   PASS  rc-agreement ldc_cam: 60 paths at slow, typ and fast; on the same cell Liberty largest difference +0.0000 ns (...); with the flow's -0.1194 ns (typ setup u_out.fifo[3][17]$_DFF_P_/D), bound 0.005 ns
   PASS  rc-agreement ldc_top: 105 paths at slow, typ and fast; on the same cell Liberty largest difference +0.0001 ns (...); with the flow's -0.1833 ns (slow setup u_cfg_dec.g_cam[0].cut[0]$_DFF_PP0_/D), bound 0.005 ns
   PASS  antenna ldc_cam: 0 markers, 0 within 1.1 times their rule's limit, 0 over it or without a ratio; worst ratios none
   PASS  antenna ldc_top: 0 markers, 0 within 1.1 times their rule's limit, 0 over it or without a ratio; worst ratios none

The partition's model errs on the optimistic side by at most 4.9 ps, at a
hold check out of the partition, and by at most 3.1 ps at a setup check into
it, against a bound of 15 ps (integration notes). Flat and the model agree
on every pin that has a register path in either. The stricter antenna deck
found no marker on either level, as it found none on release 1.0's layouts;
it took about 23 minutes beside the sign-off runs.

Layout, power and function
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ldc_cam
     - ldc_top
   * - die
     - 1379.52 x 986.58 um
     - 2819.52 x 2328.48 um
   * - DRC, router and sign-off
     - 0 and 0
     - 0 and 0 (the full GDS, partitions merged)
   * - LVS
     - clean
     - clean
   * - static IR drop
     - 0.07%
     - 0.14%
   * - power, the workload
     - 48.7 mW
     - 237.7 mW (each partition counted at the 48.7 mW of its own run)
   * - coverage, lines and branches
     - 100% and 99.3%
     - 100% and 98.7%
   * - mutants, all and control
     - 29 of 30 (97%), 20 of 20
     - 26 of 30 (87%), 19 of 20
   * - cells, synthesis / logic / placed
     - 26,820 / 25,861 / 32,616
     - 14,467 / 13,708 / 19,898
   * - lane rate, slowest camera
     - 607 permille
     - 607 permille

The top places 186 cells fewer than in release 1.0 (19,898 against 20,084).
The same four mutants survive at the top
(4, 12, 15 and 19) and 106 in the control draw. The bench's timed edge cases
did not catch them: none of them moves a transfer of those cases off the
cycle model's cycle.

Own checks
----------

.. code-block:: text

   PASS  flat-timing ldc_top: modes func shift, corners slow typ fast
   PASS  liberty-flat ldc_cam: largest difference +0.0049 ns (bound 0.015 ns)
   PASS  rc-agreement ldc_cam / ldc_top: +0.0000 / +0.0001 ns on sign-off's cell Liberty (bound 0.005 ns)
   PASS  bench-edges
   PASS  rc-correlation ldc_cam: 3841 nets, 5 layers within C 8% and R 12%, wire_rc C 1.018 R 0.944
   PASS  rc-correlation ldc_top: 2946 nets, 6 layers within C 8% and R 12%, wire_rc C 1.029 R 0.993
   PASS  margin-check ldc_cam: extracted WNS 0.195 ns, gap/margin 6_place -0.133/0.20, 7_cts -0.088/0.10 ns
   PASS  margin-check ldc_top: extracted WNS 0.191 ns, gap/margin 6_place -0.257/0.40, 7_cts +0.186/0.30 ns
   PASS  em-check ldc_cam: power 83.5 mW, drop VDD 0.19% VSS 0.19% (limit 2.0%), worst current 12.9% of the limit (VDD Metal1)
   PASS  em-check ldc_top: power 53.2 mW and 4 partitions 334.1 mW, drop VDD 0.28% VSS 0.23% (limit 1.0%), worst current 13.4% of the limit (VDD Metal4)
   PASS  ldc_cam scan shift: 8 chains, 4566 flops, lengths 570 to 571, resets inactive and from reset, seed 1
   PASS  ldc_top scan shift: 40 chains, 21580 flops, lengths 208 to 571, resets inactive and from reset, seed 1
   PASS  xcheck ldc_top: control outputs known in 558 samples from 13.10 ns to 2739.03 ns, 400 core_clk cycles after release
   10 passed, 0 failed (floorplan checks of each level)
   check_tm2: 132 TopMetal2 shapes, 124 wider than 5.0 um, 0 closer than 5.0 um over more than 50.0 um
   PASS  antenna ldc_cam: 0 markers; PASS  antenna ldc_top: 0 markers
   9 passed, 0 failed (hand-off read-back)

What was not run
----------------

The liberty check runs at the slow and fast corners only, not at typical.
The agreement check compares the paths that sign-off reports, five a path
group, not every endpoint. The equivalence proofs run in CI, not in this run.
