Release 1.2
===========

The release run started from a fresh clone of commit ``e53cfdf`` with an
empty build folder and ran ``make signoff THREADS=8 RECORD=1 RELEASE=1``.
It rebuilt both levels of release 1.1 to GDS, made the source-error ECO on
the routed top (``eco-source-error.rst``), ran the stricter antenna check
beside the sign-off command's whole runs of ``ldc_cam`` and then the ECO's
top (``ldc_top_eco``), then the project's own checks on the ECO's layout, the
hand-off views of the partition and the ECO's top and their read-back, the
generated tables, and the release runs of both. All three layouts came out
with the same DEF as the working builds that the commits before it were
measured on. The partition is unchanged since release 1.0.

A first release run, of commit ``58c462b``, failed the ECO's bench, coverage,
gate simulation and mutants: ``make eco`` did not write the bench's cases,
which the working checkout had from earlier runs, so the errors run found no
case file. ``make eco`` now writes them (commit ``e53cfdf``), and the run was
made again from a new clone.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ldc_cam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldc_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   release: SIGNOFF PASS ldc_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   release: SIGNOFF PASS ldc_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   signoff: 25 passed, 0 failed

The clone had no locked limits beside it, so the lock check had nothing to
compare (N/A). ``record`` wrote the figures of both to ``runs/signoff.csv``
and compared none. The release runs leave out the kit's extra DRC rules, as the
command does for a release of over 10,000 cells; the whole runs ran them. The
run took 49 minutes: 13.6 and 12.9 for the two whole sign-off runs, 6.0 and
8.2 for the release runs, about 6 for the own checks and the hand-off, and
2.4 for the build of both levels and the ECO. The antenna check ran beside
the sign-off runs and ended before them. CI (``.ci/run``) ran on another clean clone of the
same commit at the same time, with an empty home folder, and passed 21 of 21
steps in 10.6 minutes.

Timing
------

Slack in ns from the sign-off command, worst path of each mode and corner.
The partition's figures are those of release 1.1.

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
   * - ldc_top, func, 1.1
     - +0.283
     - +0.963
     - +1.327
     - +0.365
     - +0.225
     - +0.123
   * - ldc_top_eco, func, 1.2
     - +0.279
     - +0.960
     - +1.326
     - +0.385
     - +0.225
     - +0.123
   * - ldc_top, shift, 1.1
     - +15.121
     - +16.969
     - +18.029
     - +0.365
     - +0.225
     - +0.123
   * - ldc_top_eco, shift, 1.2
     - +15.114
     - +16.971
     - +18.030
     - +0.385
     - +0.225
     - +0.123

Flat timing of the chip (both netlists, each level's extraction at the
corner's RC), 1.1 against 1.2: setup +0.192 / +0.895 / +1.268 against
+0.142 / +0.895 / +1.267 ns, hold of all paths +0.087 ns and boundary hold
+0.112 ns at fast in both. The worst setup path at slow is new, from the beat
decode through a tap and two buffers to camera 0's SOURCE_ERROR flop::

    _21003_/Y (sg13g2_inv_2)
    eco_tap_13/X (sg13g2_buf_1)
    max_length8797/X (sg13g2_buf_1)
    max_length8798/X (sg13g2_buf_1)
    eco_23125/Y (sg13g2_a22oi_1)
    eco_23126/Y (sg13g2_inv_1)
    u_cfg_dec.g_cam[0].source_error$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
              0.142   slack (MET)

The ECO
-------

.. list-table::
   :header-rows: 1

   * - figure (frozen check)
     - release 1.2
     - goal
   * - cells added
     - 834
     - at most 1,608, twice the estimate of 804
   * - cells removed
     - 222
     - listed with their reason
   * - start cells moved, resized
     - 0, 0
     - 0 moved
   * - nets rerouted
     - 1,659
     - at most 1,966
   * - pins, pin order, outline
     - unchanged
     - unchanged

Cells placed at the top went from 19,898 to 20,510, logic cells after
synthesis from 13,708 to 13,993 (buffers and ties aside) and registers from
3,316 to 3,320. Power on the workload at the typical corner is 238.0 mW for
the chip (237.7 in release 1.1).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
   * - DRC (sign-off, kit deck with extra rules), router
     - 0 and 0 at both levels
   * - LVS
     - clean at both levels (45,649 instances and 20,211 nets at the top)
   * - antennas, sign-off and the stricter deck
     - 0 and 0 markers at both levels
   * - bench, coverage, mutants of the ECO's design
     - 16 of 16, lines 100% and branches 98.7%, 26 of 30 and 19 of 20
   * - equivalence of the ECO's netlist with the patched RTL (CI)
     - EQUIVALENT
   * - partition's model against flat timing
     - +0.0053 ns at most (bound 0.015 ns)
   * - the flow's extraction against sign-off's reports
     - +0.0000 ns on sign-off's cell Liberty, 60 and 105 paths
   * - stage margins
     - gaps -0.306 and +0.137 ns at the top (margins 0.40 and 0.30)
   * - IR and EM at the top
     - 0.28% and 0.24% drop, 12.7% of the current limit
   * - scan shift
     - 8 partition chains and 40 top chains, 21,584 flops, from reset and without
   * - four-state reset check
     - 558 samples, every control output known
   * - floorplan, TM2.bR
     - 9 of 9 items on the ECO's DEF and 10 of 10 on the start's placed DEF,
       no TopMetal2 pair too close
   * - hand-off read-back
     - 9 of 9, the ECO top's views beside the partition's

What the release run did not check is listed in the README (Open items).
