Runs
====

One line for each run that decided something. Slack is at the slow corner in
``func`` mode for setup and at the fast corner for hold, in ns, as the flow's
own timing reports it after that stage (not sign-off). Overflow is the global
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
