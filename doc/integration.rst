Integration notes
=================

This page is for the chip team that places ``ldc_top`` and for the owner of
the demosaic block that takes its pixel streams.

Hand-off views
--------------

``make ldc_cam ldc_top-route`` builds both levels from this checkout. The
partition's views are written to ``build/ldc_cam/views`` (LEF and one
Liberty model a corner, each written in a session with only that corner
loaded), its GDS to ``build/ldc_cam/final``. The top's DEF, netlist and GDS
are in ``build/ldc_top/final``, and its SDC by mode in ``constraints/``. The
top is not signed off yet (see the README).

Pixel interface
---------------

Each camera's stream leaves a flop of the top's output slice, and
``pixN_ready`` enters a flop, so the demosaic side has 65% of the 6.45 ns
period outside, and we use the rest inside (about 2.25 ns at the slow corner).
The pins are on the east edge, camera 0 northmost. From north to south each
camera's group is ``pixN_valid``, ``pixN_ready``, ``pixN_sof``, ``pixN_eot``,
then ``pixN_data[0]`` to ``pixN_data[23]``. ``pixN_data[11:0]`` is the left
pixel of a horizontal pair and ``[23:12]`` the right one. The output is still a
Bayer mosaic in the camera's CFA phase, so the demosaic block uses the same
phase register value that the host wrote to MODE.

A frame leaves in tiles of 16 rows by 16k columns, not in raster order
(interface page, Frames and output). The demosaic side either buffers 16
rows of a tile row or works tile by tile, and ``pixN_eot`` marks the end of
each tile.

Clocks, resets and test
-----------------------

``core_clk`` (6.45 ns) and ``cfg_clk`` (20 ns) are independent. Both resets
are asserted asynchronously and must stay low at least 160 ns (8 cycles of
``cfg_clk``), which also covers 16 cycles of ``core_clk``. ``core_rst_n`` is
the AXI interface's ARESETn. In scan shift both clocks run at 40 ns with
``scan_en`` and ``test_mode`` at 1. ``scan_in``/``scan_out`` bits 7:0 are the
top's chains (bit 7 on ``cfg_clk``), bits 8c+15:8c+8 camera c's.

Power
-----

The top's supply pins are TopMetal2 straps of 10 um, in pairs every 75 um,
5 um apart, across the whole die. The static drop budget is 3% a rail, shared
as 1.0% at the top and 2.0% in each partition.
