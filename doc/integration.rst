Integration notes
=================

This page is for the chip team that places ``ldc_top`` and for the owner of
the demosaic block that takes its pixel streams.

Hand-off views
--------------

``make handoff`` builds both levels where an input changed and copies their
views into ``build/handoff``, one folder for each of ``ldc_cam`` and
``ldc_top`` and one, ``tech``, for the flow's technology set-up. Each folder
holds a ``SHA256SUMS`` of its files. The views come from the level's own
stages and from the extraction of the project's checks, each under a content
stamp, so a second call rebuilds and copies nothing unless an input changed.
``make BLOCK-handoff`` does one level, and ``make signoff`` runs it. Nothing
in ``build/handoff`` is committed. Both levels are signed off (see the
README).

Release 1.5 is a new all-layer revision of both levels (README, Release
1.5), and ``make signoff`` writes the hand-off of both from the RTL, as a
plain ``make handoff`` does. Release 1.4's top was a metal-only ECO of the
release 1.3 top, whose hand-off its own commit writes with
``TOP_LAYOUT=build/ldc_top_eco``.

In the table BLOCK stands for ``ldc_cam`` or ``ldc_top``. The target is the
one that writes the view into the level's build folder, from where
``make handoff`` copies it. Slow is the kit's 1.08 V and 125 C, typical
1.20 V and 25 C, and fast 1.32 V and -40 C (the SRAMs' fast views are at
-55 C).

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - view
     - file
     - target
     - corners
     - estimated or left out
   * - layout
     - ``BLOCK.gds``
     - ``BLOCK-gds``
     -
     - Nothing. The kit's cell and SRAM layouts are merged in, and the
       top's layout holds the partition's four times.
   * - abstract
     - ``BLOCK.lef``
     - ``BLOCK-views``
     -
     - The obstructions are the layout tool's merged shapes, which cover
       77% to 98% of the block on each routing layer below the supply pins.
       The supply pin layer (TopMetal1 in the partition, TopMetal2 at the top)
       carries the straps themselves. The antenna gate and diffusion areas of
       the signal pins are checked against the final netlist (Reading the
       views back). The partial metal areas come from the layout tool and
       were not checked by us.
   * - timing model
     - ``BLOCK.slow.lib``, ``BLOCK.typ.lib``, ``BLOCK.fast.lib``
     - ``BLOCK-views``
     - one a corner, each written in a session with only that corner
       loaded; they serve both grades, since a timing model's arcs do not
       depend on the period
     - Wire delays come from the extraction at the corner's RC (see
       Extraction). The models carry no power. In the top's model the
       partitions are their own models.
   * - netlist
     - ``BLOCK.v``
     - ``BLOCK-fill``
     -
     - Nothing. Fill cells are included.
   * - netlist with supplies
     - ``BLOCK.supply.v``
     - ``BLOCK-supply-netlist``
     -
     - Nothing. The supply pins of every cell, SRAM and partition are on the
       ports ``VDD`` and ``VSS``.
   * - parasitics
     - ``BLOCK.slow.spef``, ``BLOCK.typ.spef``, ``BLOCK.fast.spef``
     - ``BLOCK-extract``
     - slow at maximum RC, typical nominal, fast at minimum RC
     - Capacitance is the nominal extraction's times 1.12 and 0.88, and
       resistance is nominal at every corner (see Extraction).
   * - constraints
     - ``BLOCK.func.sdc``, ``BLOCK.func_170.sdc``, ``BLOCK.shift.sdc``
     - none, copied from ``constraints/``
     - both, as sign-off reads them
     - ``BLOCK.func.sdc`` takes ``core_clk``'s period from the environment
       variable ``CORE_PERIOD`` and is the 155 MHz grade's (6.45 ns)
       without it; ``BLOCK.func_170.sdc`` sets 5.88 ns and reads it. The
       partition's budget of 2.0 ns outside each port rests on the plan's
       estimate of a buffered TopMetal1 run (plan, Partition port budgets)
       and holds at both grades.
   * - technology set-up
     - ``tech/sg13g2.tcl``, ``tech/sg13g2_top.tcl``, ``tech/ldc_top.tcl``
     - ``tech``, and ``ldc_top-synth`` for the top's
     -
     - The wire R and C of the estimates and the stage margins (Wire R and C
       of the estimates, Setup and hold margins).

The timing models are written from the level's flow constraints with every
``set_driving_cell`` line taken out, since the timer would count the driver
into every arc. The SDC files that are handed off keep those lines. Both
modes of both levels source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which sets each port's budget against the mean clock arrival of the level's
own registers. A flow without that file must define the procedure or replace
the budgets. The procedure measures the tree only when ``::clock_tree_built``
is 1 as the SDC is read. Without it the budgets start at the clock edge, and
the partition's inputs then missed hold by up to 0.903 ns in our read-back.

Extraction
~~~~~~~~~~

The SPEF files are the OpenRCX extraction of the final DEF with the kit's
rules, which ``make BLOCK-extract`` runs in OpenROAD as a step of the flow.
The kit's OpenRCX rules are nominal only, and sign-off's timing derives its
corners from them: every capacitance times 1.12 at the slow corner (maximum
RC) and times 0.88 at the fast one (minimum RC), with resistance as
extracted. The flow does the same, so the three SPEF files differ in their
capacitance unit alone. The timing models of each corner, the flat timing of
the top and the project's other timing checks read the file of their corner.
The kit also ships ``ihp-sg13g2.min.magic.rules`` and ``max``, whose
capacitance lies about 17% from its nominal set, but sign-off does not read
them and neither do we.

``make rc-agreement`` shows that this is sign-off's extraction. Each level's
three SPEF files equal, byte for byte apart from the date line, the ones that
sign-off extracted from the same layout. Timed again in OpenROAD on our files,
with the constraints as sign-off read them and the same cell Liberty, the 60
setup and hold paths of the partition's sign-off reports and the 105 of the
top's came out within 0.0001 ns of sign-off's slack at all three corners, and
the check fails beyond 0.005 ns. Sign-off reads the stock flow platform's copy
of the cell Liberty, revision 0.1.3, where the flow and our checks read the
kit's own, revision 0.1.4. On the kit's revision the same paths read up to
0.12 ns (partition) and 0.18 ns (top) less slack, on the safe side.

The extraction that the flow writes at its route and fill stages comes from
the layout tool's own engine, at nominal RC. The flow repairs on it, and the
top's flow scales net delays by 1.12 late and 0.88 early to stand in for the
corners.

Timing model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make liberty-check`` times the top at the slow and fast corners in both
modes, once with the partition as its Liberty model, as sign-off reads it,
and once flat as in the project's flat timing, each on the extraction at the
corner's RC. For every pin of the four partition instances it takes the worst
setup and hold slack of the register-to-register paths through the pin, and
it fails where the model's slack is better than flat by more than 0.015 ns
(``LIBERTY_BOUND``). Paths from or to a top port are left out, because their
budgets follow the mean clock arrival of the registers, which moves when the
partition is flat. The differences arise at the pins, where the model's
tables are read at each instance's slews and its pin capacitance stands in
for the partition's own wire and first gates, so they grow with the corner's
delays. Over three routes of the top the largest was 4.5 to 5.6 ps at the
slow corner and 2.0 to 2.3 ps at the fast one, and the bound allows close to
three times that. A model written on the nominal extraction and read at the
slow corner was 28 to 120 ps optimistic in every class and failed, as did
the fast model read at the slow corner (up to 2.3 ns). The release run's
figures are in its record.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads every view as another team would, with the
kit's files and the handed-off partition views only. It prints one line for
each item and ends with ``N passed, N failed``. In OpenROAD, one session
reads the abstract and the three timing models and compares their signal
pins. One session for each mode links the netlist, reads the slow and fast
SPEF files,
fails on a driver with loads but no parasitics, reads the mode's SDC and
fails on any warning. The top links against the partition's handed-off LEF
and models. The slack that these sessions print is for information only.
Then, in KLayout's Python, the check compares every file with
``SHA256SUMS``, tests that clock-to-output falls from the slow to the fast
model and that each model's nominal voltage and temperature are its kit
corner's, compares the supply netlist with the plain one instance by
instance and finds every supply pin on ``VDD`` or ``VSS``, compares each
signal pin's antenna gate and diffusion areas in the abstract with those of
the cell pins that its net reaches in the netlist (the abstract gives the area
joined up to each layer, and the largest counts), checks that the three SPEF
files carry 1.12, 1 and 0.88 as their capacitance unit with the same nets,
and reads the GDS for a single top cell of the LEF's size with no empty
placed master.
``HANDOFF_CHECK_DIR`` names another folder to try it on.

In the release run of 1.1 (commit ``f840905``) it passed 9 of 9:

.. list-table::
   :header-rows: 1

   * - item
     - ``ldc_cam``
     - ``ldc_top``
   * - abstract
     - 1379.52 x 986.58 um, 233 signal pins
     - 2819.52 x 2328.48 um, 467 signal pins
   * - clock-to-output median, slow / typ / fast
     - 1.884 / 1.171 / 0.766 ns
     - 3.348 / 2.110 / 1.415 ns
   * - instances, supply pins connected
     - 73,386, 146,777
     - 45,204, 90,410
   * - antenna areas of the abstract as the netlist gives them
     - 231 of 233 pins (2 reach no cell)
     - 430 of 467 pins (37 reach no cell)
   * - setup WNS slow / hold WNS fast, func
     - 0.196 / 0.087 ns
     - 0.191 / 0.103 ns
   * - setup WNS slow / hold WNS fast, shift
     - 12.867 / 0.087 ns
     - 15.060 / 0.103 ns

The clock-to-output of the slow and fast models moved from release 1.0's
(1.832 and 0.797 ns in the partition), since they are now written on the
extraction at the corner's RC rather than on the flow's nominal one.
The top's figures are taken with the partitions as their models and differ
from the flat timing of the project's checks. On a copy of the hand-off with
faults put in, the check failed 6 of 9: a fast model that carried the slow
delays (clock-to-output 1.832 ns in both), a LEF without the pin
``pix3_eot``, an SPEF cut short (a syntax error in both modes), a filler's
VDD pin tied to VSS in the supply netlist, and a changed technology set-up
against its sum. A second copy, with the gate area of the partition's
``scan_en`` halved in its abstract and the fast SPEF's capacitance unit set
back to 1, failed the partition's file check on both faults (8 of 9).

Generated tables
~~~~~~~~~~~~~~~~

``make doc-tables RUN=NAME`` writes four pages from a build, with the run's
name in every table's caption: Pixel pin order from the top's final DEF, and
Wire R and C of the estimates, Setup and hold margins and Cell lists from the
technology set-up, the levels' settings and the logs of ``rc-correlation``
and ``margin-check``, which it runs. ``RUN`` defaults to ``git describe``. A
failing check does not stop the tables, and its verdict is printed in them.
The reasons for the margins are kept in ``scripts/flow_tables.toml``, each
with the value that it explains, so the generator stops when a margin
changes and its reason does not. The reasons for removed cells are those of
``flow/lib/techgen.py``. The pages in ``doc/`` were written by the release
run of 1.1, commit ``f840905``, in which both checks passed.

Pixel interface
---------------

Each camera's stream leaves a flop of the top's output slice, and
``pixN_ready`` reaches each slice register through one buffer level and one
multiplexer. The demosaic side has 4.2 ns outside at both grades (65% of the
155 MHz grade's 6.45 ns), and we use the rest inside: about 2.25 ns at 6.45
ns and 1.68 ns at 5.88 ns at the slow corner.
The pins are on the east edge, camera 0 northmost. From north to south each
camera's group is ``pixN_valid``, ``pixN_ready``, ``pixN_sof``, ``pixN_eot``,
then ``pixN_data[0]`` to ``pixN_data[23]``, and Pixel pin order gives every
pin's layer and position as placed. ``pixN_data[11:0]`` is the left pixel of
a horizontal pair and ``[23:12]`` the right one. The output is still a Bayer
mosaic in the camera's CFA phase, so the demosaic block uses the same phase
register value that the host wrote to MODE.

A frame leaves in tiles of 16 rows by 16k columns, not in raster order
(interface page, Frames and output). The demosaic side either buffers 16
rows of a tile row or works tile by tile, and ``pixN_eot`` marks the end of
each tile.

Clocks, resets and test
-----------------------

``core_clk`` (6.45 ns at the 155 MHz grade, 5.88 ns at the 170 MHz grade,
from one layout) and ``cfg_clk`` (20 ns) are independent. Both resets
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
