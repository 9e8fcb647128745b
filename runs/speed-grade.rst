Speed grade of 170 MHz
======================

Release 1.6 adds a 170 MHz grade (core_clk 5.88 ns at the slow corner) on the
release 1.5 outlines. One layout a level is signed off at both grades. This
record starts with release 1.5's layouts timed at both periods, before any
change, and follows each change with its estimate and what the flow measured.

Release 1.5 at 5.88 ns
----------------------

The 170 MHz grade runs core_clk at 5.88 ns on the layouts of the 155 MHz
grade. This record times release 1.5's layouts (commit ``969a146``, both
levels from the release run's build folder) at 6.45 ns and again at 5.88 ns,
and lists every setup endpoint with less than 0.75 ns of slack at 6.45 ns on
any reading, grouped by register, together with the enable check of every
clock gate. All figures are setup slack in ns at the slow corner in the
functional mode.

Readings
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 16

   * - Reading
     - Source
     - Periods
   * - Sign-off
     - the release run's sign-off timing table (``timing/func/slow_1p08V_125C``)
       of each level, on sign-off's cell Liberty and the constraints of
       release 1.5
     - 6.45 ns
   * - Flow
     - each level's final database with the flow's extraction at maximum RC,
       the flow's cell Liberty and today's functional constraints
     - 6.45 and 5.88 ns
   * - Flat
     - the top with the four partitions' final netlists and extractions, as in
       the flat timing check, with today's functional constraints of the top
     - 6.45 and 5.88 ns

The figures at 5.88 ns are timed with ``CORE_PERIOD=5.88``, not subtracted.
Today's top constraints give the pixel ports ``max(4.2, 0.65 x period)`` ns
outside, where release 1.5 gave 0.65 x 6.45 = 4.19 ns, so the flow and flat
readings of pixel port paths at 6.45 ns are 0.0075 ns tighter than release
1.5's. The pixel budget and the partition's port budget (2.0 ns) are
absolute, so those paths lose the full period change at 5.88 ns.

The tables are made by ``make groups GROUPS_BUILD=DIR`` (``scripts/checks/groups.mk``,
``scripts/endpoint_groups.py``), with ``DIR`` the build folder of release
1.5's release run, and copied into ``runs/speed-grade/release-1.5-*.rst``.

Summary
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 12

   * - Figure
     - ldc_cam
     - ldc_top
   * - Worst slack at 6.45 ns, sign-off
     - 0.374
     - 0.217
   * - Worst slack at 6.45 ns, flow
     - 0.256
     - 0.111
   * - Worst slack at 6.45 ns, flat
     - 0.256
     - 0.099
   * - Worst slack at 5.88 ns, flow
     - -0.314
     - -0.459
   * - Worst slack at 5.88 ns, flat
     - -0.314
     - -0.471
   * - Endpoints under 0.75 ns at 6.45 ns (sign-off, flow, flat, any)
     - 537, 644, 642, 644
     - 368, 514, 521, 521
   * - Groups
     - 32
     - 44
   * - Endpoints (groups) negative at 5.88 ns, flow or flat
     - 574 (22)
     - 381 (24)
   * - Clock gates, short at 5.88 ns by the lowest reading
     - 1 of 65
     - 6 of 57

Every register path lost exactly 0.570 ns from 6.45 to 5.88 ns on the flow
and flat readings, and so did every port path except ``scan_out``, whose
budget is a tenth of the period (0.513 ns). Sign-off at 5.88 ns can therefore
be estimated as its 6.45 ns figure less 0.57 ns: -0.196 ns in the partition
(``g_kept[].quad[]``, the SRAM read data) and -0.353 ns at the top
(``g_slice[].u_slice.skid_data[]`` from ``pixN_ready``). On that estimate 420
partition endpoints in 4 groups and 262 top endpoints in 10 groups are
negative.

How the readings compare
~~~~~~~~~~~~~~~~~~~~~~~~

On the same endpoints at 6.45 ns, sign-off reads higher than the flow by an
amount that depends on what launches the path, not by a fixed offset. The
worst startpoint was the same in both readings for 635 of 644 partition
endpoints and for every top endpoint.

.. list-table:: Sign-off less flow at 6.45 ns, endpoints in the tables
   :header-rows: 1
   :widths: 30 10 22 22

   * - Launched from
     - Level
     - Endpoints
     - Offset (ns), least to most, median
   * - SRAM read data
     - ldc_cam
     - 416
     - 0.017 to 0.034, 0.025
   * - Register
     - ldc_cam
     - 226
     - 0.147 to 0.289, 0.234
   * - Input port
     - ldc_cam
     - 2
     - 0.126 to 0.143
   * - SRAM read data
     - ldc_top
     - 96
     - 0.024 to 0.029, 0.027
   * - Register
     - ldc_top
     - 96
     - 0.139 to 0.327, 0.226
   * - Register, to an output port
     - ldc_top
     - 108
     - 0.154 to 0.158, 0.157
   * - Input port (pixel ready)
     - ldc_top
     - 220
     - 0.077 to 0.116, 0.102
   * - Clock gate enables
     - both
     - 6
     - 0.139 to 0.162

The SRAM read paths are mostly the macro's own clock-to-output, which both
readings take from the same SRAM Liberty, so they agree within 0.035 ns. Paths
through many cells carry the difference between the two cell Liberty files
and read up to 0.33 ns lower in the flow. The 384 ``g_kept[].quad[]``
endpoints are therefore the tightest group on sign-off (0.374 ns) but only
the fourth on the flow.

Flat against level: inside the partition, flat and the partition's own
session agree within 0.001 ns on every register endpoint, because both time
the same netlist and extraction. The exception is ``u_out.credit[]``, which
the partition's port budget (2.0 ns) holds at 0.496 ns and the real top path
at 0.770 ns. At the top, the register paths agree exactly, ``u_fetch``
included. The paths from and to the pixel ports differ: flat reads 0.024 ns
below the top's session from ``pixN_ready`` into the output slices and
0.064 ns below at the pixel output ports, and ``scan_out`` from a partition
reads 0.022 ns above. The constraints refer each port budget to the register
nearest the mean clock arrival, and flat that mean takes in the partitions'
registers as well, so the reference register and its clock arrival move.

The table script fails with a FAIL line and a non-zero exit on a missing,
empty or cut-short dump and on a line it cannot parse. It was seen to fail on
a copy of the partition's flow dump with one tab of line 100 replaced.

Tables
~~~~~~

.. include:: speed-grade/release-1.5-ldc_cam.rst

.. include:: speed-grade/release-1.5-ldc_top.rst
