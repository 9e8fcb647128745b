Release 1.9
===========

Release 1.9 mends three cases in which a mesh row was judged at the wrong
frame's width around the running frame's last row (`their record
<mesh-rows.rst>`_). The mend changes ``cam_ctrl`` in the partition and
``ldc_cfg_dec`` at the top, so both levels were laid out again. The figures
below come from the working build at 8 threads unless a line names another
run, and timing is at 5.88 ns, where the flow closes.

Partition
---------

The first layout of the mended partition passed its flow check at +0.014 ns,
on one path through an ``sg13g2_a221oi_1`` into 0.045 pF of wire
(``u_tile.fill_count[4]``). The routed repair had read that path at +0.176
ns: it times the slow corner on the nominal extraction with net delays
scaled up, which misses what 12% more capacitance does to the cell that
drives it. The margin check failed (extraction 0.225 ns under the placement
estimate, margin 0.20, and 0.172 ns under the tree's, margin 0.10).

The route stage now reads the extraction at maximum RC, as sign-off times the
slow corner, and sizes cells on paths short of 0.10 ns (``route_size.tcl``,
commit ``cade9c8``). It took six larger cells::

   FLOW route_size setup at maximum RC 0.012 ns before
   FLOW route_size setup at maximum RC 0.103 ns after
   PASS  setup func slow        worst 0.134 ns at u_tile.fill_count[4]$_DFF_PP0_/D, total 0.000 ns, on ldc_cam.slow.spef
   PASS  margin-check ldc_cam: extracted WNS 0.134 ns, gap/margin 6_place -0.106/0.20, 7_cts -0.053/0.10 ns

Top: the wire fit
-----------------

On the mended RTL the top's Metal4 C read 0.892 and then 0.883 of the
extraction (release 1.8: 0.910), and no other layer left 6%. Fits of every
layer had moved the placement estimate and the layout with it in release
1.8, so ``rcfit.py`` now fits named layers alone. Metal4 alone, on release
1.8's route and the second route of the mended RTL (1036 nets), went from
0.1330 to 0.1631 fF/um (``dca2920``), and the layouts built with it read
Metal4 at 0.964 to 1.008.

Metal1 then left the bound instead. It carries most of only 91 long nets, and
read 0.919 (-8.1%) on the last three layouts, all on the same values (1.019 on
release 1.8's). Two refits were built and not kept:

.. list-table::
   :header-rows: 1

   * - fit
     - Metal1 / Metal4 C (fF/um)
     - wire correlation
     - flow check, setup / hold
   * - Metal4 alone (kept)
     - 0.1379 / 0.1631
     - Metal1 -8.1%
     - +0.002 / +0.097 ns
   * - Metal1 and Metal4, three routes
     - 0.1514 / 0.1662
     - within 8%
     - -0.228 / +0.098 ns
   * - Metal1 alone, two routes
     - 0.1556 / 0.1631
     - Metal1 +11.1%
     - +0.008 / +0.073 ns (an SRAM pin; flat hold +0.073 ns)

The three-route fit also moved Metal4, and with it the clock tree's estimate
(the mean of Metal3 and Metal4), so the tree and everything after it
changed: ten partition clock buffers, and the top's setup at -0.228 ns. The
release keeps Metal4 alone, and the Metal1 miss stands in
``signoff/pending``.

Top: the pixel ports
--------------------

Every layout of the mended RTL on release 1.8's flow missed either the
top's setup at 5.88 ns on a pixel ready path or flat timing on the pixel
ports. Five causes were found by reading the paths, and each change below
came from one of them (``58f28bc``).

- Hold repair on the routes sized five of ``pix2_ready``'s tree buffers down
  to ``sg13g2_buf_2``, and every select of their clusters lost setup (-0.074
  ns). The input buffer and the tree are now ``sg13g2_buf_8`` and left alone
  by repair.
- The route trim worked on slice registers and ports only, counted each hold
  cell at 0.04 ns and stopped at the port's output buffer. A fetch register
  kept a 0.67 ns delay cell with 0.53 ns of hold while missing setup by
  0.114 ns, an ``sg13g2_dlygate4sd1_1`` at a slice register stayed because
  its 0.09 ns did not fit 0.086 ns of room, and outputs kept hold cells behind
  their buffers. The trim now works on every late path, counts each cell's
  delay at the fast corner, stops once the setup is met, makes a cell faster
  where the end keeps its margin with the new cell timed in place, and gives
  a slice register that still misses setup the larger size, 0.02 ns less
  setup time.
- Hold repair made output buffers delay cells (``sg13g2_dlygate4sd3_1``,
  0.85 ns at the slow corner) or put ``sg13g2_buf_1`` cells on the pin nets,
  0.5 ns each. The output pins are now driven by ``sg13g2_buf_4`` cells that
  repair leaves alone with their pin nets.
- Flat timing takes the port reference from the chip's registers, 85% of them
  in the partitions, and the top from its own. With the partitions 0.18 ns
  early, flat timing's reference stood 0.15 ns before the top's at the slow
  corner (0.45 ns with the layout tool's early reading of the reference), and
  flat timing read an output at -0.154 ns where the top read +0.200 ns.
  Balanced to the band, the reference came 0.14 ns after the top's and flat
  timing read the ready inputs 0.14 ns lower in setup and the outputs 0.12
  ns lower in hold (flat hold +0.022 ns).
- The partition balance read each partition at its view's latest sink with 5%
  on a derate that the view already holds, 0.18 ns later than flat timing
  found it (2.571 against 2.748 ns for the band at the slow corner). The views
  now carry the registers' mean latency, and the balance leaves the
  partitions up to 0.10 ns before the band. At 0.15 ns before it, three
  partition clock buffers went in and the first detailed route did not
  converge (86 to 160 violations over ten passes); the run was stopped.

The trim keeps 0.14 ns of hold on slice registers and outputs, for flat
timing's 0.10 ns and the 0.04 ns by which it read them lower, while their
setup allows, and goes down to the flow's 0.10 ns only where the setup that
sign-off (slice registers) or flat timing (outputs) judges is short.

.. list-table:: Top layouts at 5.88 ns (flow check: sign-off's timer; flat: own check)
   :header-rows: 1

   * - layout
     - flow check setup / hold
     - flat setup / hold
     - wire correlation
   * - release 1.8's flow
     - -0.074 / +0.101 ns
     - not run
     - Metal4 -10.8%
   * - ready tree fixed, Metal4 fit, trim by measured delays
     - +0.059 / +0.110 ns
     - +0.015 / +0.110 ns
     - within 8%
   * - the same on the partition sized at maximum RC
     - +0.035 / +0.113 ns
     - -0.154 / +0.077 ns
     - within 8%
   * - trim for flat timing, output drivers, partitions 0.25 ns early
     - +0.007 / +0.108 ns
     - -0.090 / +0.058 ns
     - within 8%
   * - partitions balanced to the band
     - -0.027 / +0.112 ns
     - -0.071 / +0.022 ns
     - within 8%
   * - partitions up to 0.10 ns early, larger registers, 0.10 ns floor (kept)
     - +0.002 / +0.097 ns
     - +0.053 / +0.117 ns
     - Metal1 -8.1%

The kept layout passes the margin check (extracted WNS +0.002 ns, placement
gap -0.404 ns against 0.40 with repair bound, tree gap +0.201 ns), with no
setup to spare at 5.88 ns in the flow's reading. Hold reads +0.097 ns at a
slice register in the flow check, below the flow's own 0.10 ns, where the
trim gave hold up for setup. Flat timing reads the same end at +0.123 ns,
the worst of the port paths.

The release run
---------------

A fresh clone of ``98a2f19`` with an empty build folder ran ``make signoff
THREADS=8 RECORD=1 RELEASE=1``. Both levels' DEF equal the working build's
(sha256). It took about 167 minutes, and 38 of 40 steps passed. The two that failed are the wire correlation check, on
the top's Metal1 C (above), and the margin check at 6.45 ns, where the
top's extraction reads 0.404 ns under the placement stage's estimate
(margin 0.40); at 5.88 ns the stage is repair bound and the check passes.

::

   SIGNOFF PASS ldc_cam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldc_cam_170: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ldc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS ldc_top_170: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   FAIL  rc-correlation ldc_top: 3869 nets (3599 signal), Metal1 layer_rc C -8.1%
   FAIL  margin-check ldc_top: extracted WNS 0.572 ns, gap/margin 6_place -0.404/0.40, 7_cts +0.201/0.30 ns, outside at 6_place
   PASS  margin-check ldc_top: extracted WNS 0.002 ns, gap/margin 6_place -0.404/0.40, 7_cts +0.201/0.30 ns, repair bound at 6_place and 7_cts
   PASS  flat func  slow setup WNS 0.053 ns TNS 0.000 ns, hold WNS 0.269 ns TNS 0.000 ns, boundary hold WNS 0.320 ns, 4 partitions, 0 unannotated drivers with loads (2085 in all)
   PASS  flat func  fast setup WNS 0.855 ns TNS 0.000 ns, hold WNS 0.117 ns TNS 0.000 ns, boundary hold WNS 0.123 ns, 4 partitions, 0 unannotated drivers with loads (2085 in all)

The release runs:

::

   SIGNOFF PASS ldc_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ldc_cam_170: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ldc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS ldc_top_170: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - ldc_cam setup at 6.45 / 5.88 ns, hold
     - +0.697 / +0.127, +0.152 ns
     - +0.767 / +0.197, +0.157 ns
   * - ldc_top setup at 6.45 / 5.88 ns, hold
     - +0.672 / +0.102, +0.131 ns
     - +0.636 / +0.066, +0.135 ns
   * - power, partition / chip, 155 and 170 MHz
     - 34.82 / 171.23, 38.16 / 187.64 mW
     - 34.73 / 171.21, 38.07 / 187.61 mW
   * - flat timing at 5.88 ns, setup / hold
     - +0.070 / +0.101 ns
     - +0.053 / +0.117 ns (port paths +0.123 ns)
   * - top wire C, worst layer
     - Metal4 0.910 (open)
     - Metal1 0.919 (open), Metal4 0.964
   * - top placement gap (0.40)
     - -0.343 ns
     - -0.404 ns (open)
   * - mutants, partition / top
     - 27 and 18 / 27 and 19
     - 27 and 18 / 27 and 19

Sign-off reads the top at 5.88 ns at +0.066 ns of setup and +0.135 ns of
hold, where the flow check, in sign-off's timer on the flow's extraction,
reads +0.002 and +0.097 ns.

CI (``.ci/run`` with an empty HOME, on a fresh clone of ``98a2f19`` at 8
threads, beside the release run) passed 23 of 23 steps in about 36 minutes.
