Top placement margin at 6.45 ns
===============================

Release 1.9's run failed the margin check on the top at 6.45 ns, where
release 1.8's layout had read a placement gap of -0.343 ns::

   FAIL  margin-check ldc_top: extracted WNS 0.572 ns, gap/margin 6_place -0.404/0.40, 7_cts +0.201/0.30 ns, outside at 6_place
   PASS  margin-check ldc_top: extracted WNS 0.002 ns, gap/margin 6_place -0.404/0.40, 7_cts +0.201/0.30 ns, repair bound at 6_place and 7_cts

We traced the gap on the working build of commit ``23d6175`` (release 1.9's
design and flow), whose ``make ldc_top-margin-check``, ``make GRADE=170
ldc_top-margin-check`` and ``make GRADE=170 flat-timing`` gave the release
run's lines again. Path figures come from sessions of the layout tool on
that build, with the functional constraints, timing each stage as the margin
check does (``report_checks`` added) and the extraction at the RC corners.
No layout was built for this record.

The gap
-------

The worst paths at both grades are the pixel ready inputs into the output
slices' skid and output registers. The pixel budget is 4.2 ns at both
periods, so these paths gain the whole 0.57 ns between the grades at every
stage alike. At 5.88 ns placement repair stopped at its margin (estimate
+0.406 ns) and the extraction reads +0.002 ns, so the gap at 6.45 ns is the
same -0.404 ns.

.. list-table:: ``pix2_ready`` to ``g_slice[2].u_slice.skid_data[12]`` at 6.45 ns, slow corner
   :header-rows: 1

   * - item
     - placement estimate
     - extraction
     - slack change
   * - reference register's clock, late
     - 0 (ideal)
     - 2.680 ns
     -
   * - slice register's clock, early
     - 0 (ideal)
     - 2.396 ns
     - -0.284 ns
   * - input buffer and ready tree
     - 0.407 ns
     - 0.422 ns
     - -0.015 ns
   * - skid mux (``sg13g2_mux2_1``)
     - 0.267 ns
     - 0.291 ns
     - -0.024 ns
   * - hold cell ``hold8309`` (``sg13g2_buf_1``)
     - none
     - 0.148 ns
     - -0.148 ns
   * - setup time (``sg13g2_sdfrbpq_2``)
     - 0.359 ns
     - 0.333 ns
     - +0.026 ns
   * - slack
     - +1.017 ns
     - +0.572 ns
     - -0.445 ns

Placement, on ideal clocks, sees neither of the two large parts. The port's
budget counts from the reference register's late clock and the capture takes
the slice register's early one, 0.28 ns apart at 5% OCV on 2.7 ns of
latency. The timer removes no common-path pessimism between a port's
reference pin and a register: the report gives ``clock reconvergence
pessimism 0.000`` although both clocks share the tree's first five buffers
(1.247 ns late, 1.112 ns early). Each ready path also keeps one hold cell,
about 0.04 ns at the fast corner and 0.12 to 0.15 ns at the slow one. Hold
repair adds these cells after the tree, and the route trim leaves them where
the end's hold would fall below the 0.14 ns that it keeps on slice
registers. On the 120 worst ends at 5.88 ns, every one a ready path, setup
ranges from +0.000 to +0.065 ns and hold from 0.126 to 0.167 ns at the fast
corner.

What was timed
--------------

Each hold cell on the 60 worst ready ends was timed in place as
``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_dlygate4sd1_1``, on the extraction (nothing was routed again).
Keeping 0.14 ns of hold, the worst end gained 0.006 ns as ``sg13g2_buf_4``,
the ``sg13g2_buf_4`` hold cells of slice 2 gained up to 0.015 ns as
``sg13g2_buf_1``, and the ends of slice 1, which carry ``sg13g2_buf_1``
already, gained nothing.

The trim's 0.14 ns rests on flat timing having read the ready inputs 0.04 ns
lower in hold than the top on an earlier layout. On this one flat timing
reads the same 120 ends 0.025 to 0.026 ns higher. The partitions' clock pin
arrivals and their view's mean register latency predict that shift: the
chip's mean register sits 0.026 ns after the top's at the fast corner
(1.027 against 1.001 ns) and 0.054 ns before it at the slow one, which is
also the difference between flat and top setup (+0.053 against +0.002 ns).

With the slice registers' hold taken down to the flow's 0.10 ns, one
hold cell at a time, the ends whose ``sg13g2_buf_1`` leaves them 0.137 to
0.140 ns of hold still keep it. The 5.88 ns WNS would then be about +0.01 ns
(``g_slice[1].u_slice.out_data[18]``, +0.008 ns with 0.140 ns of hold),
a placement gap of about -0.395 ns at 6.45 ns. That layout was not built.
It would spend the ready inputs' hold down to the flow's margin on about 50
ends for a few picoseconds inside the check, less than a new route moves
these paths.

Outcome
-------

The margin stays 0.40 ns and the target stays missed on release 1.9's
layout. It is listed in ``signoff/pending`` as
``ldc_top_margin_check_6_place``, and the README names it with the Metal1
wire C where it says that the release is not signed off. A wider ready
window needs less OCV on these paths, that is, less clock latency from the
clock port to the slice registers than the band's 2.7 ns; the top's clock
structure was not changed for this record.

Not checked: the in-place figures were timed without routing again, and the
+0.01 ns estimate is the sum of timed cell delays, not a layout.
