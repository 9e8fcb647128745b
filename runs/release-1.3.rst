Release 1.3
===========

The release run started from a fresh clone of commit ``2170057`` with an
empty build folder and ran ``make signoff THREADS=8 RECORD=1 RELEASE=1``. It
rebuilt both levels to GDS with the source-error change in the RTL and the
spare modules in place, ran the stricter antenna check beside the sign-off
command's whole runs of ``ldc_cam`` and then ``ldc_top``, then the project's
own checks, the hand-off views of both levels and their read-back, the
generated tables, and the release runs of both. Both layouts came out with
the same DEF and GDS as the working builds that the commits before it were
measured on.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ldc_cam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   release: SIGNOFF PASS ldc_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   release: SIGNOFF PASS ldc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: 26 passed, 0 failed

The clone had no locked limits beside it, so the lock check had nothing to
compare (N/A); in the working checkout ``signoff lock`` passes with the new
RTL. ``record`` wrote the figures of both to ``runs/signoff.csv`` and
compared none. The release runs leave out the kit's extra DRC rules, as the
command does for a release of over 10,000 cells; the whole runs ran them. The
run took 69 minutes: 21.2 and 16.6 for the two whole sign-off runs,
9.8 and 10.5 for the release runs, about 7 for the own checks and the
hand-off, and 3.0 for the build of both levels. CI (``.ci/run``) ran on
another clean clone of the same commit at the same time, with an empty home
folder, at the same 8 threads, and passed 18 of 18 steps in 16.0 minutes.

Timing
------

Slack in ns from the sign-off command, worst path of each mode and corner.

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
     - +0.276
     - +2.063
     - +2.857
     - +0.306
     - +0.179
     - +0.092
   * - ldc_cam, shift
     - +13.547
     - +14.491
     - +15.030
     - +0.306
     - +0.179
     - +0.092
   * - ldc_top, func
     - +0.297
     - +0.972
     - +1.352
     - +0.357
     - +0.181
     - +0.097
   * - ldc_top, shift
     - +14.737
     - +16.719
     - +17.805
     - +0.357
     - +0.181
     - +0.097

The top's worst setup path at slow runs from ``pix0_ready`` into the first
output slice's ``out_valid``, a port path of the pixel budget; its worst hold
at fast is the low return-buffer SRAM's address from
``u_retbuf.write_pointer[0]``. The partition's worst hold at fast is into a
bank SRAM as before.

Flat timing of the chip (both netlists, each level's extraction at the
corner's RC): setup +0.108 / +0.816 / +1.226 ns at slow, typical and fast,
hold +0.076 ns at fast (inside a partition) and +0.112 ns on port paths.

Checks
------

.. code-block:: text

   PASS  liberty-flat ldc_cam: largest difference +0.0038 ns (bound 0.015 ns) at shift slow pix_out hold u_cam0/pix_data[1] ...
   PASS  rc-agreement ldc_cam: 60 paths at slow, typ and fast; on the same cell Liberty largest difference +0.0000 ns ...
   PASS  rc-agreement ldc_top: 105 paths at slow, typ and fast; on the same cell Liberty largest difference +0.0001 ns ...
   PASS  rc-correlation ldc_cam: 3649 nets, 5 layers within C 8% and R 12%, wire_rc C 1.011 R 0.956
   PASS  rc-correlation ldc_top: 3190 nets, 6 layers within C 8% and R 12%, wire_rc C 0.987 R 0.952
   PASS  margin-check ldc_cam: extracted WNS 0.161 ns, gap/margin 6_place -0.145/0.20, 7_cts -0.068/0.10 ns
   PASS  margin-check ldc_top: extracted WNS 0.212 ns, gap/margin 6_place -0.278/0.40, 7_cts -0.057/0.30 ns
   PASS  em-check ldc_cam: power 92.0 mW, drop VDD 0.20% VSS 0.23% (limit 2.0%), worst current 19.1% of the limit (VSS Metal1)
   PASS  em-check ldc_top: power 48.1 mW and 4 partitions 368.2 mW, drop VDD 0.24% VSS 0.20% (limit 1.0%), worst current 12.2% of the limit (VDD Metal4)
   PASS  ldc_cam scan shift: 8 chains, 4638 flops, lengths 579 to 580, resets inactive and from reset, seed 1 (4 s)
   PASS  ldc_top scan shift: 40 chains, 21904 flops, lengths 210 to 580, resets inactive and from reset, seed 1 (32 s)
   PASS  xcheck ldc_top: control outputs known in 558 samples from 13.10 ns to 2739.03 ns, 400 core_clk cycles after release
   PASS  antenna ldc_cam: 0 markers, 0 within 1.1 times their rule's limit, 0 over it or without a ratio; worst ratios none
   PASS  antenna ldc_top: 0 markers, 0 within 1.1 times their rule's limit, 0 over it or without a ratio; worst ratios none
   PASS  spare check fails on the faulted copy: moved, input off its tie, output used   (each level)
   PASS  handoff ldc_top func: 45614 instances, 467 ports, SPEF on every loaded net, func SDC read, setup WNS 0.214 ns, hold WNS 0.083 ns

Every floorplan item passed at both levels (13 of 13 each), every spare item
on the final layouts (5 of 5 each), the TopMetal2 spacing check, and the
hand-off read-back (9 of 9). The em-check's power is its own estimate from
the workload's activity at the slow corner, not sign-off's typical figure
(49.4 mW a partition, 241.5 mW for the chip). The bench's edge cases ran on
the RTL of this release, with every transfer on the cycle model's cycle.

The run's summary (``build/signoff/summary.txt``) also shows three FAIL lines
for each level from the spare check on its faulted copy, which that step
expects; the step itself passed.

What the release run did not check is listed in the README (Open items).
