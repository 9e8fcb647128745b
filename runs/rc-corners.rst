RC corners, the top's port reference and antennas
=================================================

Release 1.0 wrote the partition's timing models and the hand-off SPEF on one
nominal extraction, and timed the flat chip on it, while sign-off times the
slow corner at maximum and the fast one at minimum RC. The flow now extracts
each level at the three corners (commit ``3847727``), and the models, the
hand-off and flat timing read the file of their corner. The figures below
come from the working builds at each commit, at 8 threads. The release run
that confirms them is recorded in ``release-1.1.rst``.

Partition models at the RC corners
----------------------------------

The partition's layout did not change. Its views on the new extraction moved
the top's tree and repair, and the top rebuilt on them came out as follows
(first row). The top alone is the final layout on its slow extraction with the
sign-off constraints, from ``make margin-check``. Flat timing is ``make
flat-timing``.

.. list-table::
   :header-rows: 1

   * - layout
     - top alone, setup slow
     - flat setup slow / typ / fast
     - flat port hold, fast, func / shift
   * - release 1.0, flat on nominal RC
     - +0.121 (sign-off)
     - +0.110 / - / -
     - +0.130 / +0.130
   * - views at RC corners, flow as in 1.0
     - +0.029
     - -0.234 / +0.629 / +1.226
     - +0.125 / +0.099
   * - partitions balanced to the band (``9140b61``)
     - +0.130
     - +0.195 / +0.888 / +1.248
     - +0.120 / +0.096
   * - corner wires in the top's flow, checks read parasitics first
       (``3f6f2b0``)
     - +0.191
     - +0.192 / +0.895 / +1.268
     - +0.112 / +0.112

The failing paths started at the pixel ready inputs::

    Startpoint: pix3_ready (input port clocked by core_clk)
    Endpoint: g_slice[3].u_slice.out_data[9]$_DFFE_PP_
       2.453    2.453   clock network delay (propagated)
       4.192    6.645 v input external delay
       ...
       1.950    8.400   clock network delay (propagated)
              -0.234   slack (VIOLATED)

The same endpoint now has +0.340 ns in flat timing, and the worst ready path
+0.199 ns. The cause was the port reference. Sign-off times the top with the
partitions as macros, so its budgets count from the mean clock arrival of the
band's registers. In the chip they count from the mean over every register,
and 18,284 of the 21,394 on ``core_clk`` are inside the partitions. The tree builder balanced
the band against each partition's latest register, and left the partitions'
mean 0.13 ns before or after the band's, depending on the route. With 35% of
the period inside, the ready paths could not meet both references. We first
timed the ports in the flow against both means, with the partitions' mean
taken from their clock pins and the views' clock tree path. That failed,
because one input delay holds at every corner, so the fast corner's offset
asked the slow corner for 0.75 ns of false hold on the ready paths. The fix
that stayed balances the clock instead: after the tree, buffers at the driver
of each partition's clock net bring the partitions' mean to the band's. A
buffer next to the pin put the south partitions 0.3 ns late, because it then
drove their long clock wire itself. On the final layout the two means are
within 0.012 ns at the slow corner and 0.005 ns at the fast one in flat
timing (2.344 against 2.356 ns, and 1.002 against 0.997 ns). The 0.08 ns of extra input hold from release 1.0 is dropped.

The removal check of ``cfg_rst_n`` in shift mode had 0.096 ns at the fast
corner, under the flow's hold margin of 0.10 ns, because the flow repairs on
nominal wires. The top's flow timer now scales net delays by 1.12 late and
0.88 early (``block(corner_net_derate)``), and the path has 0.112 ns.

The flat check itself was wrong in one respect. It read the constraints before
the parasitics, so the port budgets picked their reference register on
unannotated wires: on one route a clock-gated register 0.16 ns past the mean
at the fast corner, which read the pixel outputs' hold 0.04 ns short. Flat
timing and the margin check now read the parasitics first and again after the
constraints, as sign-off does. The figures of release 1.0 were taken the old
way.

Whole sign-off of the top on the layout of ``3f6f2b0``: 30 of 31 passed, setup
+0.283 ns at the slow corner and hold +0.123 ns. The one failure was the
record check, since the setup slack had moved from the recorded +0.121 ns;
the release run records anew.

Extraction against sign-off
---------------------------

The flow's SPEF files of both levels at all three corners equal those that
sign-off extracted from the same layouts, apart from the date line. ``make
rc-agreement`` timed the paths of the sign-off reports again on them, with
the constraints as sign-off read them:

.. list-table::
   :header-rows: 1

   * - level
     - paths
     - same cell Liberty as sign-off
     - the flow's cell Liberty
   * - ``ldc_cam``
     - 60
     - +0.0000 ns at most
     - -0.119 ns at most
   * - ``ldc_top``
     - 105
     - +0.0001 ns at most
     - -0.183 ns at most

Sign-off reads the stock flow platform's copy of the cell Liberty, revision
0.1.3, and the flow the kit's revision 0.1.4, whose loads read about 1.5 fF
higher. The check was seen to fail with the nominal extraction read at every
corner (+0.128 ns at the slow corner). A first version timed with our own
constraints in the layout tool and differed by up to 0.12 ns; the cause was
the Liberty revision, and for ports also the capacitance unit of the written
constraints (fF), which had loaded them with 15 pF.

Partition model against flat timing
-----------------------------------

``make liberty-check`` on the layout of ``3f6f2b0``: the model was at most
+0.0049 ns optimistic against flat timing at any partition pin, over 6,672
comparisons at the slow and fast corners in both modes (bound 0.015 ns). It
failed with the fast model read at the slow corner (+2.32 ns) and with a slow
model written on the nominal extraction (+0.120 ns).

Antennas
--------

The stricter deck (``make antenna-check``) found no marker on either level,
before and after:

.. list-table::
   :header-rows: 1

   * - layout
     - ``ldc_cam``
     - ``ldc_top``
   * - release 1.0
     - 0 (6 min)
     - 0 (13 min)
   * - ``3f6f2b0``
     - 0 (same layout)
     - 0 (18 min)

The diodes that the top puts beside each partition input and each gate that
a partition drives already cover the partition's edge. With those 954 diodes
deleted from the top's GDS, the check failed (the deck's report judged again
with ``--judge-only``, after the first run had stopped on the trailing period
of the rules' descriptions)::

    Ant.b_Metal3: 56 markers
    Ant.b_Metal4: 210 markers
    Ant.b_Metal5: 346 markers
    Ant.b_TopMetal1: 346 markers
    Ant.b_TopMetal2: 346 markers
    FAIL  antenna ldc_top: 1304 markers, 134 within 1.1 times their rule's
    limit, 1170 over it or without a ratio; worst ratios 1906.4, 1860.8, ...

The partition's abstract already held antenna values from the layout tool.
The hand-off read-back now compares each pin's gate and diffusion area with
the cells that its net reaches in the final netlist. All 231 areas that the
abstract gives agree, and the two pins without one (``cam_id``) reach no cell.
