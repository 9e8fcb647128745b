Speed grade of 170 MHz
======================

Release 1.6 adds a 170 MHz grade (core_clk 5.88 ns at the slow corner) on the
release 1.5 outlines. One layout a level is signed off at both grades. This
record starts with release 1.5's layouts timed at both periods, before any
change, and follows each change with its estimate and what the flow measured.

Release 1.5 at 5.88 ns
----------------------

The 170 MHz grade runs core_clk at 5.88 ns on the layouts of the 155 MHz
grade. This record times release 1.5's layouts (both levels from the build
folder of release 1.5's first release run, of ``6ebb90b``, whose DEF and GDS
equal those of ``969a146``, the release) at 6.45 ns and again at 5.88 ns,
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

Changes, each with its estimate and what the flow measured
----------------------------------------------------------

Unless said otherwise, a figure is the flow's reading at 5.88 ns at the slow
corner after routing (``10_fill`` with the slow extraction), from layouts
built at 4 threads while the changes went in, and flat figures come from the
own flat check at 5.88 ns on those layouts. The release layouts are built at
8 threads and differ from these by a few hundredths of a ns.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - change
     - paths served
     - estimate before
     - measured
   * - The flow closes at 5.88 ns, release 1.5's RTL and flow otherwise
     - every path
     - the groups of the table above at their 5.88 ns figure
     - partition -0.167 ns (the 384 read paths into the kept quads, then
       ``s1_x`` -0.01 ns), top -0.988 ns (the partitions' ``scan_en`` pins
       -0.88 ns, the slices -0.41 ns)
   * - ``scan_en`` and ``test_mode`` bounded by 16 ns, the shift mode's
       inside budget, in the flow only
     - the partitions' ``scan_en`` pins at the top (3.7 ns of their arcs)
     - off the worst list; a negative input delay was tried first and also
       set the early arrival (hold -9.9 ns), so it is a maximum delay
     - off the worst list
   * - SRAM advance by aim with the latency ahead of the tree (aims 0.5 ns)
     - 416 bank and mesh-buffer read paths; the banks' input side
     - read side +0.3 ns, input side -0.3 ns from the tree's advance alone
     - read paths -0.19 -> +0.10 ns; the input side +0.22 -> +1.1 to +1.8
       ns, since placement now saw it
   * - aims 0.70 ns in the partition
     - the same
     - read paths +0.2 ns more, input side 0.2 ns less
     - advance at the tree stage 0.56 to 0.75 ns, kept quads +0.10 ns (the
       worst group moved to ``s1_x`` +0.07 ns); banks 2 and 3 found no tap
       nearer than 0.56 ns
   * - aims 0.70 ns at the top, tried and dropped
     - the return buffer's 96 read paths
     - +0.2 ns
     - ``even_pair`` -0.35 ns: 0.8 ns of hold delay at the slow corner on
       the read data; back to 0.50 ns, +0.06 to +0.09 ns
   * - output slice with ``pixN_ready`` as the select of the last choice
     - ``pixN_ready`` into ``out_data``, ``skid_data``, ``out_valid``,
       ``in_ready``, ``skid_valid``
     - 2 to 3 cells fewer between ready and a register
     - with synthesis free to map it, -0.41 -> -0.15 ns; the ready still
       passed inverter chains and an AOI
   * - one kit multiplexer a bit, slices in regions beside their pins, the
       ready's one-level tree (after a first tree that kept synthesis's
       inverters and was repaired again, since its nets were marked by a
       name that also fitted an instance)
     - the same
     - ready to register in four cells, about 0.65 ns
     - slices -0.15 -> +0.01 ns, the pixel outputs -0.13 ns (hold delay on
       them); slice 2 had stood 450 um from its pins
   * - slice clocks brought to the band's mean
     - the ready paths
     - +0.3 ns on the ready, the same lost on the outputs
     - the slices stood 0.26 to 0.39 ns early; at the mean both directions
       within 0.1 ns of zero. 0.10 ns later than the mean was tried: the
       ready paths lost 0.15 ns to hold delay, so the offset stays 0
   * - partitions balanced on their registers' branch
     - every top path to and from a partition, and the chip's reference for
       the pixel ports
     - the partitions' registers 0.35 ns nearer the band
     - four delay buffers a partition went; flat setup at 5.88 ns -0.306 ->
       -0.045 ns
   * - outputs' extra hold repair 0.15 -> 0.03 ns
     - pixel and AXI outputs
     - about 0.3 ns of hold delay at the slow corner less
     - flat setup -0.045 -> -0.015 ns; flat hold on the outputs 0.16 to
       0.19 ns
   * - fetch engine: row split with a carry flop, product from two partial
       products
     - ``row``, ``product``, ``start`` (see the fetch engine's commit)
     - row leaves the near-critical list, product gains about 2 ns of logic
     - row +0.21 -> +0.88 ns, product +0.22 -> +1.08 ns, the new partial
       products +0.29 ns; flat setup -0.015 -> +0.053 ns
   * - partition hold repair 0.04 ns above the margin
     - the banks' data pins, which flat timing reads 0.02 ns below the
       partition
     - flat hold inside the partitions from +0.098 to about +0.12 ns
     - +0.104 ns flat; 900 more cells in the partition, 39.02 mW at 155 MHz
       (release 1.5: 38.77)
   * - ready inputs' extra hold repair 0.01 ns (0.03 ns tried)
     - ``pixN_ready`` into the slices, read 0.009 ns under the margin flat
     - a few hundredths of a ns of setup
     - at 0.03 ns: flat hold 0.117 ns, flat setup -0.169 ns; at 0.01 ns:
       flat hold 0.090 ns, setup +0.015 ns. Sign-off of that layout:
       ``ldc_top_170`` setup +0.056 ns, hold +0.131 ns
   * - the partition's RTL (planner, mesh rows, C3 to C7 and input gating)
       and layouts at 8 threads
     - partition register paths; power
     - see the partition's commit
     - partition sign-off at 5.88 ns (``--only slack``) setup +0.090 ns,
       hold +0.086 ns at ``pix_ready``, whose port reference sign-off takes
       from another register than the flow; top ``ldc_top_170`` -0.155 ns on
       19 ready endpoints, flat hold 0.053 ns
   * - partition inputs repaired against 0.05 ns more hold
     - the partition's input ports
     - hold at ``pix_ready`` over 0.10 ns in sign-off
     - partition sign-off at 5.88 ns setup +0.121, hold +0.145 ns
   * - hold first on the top's ready inputs: 0.05 ns more, repair's setup
       floor from +0.25 to -0.30 ns at the global routes' estimate
     - ``pixN_ready`` into the slices
     - flat hold on the ready over 0.10 ns, setup at 5.88 ns given up
     - with the floor at +0.25 ns hold repair never reached the ready paths
       (flat 0.049 ns); with no floor they took 0.6 ns of delay and missed
       at 6.45 ns too (-0.030 ns); at -0.30 ns flat timing at 6.45 ns
       passed (setup +0.480, port hold +0.122 ns) and ``ldc_top_170`` missed
       by 0.078 ns on 4 endpoints
   * - tried and dropped: no hold repair on the global routes at the top;
       the post-route repair's extra rounds and clock moves
     - the same
     - hold mended on the extracted routes alone, without the estimate's
       pessimism
     - ``ldc_top_170`` -0.150 ns on 57 endpoints; the extra rounds changed
       nothing
   * - hold delay trimmed after routing (flow/ldc_top/route_trim.tcl)
     - pixel paths under 0.10 ns of setup whose end holds with room
     - the 4 failing endpoints held 0.24 to 0.27 ns at the fast corner
       flat, so two or three buffers each can go
     - 31 buffers at 24 endpoints; ``ldc_top_170`` +0.080 ns setup, hold
       +0.137 ns; flat timing at 5.88 ns +0.005 ns setup, port hold +0.116
       ns; the pending row went
   * - tried and dropped: the SRAM latency taken off when the tree is built,
       and each SRAM's tap aimed at its earliest capture register
     - the tree stage's view of the read paths, and the margin check
     - the tree stage had kept the placement's latency on the SRAM clock
       pins, so its repairs saw the read paths 0.58 ns better than they
       were
     - the partition's tree stage read +0.043 ns (was +0.381), its margin
       check's tree gap +0.089 ns (within 0.10) but the placement gap -0.217
       ns (outside 0.20); the partition's new views then gave a top whose
       detailed route did not close (109 violations on TopMetal1 and
       Metal5), twice, so both changes were taken back and the margin check
       stays a miss

Flat hold inside the partitions, and the driver without parasitics
------------------------------------------------------------------

Release 1.5's flat hold inside the partitions was +0.091 ns at the fast
corner, at bank 1's address pins. On this release's layouts the worst flat
hold inside a partition was at a bank's data pins, +0.098 ns with the
partition's hold repair 0.02 ns above the margin, where the partition's own
timing read +0.12 ns: the top's tree drives the partition's clock pin with
another slew than the constraints' driver, and the early SRAM branch and the
deep register branches answer it differently. With the repair 0.04 ns above
the margin the flat figure is +0.104 ns.

Release 1.5 had tried the same repair and found one driver without
parasitics in ``u_cam3`` in flat timing. That layout was built again from
release 1.5's commit with the one setting changed, and the flat check again
named ``u_cam3/_19806_/Y``. The driver is an inverter on
``g_lane[1].u_lane.c4_frac_a``, and its net's route starts with a patch
rectangle at the driver's pin. In the flow's extraction of that net the
driver's node has no resistor to the rest of the net, so the net is
partially annotated, and the flat check counts a partially annotated
driver as unannotated. Read partition by partition, the report names the
net only in the partition read last, ``u_cam3``; the other three copies
carry the same split net. Sign-off extracts the layout itself and was not
affected. This release's layouts show no such net (0 drivers with loads
unannotated in every flat run above), and the flat check fails on one if it
comes back.

Release 1.6 at both periods
---------------------------

The release run of ``58ba26d`` signed off both levels at both grades from one
layout a level (run record, Release 1.6). Its endpoint groups (``make
groups`` in the run, with sign-off's own runs at 5.88 ns as a third reading
at that period):

.. list-table:: Worst setup slack in ns at the slow corner, lowest reading
   :header-rows: 1

   * - level
     - release 1.5 at 6.45 ns
     - release 1.5 at 5.88 ns
     - release 1.6 at 6.45 ns
     - release 1.6 at 5.88 ns
     - endpoints under 0.75 ns at 6.45 ns, 1.5 and 1.6
   * - ldc_cam
     - +0.256
     - -0.314
     - +0.654
     - +0.084
     - 644 and 24
   * - ldc_top
     - +0.099
     - -0.471
     - +0.555
     - -0.015 (flow); sign-off +0.080, flat +0.005
     - 521 and 235

No clock gate is short at 5.88 ns at either level: the worst gating checks
on the flow's extraction are +0.321 ns in the partition (the mesh row gate,
margin 0.10 ns) and +0.697 ns at the top (the fetch engine's burst gate,
margin 0.30 ns), +0.891 and +1.267 ns at 6.45 ns. The flow closes the gating
checks like any other path, so no gate had to move its enable, split or go.

SRAM advances on the extracted layout (``make clock-tree``), in ns:

.. list-table::
   :header-rows: 1

   * - SRAM
     - aim
     - slow corner
     - fast corner
   * - ``u_bank0``
     - 0.70
     - 0.765
     - 0.316
   * - ``u_bank1``
     - 0.70
     - 0.680
     - 0.292
   * - ``u_bank2``
     - 0.70
     - 0.715
     - 0.302
   * - ``u_bank3``
     - 0.70
     - 0.626
     - 0.297
   * - ``u_mesh.u_mesh_ram``
     - 0.70
     - 0.699
     - 0.291
   * - ``u_retbuf.u_retbuf_lo``
     - 0.50
     - 0.515
     - 0.212
   * - ``u_retbuf.u_retbuf_hi``
     - 0.50
     - 0.567
     - 0.243

Power on the workload at the typical corner: the partition draws 34.49 mW
at 6.45 ns (limit 40.0) and 37.80 mW at 5.88 ns (limit 43.8), the chip
170.19 and 186.51 mW (limits 200 and 219.0); the workload at the grade runs
at 5.8799 ns (goal at most 5.885 ns). Release 1.5 drew 38.77 and 185.17 mW at
6.45 ns.

What failed and what was not checked: the partition's stage margin check
and the top's Metal4 wire fit failed in the release run and stay open
(README, Open items). The lane products and the stepper's first stage were
not retimed. The groups' third reading at 6.45 ns for release 1.5 is
sign-off's; release 1.5 had no sign-off run at 5.88 ns. The power of each
change was measured only where its record says so.

Tables
~~~~~~

.. include:: speed-grade/release-1.6-ldc_cam.rst

.. include:: speed-grade/release-1.6-ldc_top.rst
