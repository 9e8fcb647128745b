Runs
====

One line for each run that decided something. Slack is at the slow corner in
``func`` mode for setup and at the fast corner for hold, in ns, as the flow's
own timing reports it after that stage, except where the stage is sign-off.
``signoff.csv`` is written by the sign-off command's ``--record`` (``make
signoff RECORD=1``) and holds the main figures of the last recorded runs. Overflow is the global
router's count of gcell edges over their adjusted capacity. Each record
gives the cause, the fix and the figures before and after.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `cycle model, credit at read issue <model-credit.rst>`_
     - both
     - model
     - 406 permille a lane
     -
     -
     -
     -
     -
   * - `cycle model, credit at fill <model-credit.rst>`_
     - both
     - model
     - 607 permille a lane
     -
     -
     -
     -
     -
   * - `partition, first outline <cam-outline.rst>`_
     - ldc_cam
     - detailed route
     - +0.153
     - 0
     - +0.069
     - 254 edges
     - 0
     - 1330.08 x 1062.18 um
   * - `partition, outline at 1.4:1 <cam-outline.rst>`_
     - ldc_cam
     - fill
     - +0.205
     - 0
     - +0.101
     - 8 edges
     - 0
     - 1380.48 x 986.58 um
   * - `top, first route <top-first-route.rst>`_
     - ldc_top
     - fill
     - +0.065
     - 0
     - +0.102
     - 354 edges
     - 0
     - 2821.44 x 2328.48 um
   * - `bench on the RTL <bench-first.rst>`_
     - ldc_top
     - RTL simulation
     - 11 of 12 runs failed
     -
     -
     -
     -
     -
   * - `bench after the credit rule <bench-first.rst>`_
     - ldc_top
     - RTL simulation
     - 12 of 12 passed, 607 permille
     -
     -
     -
     -
     -
   * - `wire estimates fitted, top margins <first-signoff.rst>`_
     - both
     - fill
     - +0.225 and +0.348
     - 0
     - +0.100 and +0.104
     -
     - 0
     - 1379.52 x 986.58 and 2819.52 x 2328.48 um
   * - `first whole sign-off <first-signoff.rst>`_
     - ldc_cam
     - sign-off, PASS
     - +0.324
     - 0
     - +0.104
     -
     - 0
     - 1379.52 x 986.58 um
   * - `first whole sign-off <first-signoff.rst>`_
     - ldc_top
     - sign-off, OPEN (mutants)
     - +0.358
     - 0
     - +0.082
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `top, inputs at 0.15 ns and reset timed <boundary-hold.rst>`_
     - ldc_top
     - flat timing
     - +0.136
     - 0
     - +0.106 (port paths, flat)
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `top, inputs at 0.08 ns <boundary-hold.rst>`_
     - ldc_top
     - flat timing
     - +0.303
     - 0
     - +0.104 (port paths, flat)
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.0 <release-1.0.rst>`_
     - ldc_cam
     - sign-off and release, PASS
     - +0.324
     - 0
     - +0.104
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.0 <release-1.0.rst>`_
     - ldc_top
     - sign-off and release, PASS
     - +0.121
     - 0
     - +0.088
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `views at RC corners, flow as in 1.0 <rc-corners.rst>`_
     - ldc_top
     - flat timing
     - -0.234 (flat), +0.029 (top alone)
     - -11.676 (flat)
     - +0.099 (port paths, flat)
     -
     -
     - 2819.52 x 2328.48 um
   * - `partitions balanced, corner wires <rc-corners.rst>`_
     - ldc_top
     - sign-off, record only failed
     - +0.283
     - 0
     - +0.123, +0.112 (port paths, flat)
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.1 <release-1.1.rst>`_
     - ldc_cam
     - sign-off and release, PASS
     - +0.324
     - 0
     - +0.104
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.1 <release-1.1.rst>`_
     - ldc_top
     - sign-off and release, PASS
     - +0.283
     - 0
     - +0.123
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `source-error ECO, first placement <eco-source-error.rst>`_
     - ldc_top (ECO)
     - ECO stage, flow's timing
     - -3.6 (placed, before repair)
     -
     -
     -
     -
     - 2819.52 x 2328.48 um
   * - `source-error ECO, taps and timing ECO <eco-source-error.rst>`_
     - ldc_top (ECO)
     - sign-off, record only failed
     - +0.279
     - 0
     - +0.123
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.2 <release-1.2.rst>`_
     - ldc_top (ECO)
     - sign-off and release, PASS
     - +0.279
     - 0
     - +0.123
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `spare cells, first top <spare-cells.rst>`_
     - ldc_top
     - sign-off timing only
     - +0.064 (SRAM to capture register, 850 um away)
     - 0
     - +0.123
     -
     -
     - 2819.52 x 2328.48 um
   * - `spare cells, capture slots <spare-cells.rst>`_
     - ldc_top
     - flat timing
     - -0.027 (flat, pixel ready port)
     - -0.175 (flat)
     - +0.076 (flat)
     -
     -
     - 2819.52 x 2328.48 um
   * - `spare cells, hold repair keeps setup <spare-cells.rst>`_
     - ldc_top
     - flat timing
     - +0.108 (flat), +0.163 (flow)
     - 0
     - +0.076 (flat), +0.101 (flow)
     -
     -
     - 2819.52 x 2328.48 um
   * - `release 1.3 <release-1.3.rst>`_
     - ldc_cam
     - sign-off and release, PASS
     - +0.276
     - 0
     - +0.092
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.3 <release-1.3.rst>`_
     - ldc_top
     - sign-off and release, PASS
     - +0.297
     - 0
     - +0.097
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `partition supply current, 1.2 against 1.3 <partition-current.rst>`_
     - ldc_cam
     - own em-check and sign-off reports, no rebuild
     - 19.1% default activity, 7.2% workload (1.2: 12.9%, 5.9%)
     -
     -
     -
     -
     - 1379.52 x 986.58 um
   * - `interrupt enable ECO, first route <eco-irq-enable.rst>`_
     - ldc_top (ECO)
     - detailed route of the 46 changed nets, others held
     -
     -
     -
     -
     - 1 (Metal2 spacing beside net5719)
     - 2819.52 x 2328.48 um
   * - `interrupt enable ECO, net5719 released <eco-irq-enable.rst>`_
     - ldc_top (ECO)
     - sign-off without the bench (trial)
     - +0.294
     - 0
     - +0.097
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.4 <release-1.4.rst>`_
     - ldc_cam
     - sign-off and release, PASS
     - +0.276
     - 0
     - +0.092
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.4 <release-1.4.rst>`_
     - ldc_top (ECO)
     - sign-off and release, PASS
     - +0.294
     - 0
     - +0.097
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `power recovery, all gates <power-recovery.rst>`_
     - ldc_top
     - mutant check of the integrated RTL
     - 25 of 30 mutants (bar 26)
     -
     -
     -
     -
     -
   * - `power recovery, planner's muxes kept <power-recovery.rst>`_
     - ldc_cam
     - sign-off, PASS (record renewed)
     - +0.363
     - 0
     - +0.111
     -
     - 0
     - 1379.52 x 986.58 um
   * - `power recovery, skid gate <power-recovery.rst>`_
     - ldc_top
     - flat timing
     - -0.003 (skid gate's gating check)
     -
     - +0.091
     -
     -
     - 2819.52 x 2328.48 um
   * - `power recovery, partition clusters at 100 um <power-recovery.rst>`_
     - ldc_cam
     - margin check
     - +0.256 (extracted, flow)
     - 0
     - +0.120
     -
     -
     - 1379.52 x 986.58 um
   * - `release 1.5 <release-1.5.rst>`_
     - ldc_cam
     - sign-off and release, PASS
     - +0.374
     - 0
     - +0.104
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.5 <release-1.5.rst>`_
     - ldc_top
     - sign-off and release, PASS
     - +0.217
     - 0
     - +0.131
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `speed grade, release 1.5 at 5.88 ns <speed-grade.rst>`_
     - both
     - flow and flat timing of release 1.5's layouts at 5.88 ns
     - -0.314 (partition), -0.471 (top, flat)
     -
     -
     -
     -
     - as release 1.5
   * - `speed grade, the flow at 5.88 ns <speed-grade.rst>`_
     - ldc_cam
     - route
     - -0.167
     - -36.42
     - +0.120
     -
     - 0
     - 1379.52 x 986.58 um
   * - `speed grade, the flow at 5.88 ns <speed-grade.rst>`_
     - ldc_top
     - route
     - -0.988
     - -59.55
     - +0.057
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `speed grade, SRAM aims 0.70 ns <speed-grade.rst>`_
     - ldc_cam
     - route
     - +0.099
     - 0
     - +0.120
     -
     - 0
     - 1379.52 x 986.58 um
   * - `speed grade, slice multiplexers, ready tree, regions <speed-grade.rst>`_
     - ldc_top
     - route
     - -0.091 (slices +0.01)
     - -2.38
     - +0.046
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `speed grade, partitions balanced on their registers <speed-grade.rst>`_
     - ldc_top
     - flat timing at 5.88 ns
     - -0.045
     - -0.228
     - +0.104
     -
     -
     - 2819.52 x 2328.48 um
   * - `speed grade, hold first on the ready <speed-grade.rst>`_
     - ldc_top
     - sign-off --only slack at 5.88 ns
     - -0.078
     -
     - +0.137
     -
     -
     - 2819.52 x 2328.48 um
   * - `release 1.6 <release-1.6.rst>`_
     - ldc_cam
     - sign-off and release, PASS
     - +0.691
     - 0
     - +0.145
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.6 <release-1.6.rst>`_
     - ldc_cam_170
     - sign-off and release, PASS
     - +0.121
     - 0
     - +0.145
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.6 <release-1.6.rst>`_
     - ldc_top
     - sign-off and release, PASS
     - +0.650
     - 0
     - +0.137
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.6 <release-1.6.rst>`_
     - ldc_top_170
     - sign-off and release, PASS
     - +0.080
     - 0
     - +0.137
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `speed grade, hold trimmed after routing <speed-grade.rst>`_
     - ldc_top
     - sign-off --only slack at 5.88 ns
     - +0.080
     -
     - +0.137
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `correlation, release 1.6's partition by endpoint class <correlation.rst>`_
     - ldc_cam
     - classes at 6_place and 7_cts
     - +0.084 (5.88 ns, max RC)
     -
     -
     -
     -
     -
   * - `correlation, SRAM trims, skew allowance, RC corners (c1805cd) <correlation.rst>`_
     - ldc_cam
     - margin check, PASS
     - +0.141 (5.88 ns, max RC)
     - 0
     - +0.140
     -
     - 0
     - 902,049 um2
   * - `correlation, partition fit of three routes (b31a729) <correlation.rst>`_
     - ldc_cam
     - margin check, PASS; sign-off --only timing at 5.88 ns
     - +0.209
     - 0
     - +0.147
     -
     - 0
     - 895,515 um2
   * - `correlation, the top's ready hold floor at -0.20 ns (dcaa0a0) <correlation.rst>`_
     - ldc_top
     - margin check and flat timing at 5.88 ns, PASS
     - +0.084 (flow), +0.079 (flat)
     - 0
     - +0.105 (flat)
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `correlation, the top's fit of three routes, not adopted <correlation.rst>`_
     - ldc_top
     - flat timing at 5.88 ns, FAIL
     - -0.280 (flow), -0.225 (flat)
     - -32.49
     - +0.052 (flat)
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.7 <release-1.7.rst>`_
     - ldc_cam
     - sign-off and release, PASS
     - +0.779
     - 0
     - +0.147
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.7 <release-1.7.rst>`_
     - ldc_cam_170
     - sign-off and release, PASS
     - +0.209
     - 0
     - +0.147
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.7 <release-1.7.rst>`_
     - ldc_top
     - sign-off and release, PASS
     - +0.716
     - 0
     - +0.134
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.7 <release-1.7.rst>`_
     - ldc_top_170
     - sign-off and release, PASS
     - +0.146
     - 0
     - +0.134
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `configuration path faults, bench on release 1.7's RTL <cfg-faults.rst>`_
     - both
     - bench, FAIL (4 of 4 runs)
     -
     -
     -
     -
     -
     -
   * - `configuration path faults, bench on the mended RTL (02f6472) <cfg-faults.rst>`_
     - both
     - bench, PASS (4 of 4 runs)
     -
     -
     -
     -
     -
     -
   * - `release 1.8, top route trim on nominal RC <release-1.8.rst>`_
     - ldc_top
     - flow check and flat timing at 5.88 ns, FAIL
     - -0.012 (flow check)
     - -0.111
     - +0.067 (flat)
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.8, top route trim at the RC corners, in rounds (482a28d) <release-1.8.rst>`_
     - ldc_top
     - flow check and flat timing at 5.88 ns, PASS
     - +0.038 (flow check), +0.070 (flat)
     - 0
     - +0.101 (flat)
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.8 <release-1.8.rst>`_
     - ldc_cam
     - sign-off and release, PASS
     - +0.697
     - 0
     - +0.152
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.8 <release-1.8.rst>`_
     - ldc_cam_170
     - sign-off and release, PASS
     - +0.127
     - 0
     - +0.152
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.8 <release-1.8.rst>`_
     - ldc_top
     - sign-off and release, PASS
     - +0.672
     - 0
     - +0.131
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.8 <release-1.8.rst>`_
     - ldc_top_170
     - sign-off and release, PASS
     - +0.102
     - 0
     - +0.131
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `mesh row faults, bench on release 1.8's RTL <mesh-rows.rst>`_
     - both
     - bench, FAIL (2 of 2 new runs)
     -
     -
     -
     -
     -
     -
   * - `mesh row faults, bench on the mended RTL (fe8680d) <mesh-rows.rst>`_
     - both
     - bench, PASS (6 of 6 runs)
     -
     -
     -
     -
     -
     -
   * - `release 1.9, partition on release 1.8's flow <release-1.9.rst>`_
     - ldc_cam
     - flow check and margin check at 5.88 ns, margin FAIL
     - +0.014 (flow check)
     - 0
     - +0.141
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.9, partition sized at maximum RC (cade9c8) <release-1.9.rst>`_
     - ldc_cam
     - flow check and margin check at 5.88 ns, PASS
     - +0.134 (flow check)
     - 0
     - +0.141
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.9, top on release 1.8's flow <release-1.9.rst>`_
     - ldc_top
     - flow check at 5.88 ns, FAIL
     - -0.074 (flow check)
     - -0.462
     - +0.101
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.9, top with partitions balanced to the band <release-1.9.rst>`_
     - ldc_top
     - flow check and flat timing at 5.88 ns, FAIL
     - -0.027 (flow check), -0.071 (flat)
     - -0.203
     - +0.022 (flat)
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.9, top with partitions up to 0.10 ns early (58f28bc) <release-1.9.rst>`_
     - ldc_top
     - flow check and flat timing at 5.88 ns, PASS; wire correlation FAIL (Metal1)
     - +0.002 (flow check), +0.053 (flat)
     - 0
     - +0.097 (flow check), +0.117 (flat)
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.9 <release-1.9.rst>`_
     - ldc_cam
     - sign-off and release, PASS
     - +0.767
     - 0
     - +0.157
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.9 <release-1.9.rst>`_
     - ldc_cam_170
     - sign-off and release, PASS
     - +0.197
     - 0
     - +0.157
     -
     - 0
     - 1379.52 x 986.58 um
   * - `release 1.9 <release-1.9.rst>`_
     - ldc_top
     - sign-off and release, PASS; not signed off (wire correlation, placement margin)
     - +0.636
     - 0
     - +0.135
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `release 1.9 <release-1.9.rst>`_
     - ldc_top_170
     - sign-off and release, PASS; not signed off (wire correlation, placement margin)
     - +0.066
     - 0
     - +0.135
     -
     - 0
     - 2819.52 x 2328.48 um
   * - `top, placement margin at 6.45 ns traced <placement-margin.rst>`_
     - ldc_top
     - fill (release 1.9's layout, timed again)
     - +0.572 at 6.45 ns, +0.002 at 5.88 ns
     - 0
     - +0.097 (flow check)
     -
     -
     -
