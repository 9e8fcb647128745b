Release 1.8
===========

Release 1.8 mends three faults of the configuration path (`their record
<cfg-faults.rst>`_) and lays both levels out again on the mended RTL. The
partition gains the output ``stat_row_w16``, so its pins, views and layout
change, and the top follows on the new views. The figures below come from
the working build at 8 threads unless a line names another run.

Partition
---------

The partition built on the mended RTL without a flow change. The flow check
at 5.88 ns read setup +0.103 ns (slow, maximum RC) and hold +0.132 ns (fast,
minimum RC), and the whole sign-off runs of ``ldc_cam`` and ``ldc_cam_170``
passed.

Top: the ready windows
----------------------

On the new views the top's first layout missed the flow check at 5.88 ns by
0.012 ns (slow, maximum RC) on slice registers loaded under ``pixN_ready``::

   FAIL  setup func slow        worst -0.012 ns at g_slice[1].u_slice.out_data[21]$_DFF_P_/D, total -0.111 ns, on ldc_top.slow.spef

The path runs from the port through the ready tree and the slice's
multiplexer into two hold buffers. Its end held 0.163 ns at the fast corner
on minimum RC, room for one buffer, but the route trim had not touched it: it
judged both corners on the nominal extraction, where the setup of these
paths read more than 0.11 ns higher, above its 0.10 ns threshold.

The trim now reads the slow corner at maximum and the fast one at minimum
RC, and runs in rounds on a new extraction each, since taking a buffer out
moves the routes around it. Kept at the repairs' 0.12 ns of hold, it still
left ``g_slice[2].u_slice.out_data[23]`` 0.009 ns short, with 0.159 ns of
hold in its second round; at 0.11 ns the flow check passed. Flat timing of
that layout then read 0.067 ns of hold on ready paths that carry no hold
buffer at all (``pix0_ready`` to ``g_slice[0].u_slice.out_data[12]``, 0.10
asked), with 0.25 ns of setup to spare. So the trim also adds a hold buffer
at the register of a ready path whose extracted hold falls below 0.11 ns,
where setup keeps 0.05 ns (``482a28d``). A first version of the additions
called the repair command for hold, which inserted 428 buffers over the whole
top and left the ready ends where they were; a second let the trim take the
added buffers out again in the next round. The version kept adds
``sg13g2_buf_1`` at the D pin and leaves those buffers to later rounds.

.. list-table::
   :header-rows: 1

   * - top at 5.88 ns
     - trim on nominal RC
     - at the RC corners, in rounds, 0.11 ns
     - and hold buffers added (kept)
   * - trim rounds
     - 175 buffers taken out
     - 270, then 7 taken out
     - 270, then 7 taken out and 29 added, then nothing
   * - flow check, setup (slow, max RC)
     - -0.012 ns
     - +0.038 ns
     - +0.038 ns
   * - flow check, hold (fast, min RC)
     - +0.074 ns
     - +0.074 ns
     - +0.108 ns
   * - flat timing, setup / hold
     - not run
     - +0.070 / +0.067 ns
     - +0.070 / +0.101 ns

Top: the wire fit
-----------------

On this layout the top's Metal4 wire C estimate reads 0.910 of the
extraction (bound 8%), where release 1.7's read 0.945. The other layers stay
within 5.6%. A new fit from this layout's extraction, and one pooling it with
the layout built on that fit, met every layer (C within 8%), but neither
layout met timing:

.. list-table::
   :header-rows: 1

   * - top layout
     - flow check, 5.88 ns
     - flat timing, 5.88 ns
     - placement gap (0.40)
     - wire C, worst layer
   * - release 1.0's fit (kept)
     - +0.038 / +0.108 ns
     - +0.070 / +0.101 ns
     - -0.343 ns
     - Metal4 0.910
   * - fit of this layout
     - -0.086 (``u_fetch``) / +0.068 ns
     - -0.086 / -0.016 ns
     - -0.463 ns
     - within 8%
   * - fit of both routes
     - -0.032 (``u_fetch``) / +0.100 ns
     - -0.039 / +0.107 ns
     - -0.409 ns
     - within 8%
   * - fit of both routes, routing stages repaired against 0.10 ns
     - +0.020 / +0.099 ns
     - -0.010 / +0.045 ns (an output)
     - -0.415 ns
     - within 8%

The release keeps release 1.0's fit, and the wire correlation check fails on
the top's Metal4 C. The fit trials were built in a worktree of their own and
are not committed.

The release run
---------------

A fresh clone of ``0f22f98`` with an empty build folder ran ``make signoff
THREADS=8 RECORD=1 RELEASE=1``. Both levels' DEF equal the working build's
(sha256). It took 159 minutes, and 39 of
40 steps passed. The one that failed is the wire correlation check, on the
top's Metal4 C (above).

::

   SIGNOFF PASS ldc_cam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldc_cam_170: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS ldc_top_170: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   FAIL  rc-correlation ldc_top: 3788 nets (3523 signal), Metal4 layer_rc C -9.0%
   PASS  flat func  slow setup WNS 0.070 ns TNS 0.000 ns, hold WNS 0.309 ns TNS 0.000 ns, boundary hold WNS 0.351 ns, 4 partitions, 0 unannotated drivers with loads (2085 in all)
   PASS  flat func  fast setup WNS 0.877 ns TNS 0.000 ns, hold WNS 0.101 ns TNS 0.000 ns, boundary hold WNS 0.101 ns, 4 partitions, 0 unannotated drivers with loads (2085 in all)
   PASS  flat-timing ldc_top at 5.88 ns: modes func shift, corners slow typ fast, logs in build/checks_170/flat
   PASS  margin-check ldc_top: extracted WNS 0.039 ns, gap/margin 6_place -0.343/0.40, 7_cts +0.233/0.30 ns, repair bound at 6_place and 7_cts

The release runs:

::

   SIGNOFF PASS ldc_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ldc_cam_170: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ldc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ldc_top_170: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
   * - ldc_cam setup at 6.45 / 5.88 ns, hold
     - +0.779 / +0.209, +0.147 ns
     - +0.697 / +0.127, +0.152 ns
   * - ldc_top setup at 6.45 / 5.88 ns, hold
     - +0.716 / +0.146, +0.134 ns
     - +0.672 / +0.102, +0.131 ns
   * - power, partition / chip, 155 and 170 MHz
     - 34.46 / 168.94, 37.77 / 185.12 mW
     - 34.82 / 171.23, 38.16 / 187.64 mW
   * - flat timing at 5.88 ns, setup / hold
     - +0.079 / +0.105 ns
     - +0.070 / +0.101 ns
   * - top spare distance
     - 257 um (open)
     - 215 um
   * - top Metal4 wire C, estimate / extraction
     - 0.945
     - 0.910 (open)
   * - mutants, partition / top
     - 28 and 18 / 26 and 19
     - 27 and 18 / 27 and 19

CI (``.ci/run`` with an empty HOME, on a fresh clone of ``0f22f98`` at 6
threads, beside the release run) passed 23 of 23 steps in about 26 minutes,
``bench-cfg`` included.
