Mesh rows around a frame's last row
===================================

Release 1.8 judged a mesh row at the wrong frame's width in three cases near
the running frame's last row (RTL of ``02f6472``). A row of the running frame
was taken for a bad packet when it was decoded in the first cycle in which
its slot showed free (case A), or a few cycles earlier while the slot was
still full, where MESH_OVERFLOW is owed (case B). A row of the next frame
decoded right behind the running frame's last row was judged at the running
width, so a length that differed set BAD_PACKET instead of MESH_OVERFLOW
(case C). Commit ``fe8680d`` mends ``cam_ctrl`` and ``ldc_cfg_dec``, and
``397be6f`` adds two runs to the configuration path's bench.

Cause and mend
--------------

``cam_ctrl`` showed the running frame's width on ``stat_row_w16`` while
``walk & ~(frame_last_row & (&slot_valid))``. When the last tile of the
next-to-last tile row was taken, the walk moved to the last tile row while
both slots were still valid, since the upper slot is freed only at that
tile's ``copy_done``. The frame seemed to need no more rows, and
``stat_row_w16`` read 0 until the cycle after the copy, so the decoder judged
the row at the next frame's WIDTH16 (cases A and B). The frame now still needs
rows while the walk waits for the node copy of a tile that frees a slot
(``free_wait``).

At the other end, ``stat_row_w16`` falls three edges after the decoder
forwards a row's last node and the decoder's copy one edge later, as after a
START. A mesh header of a camera now waits four cycles after the last node
of that camera's previous row, as it already did after its START (the wait
register is ``width_wait``, formerly ``start_wait``).

Tests before and after
----------------------

``row_free_edge`` offers row 2 of a 32 x 32 frame, with SIZE written for a
16 x 16 frame behind the START, at 56 delays 2.5 ns apart (60 to 197.5 ns
after the START's data word), alternating two phases of ``core_clk``. Whole
``cfg_clk`` cycles move a row about three ``core_clk`` cycles at a time and
can step over case A's single cycle, so the bench stretches one low phase of
``cfg_clk``. ``next_row_behind`` sends row 2 of a 16 x 32 frame and then row 0
of a 32 x 16 frame, 20 to 77.5 ns after row 2's last node, in 24 steps. Each
row must be taken or refused with MESH_OVERFLOW and never be a bad packet, a
refused row is sent again, and both frames of each trial must complete.

Runs in Verilator at 6.45 ns (5.88 ns in parentheses); the simulator of
``make THREADS=4 bench-cfg`` gave the same counts:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - taken / refused / bad packet
     - verdict
   * - ``row_free_edge``
     - ``10cbb26`` (before)
     - 16 / 24 / 16 (17 / 24 / 15)
     - BENCH FAIL
   * - ``row_free_edge``
     - ``fe8680d`` (after)
     - 18 / 38 / 0 (19 / 37 / 0)
     - BENCH PASS
   * - ``next_row_behind``
     - ``10cbb26`` (before)
     - 4 / 15 / 5 (6 / 15 / 3)
     - BENCH FAIL
   * - ``next_row_behind``
     - ``fe8680d`` (after)
     - 4 / 20 / 0 (6 / 18 / 0)
     - BENCH PASS

The first failures on the RTL before the mend, at 6.45 ns::

   FAILED at 202575.891 ns: row 2 132.5 ns after the START, phase 1, camera 1: bad packet, GSTATUS 00000002, STATUS 00000015
   FAILED at 1918.391 ns: next row 0 20.0 ns after row 2, phase 0, camera 0: bad packet, GSTATUS 00000002, STATUS 0000001d

The four earlier runs of the bench pass on both RTLs. ``row_free_edge``
takes about 4.8 s and ``next_row_behind`` 1.8 s in Verilator. ``signoff run
signoff/ldc_top.toml --only design,bench,coverage`` passed on the mended RTL
(lines 100%, branches 98.8%).

What the bench does not show
----------------------------

- A probe of the partition's signals, built only for the sweep and not
  kept, showed slot 0 free 24 cycles after the START reached the partition
  (MODE 0), and case A's single cycle hit 2 times a run at 5.88 and 6.45 ns
  and case B's window 11 to 14 times. The committed bench is black-box and
  cannot tell A from B, and two hits of case A is a thin margin.
- A black-box bench cannot tell trial by trial whether a slot was full. The
  runs fail when a row is refused more than one ``core_clk`` cycle after an
  earlier delay was taken, which assumes that the slot frees at the same
  point in every trial, as the probe showed.
- The decoder's wait after a row's last node is exactly the four cycles that
  the width takes to arrive, as the wait after a START is. A partition whose
  width path grew by a cycle would need a longer wait, and the bench would
  then fail at the shortest delay of ``next_row_behind``.
