Power recovery (release 1.5)
============================

Release 1.4 signed off at both levels and drew 49.39 mW in each partition
and 241.49 mW for the chip on the workload at the typical corner. Release 1.5
lowers that on the same locked bench and cases, with every other target held,
on a new all-layer revision of both levels. This record gives the baseline,
each change with its estimate and what was measured after it, the clock trees
and timing before and after, and what failed or was not checked.

Every power figure is sign-off's power check on the bench's workload run at
the typical corner, on the level's final netlist and extraction. The tables
by unit, kind, tree branch and register group are written by
``scripts/power_table.py`` from the check's per-instance powers, the
workload's activity and the final netlist, and add up to the check's figures
within 5 uW. Release 1.4's tables are in ``runs/power/release-1.4-ldc_cam.rst``
and ``runs/power/release-1.4-ldc_top.rst`` (from its release run's build
folder), release 1.5's in ``runs/power/release-1.5-ldc_cam.rst`` and
``runs/power/release-1.5-ldc_top.rst`` (from release 1.5's release run).

Baseline
--------

.. list-table:: Release 1.4 by kind, in mW (release 1.4's release run)
   :header-rows: 1

   * - kind
     - partition
     - top's own
   * - flops clocked every cycle
     - 7.37
     - 1.40
   * - flops loading under an enable, through a feedback mux
     - 10.34
     - 12.42
   * - gated flops
     - 5.32
     - 4.42
   * - spare flops
     - 0.49
     - 0.21
   * - clock gates and the tree below them
     - 0.89
     - 1.37
   * - ungated clock tree
     - 6.86
     - 7.19 (core_clk 6.92, cfg_clk 0.27)
   * - SRAMs
     - 12.46
     - 11.67
   * - logic
     - 5.67
     - 5.25
   * - power_mw
     - 49.39
     - 43.92 (241.49 with the partitions)

The flops with an enable were the target. In the partition, 1,281 of the mesh
unit's 1,324 flops loaded under an enable and were clocked every cycle, and
886 of them (5.25 mW) loaded in under 5% of the cycles, most in 0.1%. At the
top, 1,646 enable flops (10.07 mW) loaded in under 5%. The ungated tree had
635 leaves for 2,731 sinks in the partition (4.3 a leaf), and the 24 gated
nets 2.6 sinks a leaf, each clustered alone at 60 um.

A group's load share is its enable net's static probability on the workload,
where the table's script finds the enable in the logic at the D pin (1,602 of
1,674 enable flops in the partition, 2,061 of 2,098 at the top); elsewhere it
is the share of cycles in which the value changes, a lower bound. Fitted over
release 1.4's flops, a flop clocked every cycle draws about 6.0 uW at its
clock pin and 6.2 uW for each toggle a cycle at its D pin, which gives the
fill FIFO entries' 2.3 uW at 0.7% clock duty, and the ungated tree draws
about 2.5 uW a sink. A group's estimated saving is its clock-pin power times
the cycles in which it does not load (scaled by its clock's rate), less the
D-pin power of the toggles that the removed mux held back, plus 2.5 uW a sink
that leaves the ungated tree for the same share of cycles
(``scripts/power_compare.py``).

Changes
-------

Clock gating in the RTL
~~~~~~~~~~~~~~~~~~~~~~~

Each group of 8 flops or more that loads under one condition takes its clock
from ``clock_gate`` with that condition as enable, and loses its feedback mux
(plan, Power on the workload). All enables are the groups' former load
conditions, except the mesh word, which loaded every cycle and is only read a
cycle after its read; it now loads on that read.

.. list-table:: Gated groups of release 1.5
   :header-rows: 1

   * - level, unit
     - groups and gates
     - flops
   * - partition, mesh unit
     - tile fields; node and step entries (5 + 5 gates); tile load; row
       registers; the stepper's advance and issue registers; mesh word
     - 1,141
   * - partition, output
     - FIFO entries (8 gates), output register
     - 243
   * - partition, control, arbiter, tile, lanes
     - size, border and frame registers; the arbiter's word, differ and tag;
       tile requests and the two halves' windows; the lanes' kept addresses
       (8 gates); the C2 registers of both lanes
     - 291
   * - top, decoder
     - per-camera size, base, stride and border (16 gates); packet registers
     - 330
   * - top, return buffer
     - span ring, heads, write and read pointers, error count
     - 693
   * - top, fetch engine
     - setup, product, per-camera request, stride, row and position, the
       generator and the AR registers
     - 474
   * - top, configuration front end
     - packet store (cfg_clk), response store (core_clk), response data
     - 288

The partition gained 41 gates (65 with release 1.4's 24) and the top 48 (57
with its 9). Every gate's test enable is ``test_mode``, and the scan shift
simulation passes through every chain (own checks).

Three proposed groups were tried and dropped, each for a held target:

- The window planner's four state groups (147 flops a partition, enables
  ``state == SCAN``, ``BOUND``, ``SIZE``, ``FIT``). With them the top's
  mutant draw took in a lost reset of ``u_cam2``'s planner state, which no
  run of the locked bench catches, and the top caught 25 of 30 against its
  bar of 26. Without them the draw is release 1.4's, with its four survivors.
- The output slices' ``skid_data`` (4 x 26 flops, enable ``~port_free &
  take``). Its enable follows ``pixN_ready``, and in flat timing at the slow
  corner its gating check missed by 0.003 ns.
- The lanes' C3 to C7 pipeline under each stage's valid (486 flops for two
  lanes, a new condition). The bench passed, but the proof of a drawn
  partition mutant then ran out of time, and the mutant survived.

Found on the way
~~~~~~~~~~~~~~~~

- The partition's gate-level errors runs failed from random starts (2 of 24):
  the top's decoder registers read random values after reset. A simulated
  asynchronous clear acts only on an edge, a reset synchronizer that starts
  low gives none, and the gated registers got no clock edge either. Every
  gate now opens while its domain's reset is asserted (``clock_gate``'s
  ``reset_n``), and the runs pass 24 of 24 at both levels.
- The output FIFO's entries read a word past the end of the pair vector for
  slots that are never pushed. Synthesis's reference took it as x and the
  netlist as any value, and the partition's equivalence came out
  inconclusive; the vector now covers every slot, and it is EQUIVALENT.
- The fetch engine's gated ``y_quad`` registers take the partitions'
  ``treq_y[0]`` directly, which the partition's view gives no arc, so
  sign-off found four endpoints unconstrained. The bit is constant 0 (the
  partition's structure check), and the top's constraints now say so.

Clock tree
~~~~~~~~~~

Sink clusters may span 100 um in the partition and 200 um at the top in place
of 60 um. At 200 um the partition's extracted setup fell 0.181 ns below the
tree stage's estimate, past that stage's 0.10 ns margin (margin-check), by
the skew that the longer leaf wires gave the planner's paths; at 100 um the
gap is -0.085 ns, at a cost of 0.25 mW (38.768 against 38.517 mW in two
power-check runs of working layouts).

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins leave the clock net before the tree is built. After it,
each SRAM is driven by a buffer of its own from the ungated tree net whose
timed arrival comes nearest 0.2 ns ahead of the mean arrival of the
registers that capture its read data; up to 12 taps with room under the
fanout limit, within 500 um, are tried and timed. Release 1.4's ``u_bank1``
was clocked 42 ps after its capture flop.

Hold
~~~~

The flow's hold margin stays 0.10 ns, and its repairs aim 0.02 ns above it,
since sign-off read the SRAM input pins 9 ps below the flow (+0.091 ns with
repairs at 0.10 ns, on a working layout).

Results
-------

All release 1.5 figures are from the release run of commit ``969a146`` (record
release 1.5), and release 1.4's from its release run.

Power
~~~~~

.. list-table:: Power on the workload by kind, in mW
   :header-rows: 1

   * - kind
     - partition, 1.4
     - partition, 1.5
     - top's own, 1.4
     - top's own, 1.5
   * - flops clocked every cycle
     - 7.37
     - 5.80
     - 1.40
     - 1.40
   * - flops with a feedback-mux enable
     - 10.34
     - 1.53
     - 12.42
     - 2.27
   * - gated flops
     - 5.32
     - 7.91
     - 4.42
     - 5.30
   * - spare flops
     - 0.49
     - 0.52
     - 0.21
     - 0.21
   * - clock gates and the tree below them
     - 0.89
     - 1.81
     - 1.37
     - 1.44
   * - ungated clock tree
     - 6.86
     - 3.74
     - 7.19
     - 2.87
   * - SRAMs
     - 12.46
     - 12.45
     - 11.67
     - 11.67
   * - logic
     - 5.67
     - 5.01
     - 5.25
     - 4.94
   * - power_mw (top: own power)
     - 49.39
     - 38.77
     - 43.92
     - 30.10
   * - workload_energy_nj
     - 4,626
     - 3,631
     - 22,618 (chip)
     - 17,342 (chip)

The chip draws 185.17 mW (goal 200 mW), four partitions at 38.77 mW (goal
40.0 mW) and the top's own 30.10 mW. The registers' power in the partition
fell from 23.52 to 15.76 mW (sign-off's sequential figure) and the clock
network's from 7.75 to 5.55 mW; at the top from 18.44 to 9.17 and from 8.56
to 4.31 mW.

Estimate against measured
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: power/compare-ldc_cam.rst

.. include:: power/compare-ldc_top.rst

The estimate covers the enable groups of release 1.4 that the rule takes as
gated (8 flops or more, loading in at most 90% of the cycles). It misses the
groups that release 1.4 wrote as arrays with a write select, which the
table's script finds no enable for and counts as clocked every cycle: the
output FIFO (1.44 mW measured in ``u_out`` against 0.10 estimated) and the
return buffer's span ring (3.33 against 0.24 in ``u_retbuf``). It includes
groups that stayed ungated: the planner's four groups in ``u_mesh`` and the
slices' ``skid_data`` and ``out_data`` (0.15 mW estimated each, 0 measured).
Over the mesh unit, where both are alike, 5.58 mW was estimated and 5.15
measured. The tree's saving came out near its estimate in the partition
(2.37 against 2.62 mW) and above it at the top (4.39 against 2.40), where
the gated groups held most of the ungated tree's sinks.

Clock trees
~~~~~~~~~~~

.. list-table:: Clock trees by branch, on the final layouts (power from the power tables, insertion delay and skew at the slow corner from ``make clock-tree``)
   :header-rows: 1

   * - level, branch
     - release
     - gates
     - buffers
     - sinks
     - sinks a leaf
     - insertion, ns (min, mean, max)
     - mW
   * - partition, ungated
     - 1.4
     -
     - 762
     - 2,702
     - 4.30
     - 1.303, 1.410, 1.467
     - 6.87
   * - partition, ungated
     - 1.5
     -
     - 241
     - 1,032
     - 5.61
     - 1.357, 1.475, 1.598
     - 3.74
   * - partition, below gates
     - 1.4
     - 24
     - 845
     - 1,936
     - 2.75
     - 1.365, 1.431, 1.495
     - 0.89
   * - partition, below gates
     - 1.5
     - 65
     - 1,023
     - 3,611
     - 4.35
     - 1.356, 1.442, 1.576
     - 1.81
   * - top core_clk, ungated
     - 1.4
     -
     - 463
     - 2,170
     - 6.25
     - 0.997, 2.344, 2.378
     - 6.92
   * - top core_clk, ungated
     - 1.5
     -
     - 135
     - 549
     - 6.78
     - 1.126, 2.518, 2.604
     - 2.81
   * - top core_clk, below gates
     - 1.4
     - 9
     - 237
     - 976
     - 5.08
     - 2.310, 2.343, 2.371
     - 1.37
   * - top core_clk, below gates
     - 1.5
     - 55
     - 457
     - 2,601
     - 6.95
     - 2.482, 2.535, 2.613
     - 1.40

The partition's tree has 1,264 buffers against release 1.4's 1,607, and the
top's core_clk tree 592 against 700. The top's cfg_clk tree has 42 buffers
against 38 and draws 0.10 mW against 0.27 mW, two gates on its stores now. The buffer
count is reported, not a goal. The top's ungated branch starts early at the
few flops near the clock port, whose minimum sets its skew figure; sign-off's
clock skew is 0.233 ns in the partition and 0.139 ns at the top.

SRAM clocks
~~~~~~~~~~~

On the partition's extracted layout the five SRAM clock pins arrive at 1.316
to 1.324 ns and the registers below the gates at 1.442 ns on average, so the
SRAMs are clocked about 0.12 ns ahead (release 1.4: 1.321 to 1.370 ns against
1.431, and ``u_bank1`` 42 ps after its capture flop). The tree stage aimed at
0.2 ns on the placement's estimates (0.151 to 0.247 ns there); the routed
tree below the gates came out later than estimated, and the SRAM taps
earlier. At the top the return buffer's two SRAMs were tapped 0.168 and
0.236 ns ahead at the tree stage.

Timing
~~~~~~

.. Generated by scripts/release_figures.py from build/signoff/{ldc_cam,ldc_top}{,.release}/report.json. Do not edit.
   RELEASE_1_4 is the checkout of release 1.4's release run. Command, in the run's checkout:
   scripts/release_figures.py --run 969a146 --signoff build/signoff --tables slack,against --before RELEASE_1_4/build/signoff --before-run 'release 1.4' --before-level ldc_top=ldc_top_eco ldc_cam ldc_top

.. list-table:: Slack in ns of the release runs, run 969a146
   :header-rows: 1

   * - level, mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - ldc_cam, func
     - +0.374
     - +2.021
     - +2.811
     - +0.325
     - +0.192
     - +0.104
   * - ldc_cam, shift
     - +12.280
     - +13.668
     - +14.458
     - +0.325
     - +0.192
     - +0.104
   * - ldc_top, func
     - +0.217
     - +0.918
     - +1.318
     - +0.423
     - +0.232
     - +0.131
   * - ldc_top, shift
     - +14.665
     - +16.698
     - +17.855
     - +0.423
     - +0.232
     - +0.131

The sign-off command's setup figure is the least slack of its setup, recovery
and output setup checks, and its hold figure the least of hold, removal and
output hold. Every figure above is set by the setup or hold check itself.

.. list-table:: release 1.4 against 969a146, release runs, slack in ns at slow / typ / fast
   :header-rows: 1

   * - figure
     - release 1.4
     - 969a146
   * - ldc_cam, func setup
     - +0.276 / +2.063 / +2.857
     - +0.374 / +2.021 / +2.811
   * - ldc_cam, func hold
     - +0.306 / +0.179 / +0.092
     - +0.325 / +0.192 / +0.104
   * - ldc_cam, shift setup
     - +12.071 / +13.553 / +14.362
     - +12.280 / +13.668 / +14.458
   * - ldc_cam, shift hold
     - +0.306 / +0.179 / +0.092
     - +0.325 / +0.192 / +0.104
   * - ldc_cam, cells after synthesis
     - 26,966
     - 23,913
   * - ldc_cam, cells placed and routed
     - 33,316
     - 30,807
   * - ldc_cam, power on the workload, typical (mW)
     - 49.4
     - 38.8
   * - ldc_cam, IR drop, worst supply
     - 0.07% (0.80 mV)
     - 0.05% (0.58 mV)
   * - ldc_cam, DRC markers, router violations
     - 0, 0
     - 0, 0
   * - ldc_cam, verdict of the release run
     - PASS
     - PASS
   * - ldc_top (ldc_top_eco), func setup
     - +0.294 / +0.971 / +1.351
     - +0.217 / +0.918 / +1.318
   * - ldc_top (ldc_top_eco), func hold
     - +0.357 / +0.181 / +0.097
     - +0.423 / +0.232 / +0.131
   * - ldc_top (ldc_top_eco), shift setup
     - +14.734 / +16.718 / +17.804
     - +14.665 / +16.698 / +17.855
   * - ldc_top (ldc_top_eco), shift hold
     - +0.357 / +0.181 / +0.097
     - +0.423 / +0.232 / +0.131
   * - ldc_top (ldc_top_eco), cells after synthesis
     - 14,785
     - 13,130
   * - ldc_top (ldc_top_eco), cells placed and routed
     - 21,173
     - 19,118
   * - ldc_top (ldc_top_eco), power on the workload, typical (mW)
     - 241.5
     - 185.2
   * - ldc_top (ldc_top_eco), IR drop, worst supply
     - 0.16% (1.88 mV)
     - 0.13% (1.54 mV)
   * - ldc_top (ldc_top_eco), DRC markers, router violations
     - 0, 0
     - 0, 0
   * - ldc_top (ldc_top_eco), verdict of the release run
     - PASS
     - PASS

.. End of the generated figures.

The partition's worst setup path is still an SRAM read (``u_bank0``'s
DOUT into a lane's kept word), and the SRAM clock's advance gave it 0.098 ns
(+0.276 to +0.374 ns at slow). The top lost 0.077 ns on the pixel port path
from ``pix3_ready`` into a slice's ``skid_data`` (record, Release 1.5). Hold
at the fast corner is set at both levels by an SRAM's data input: the mesh
buffer's in the partition and a return-buffer SRAM's at the top.

.. list-table:: Worst gating check, setup at the slow corner on the flow's extraction (``make clock-tree``)
   :header-rows: 1

   * - level
     - release 1.4
     - release 1.5
   * - partition
     - +2.991 ns of 24 gates (a fill FIFO entry, from ``fill_valid_q``)
     - +0.554 ns of 65 gates (the mesh unit's row gate, from ``step_run``)
   * - top
     - +1.196 ns of 9 gates (the return buffer's beat gate, from ``axi_rvalid``)
     - +0.527 ns of 57 gates (the return buffer's odd gate, from the fill's
       ``skid_count``)

Every gate keeps more than the tree stage's margin (0.10 ns in the
partition, 0.30 ns at the top), as the plan's slack rule asks. Sign-off times the gates' enables as setup checks of the cells'
own arcs, within its setup items, which passed at every corner. The flow's
extraction reads the kit's Liberty 0.1.4, which gives up to 0.18 ns less
slack than sign-off's 0.1.3 on the same paths.

Hold at the fast corner is +0.104 ns in the partition and +0.131 ns at the
top in sign-off (release 1.4: +0.092 and +0.097 ns), both at or over the
flow's 0.10 ns. In flat timing the worst hold is +0.091 ns (release 1.4:
+0.076 ns), on the address pins of bank 1 inside the partitions, which hold
+0.104 ns in the partition's own sign-off. The top's tree drives the
partition's clock pin with a slower edge than the view's driver, which costs
those paths about 15 ps. Repairing the partition's hold to 0.14 ns raised the
flat figure to +0.107 ns, but that layout's flat check found a driver without
parasitics inside one partition copy, which was not traced, so the partition
stays at 0.12 ns and the flat figure is under the margin.

Planted fault
~~~~~~~~~~~~~

On a scratch copy of the release commit, the mesh word's gate was held open
(enable 1) and the partition laid out again at 8 threads; ``signoff run
--only power`` then read 39.312 mW against the release's 38.768 mW. The
tables put the mesh word's 32 flops at 0.183 mW loading every cycle against
0.005 mW at their 1.3% load share, and the branch below their gate 0.14 mW
higher; the rest of the 0.544 mW difference is the new layout's own (its
ungated tree read 0.24 mW more).

What failed, and what was not checked
-------------------------------------

- The top's mutant check with the planner's four groups gated: 25 of 30
  (listed above); those groups stay ungated.
- Flat timing with ``skid_data`` gated: -0.003 ns at its gate; it stays
  ungated.
- The partition's margin check with 200 um clusters: the tree stage's gap
  -0.181 ns against its 0.10 ns margin; the partition uses 100 um.
- The partition's gate-level errors runs before every gate opened in reset,
  and its equivalence before the FIFO's tail covered every slot.
- The top's constrained and crossings checks, until the constraints held
  ``treq_y[0]`` and the crossing entry was taken out; the first release run
  (commit 6ebb90b) failed on that entry and was run again.
- The flat hold figure stays under 0.10 ns, as above.
- Not checked: glitch power (sign-off's activity has no cell delays), the
  SRAM advance on silicon-like variation, the power of the scan shift and of
  the reset, and the lane pipeline's gating beyond its first trial.

The partition with its clock gates: each gate's registers and clock wires,
and nothing else (``make pictures``, release run).

.. image:: ldc_cam-gates.png
   :width: 560
