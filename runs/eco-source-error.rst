Source-error ECO on the routed top
==================================

Release 1.2 changes one behaviour of the top (interface, AXI behaviour and
Source errors): an R beat with an error response reaches the partition as
eight copies of its camera's BORDER value, and sets the camera's new
``STATUS.SOURCE_ERROR``. The partition is untouched, and the top is changed
by an ECO on its routed release 1.1 database (``eco/README.rst`` gives the
stages). The figures below come from the working build at 8 threads, at the
commits named. The release run of commit ``e53cfdf`` came out with the same
layout and figures (``release-1.2.rst``).

The patch
---------

``eco/rtl.patch`` changes three modules. In ``ldc_retbuf`` the beat
register's pixels pass a 2:1 choice between the beat's data and eight copies
of ``border[12*span[3:2] +: 12]``, selected by ``beat_resp != OKAY``, and the
result goes to both the store's write data and the odd-beat register. The
same condition, with the span's camera, gives a 4-bit set pulse beside the
error count. In ``ldc_cfg_dec`` each camera gains a sticky ``source_error``
flop (STATUS bit 13, W1C, in the error interrupt) and passes its BORDER
register out. ``ldc_top`` wires the two. Synthesis of the patched top gave
14,750 cells against 14,473 (4 registers more).

Endpoints and cells
-------------------

``flow/lib/eco_cones.py`` compared the synthesized patched netlist with the
routed netlist at 11,421 endpoints. A first version compared the two
synthesized netlists by structure and found 2,862 changed, since synthesis
had restructured logic far from the change (the output slices among them).
Compared by function (simulated words at every register, macro output and
port), 209 endpoints changed, exactly those that the patch reaches:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
   * - ``u_retbuf.odd_beat[*]`` D
     - 96
   * - store write data, ``u_retbuf_lo`` ``A_DIN[0:63]`` and ``u_retbuf_hi``
       ``A_DIN[0:31]``
     - 96
   * - ``u_cfg_if.response_store[*][13]`` D (STATUS read value)
     - 4
   * - ``u_cfg_dec.irq`` D
     - 1
   * - new ``u_cfg_dec.g_cam[*].source_error`` flops (D, CLK, RESET_B)
     - 12

The estimate was made from what is known before any placement: the edits
and the start cells that they leave without a load. The trial runs below came
first, and the estimate was written down after them.

.. list-table::
   :header-rows: 1

   * - part
     - estimate
     - basis
   * - gates of the new cones, new flops included
     - 320
     - the edit list (synthesis buffers are not copied)
   * - tap buffers on start nets
     - 235
     - the edit list: one for each start net that a new gate reads
   * - hold repair on the rewired store and odd-beat inputs
     - 199
     - the 145 delay cells and 54 buffers that the start carried on the
       paths that the edits drop
   * - buffers of the long new nets
     - 50
     - the 96-load select in two levels (14), the 12 BORDER bits that reach
       both store macros 1.2 mm apart (36)
   * - total
     - 804
     -

Sign-off's frozen check on the layout of commit ``58c462b``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - cells added
     - 834
     - at most 1,608 (twice the estimate)
   * - cells removed
     - 222
     - all listed under ``[frozen]`` except, with their reason
   * - start cells moved
     - 0
     - 0
   * - start cells resized
     - 0
     -
   * - nets rerouted
     - 1,659
     - at most 1,966, twice the 983 nets that the ECO stage made, rewired or
       repaired, since the router also moves neighbours of a new route

Of the cells added, 811 came from the ECO stage (320 copied, 235 taps, 256
from repair, 73 of them hold delay cells, against the 145 removed) and 23
from the timing ECO after routing.

Trials
------

Each of these was run on the working build, read in the reports, and changed
before the next run.

- The layout tool's netlist update (kept with the tools' notes) with the
  synthesized netlist turned all 3,316 scan flops back into plain flops and
  took the hold buffers out. The ECO
  edits the database itself instead.
- The first equivalence runs failed. New flops whose outputs carried an
  ``eco_`` prefix were not paired with the RTL's registers (they now keep
  their RTL names). Then ``cfgo_data[13]`` and ``cfgo_irq`` differed: the
  clear term of SOURCE_ERROR is so rare that its word was all ones, and the
  edit took a tie cell for it. Only a tie now stands for a constant, and a
  gate that reads a new register is never taken from the start.
- The first repairs left the new cones 3.6 ns short: the layout tool judged
  that the cells cost more than the slack (RSZ-9933). Area is priced low for
  the ECO, and new cells are placed by relaxation to the mean of their nets'
  centres, which took the placed slack before repair from -3.6 to -0.17 ns.
  Long new nets are cut at 400 um.
- Hold repair shifted 21 start cells by up to 1.9 um to make room, so start
  cells stay fixed through every repair.
- Buffering the scan enable net for a new flop cost an unchanged path into
  ``u_cam0`` 0.24 ns, and new flops on full reset nets broke the fan-out
  limit of 8 at two reset buffers. New flops now join clock, reset and scan
  enable nets that have room for a load, and those nets are not repaired.
- Sign-off read ``span[3]`` to ``odd_beat[12]`` at -0.270 ns where the flow
  read +0.031 ns: the new long nets have weak drivers, whose delay grows with
  the wire's capacitance, which the flow's net-delay derate does not scale.
  After detailed routing the design is now extracted and timed as sign-off
  times it (capacitance x1.12 slow, x0.88 fast) and repaired there.
- Flat timing then missed setup by 0.019 ns at slow on an unchanged path into
  ``u_retbuf.axi_errors[5]``: the repair had cut a start net that gained a new
  load 1 mm away into three buffers. A new gate now reads a start net through
  a tap buffer beside its driver, and only nets that the ECO made are open to
  repair (commit ``3551b00``).
- The taps gave four start drivers a ninth load, over the fan-out limit, and
  a store data pin read 0.627 ns of slew at slow against 0.595 ns after the
  last route. A start net is taken only while it has room for the tap (two
  register outputs at the limit hand their farthest load to the tap), and the
  routed repair keeps a tenth of each slew limit in hand (commit
  ``5c89b0c``).

Timing before and after
-----------------------

Sign-off's slack in ns, release 1.1 against the ECO's layout of commit
``58c462b`` (whole sign-off run of ``signoff/ldc_top_eco.toml``):

.. list-table::
   :header-rows: 1

   * - mode, check
     - slow
     - typ
     - fast
   * - func setup, release 1.1
     - +0.283
     - +0.963
     - +1.327
   * - func setup, ECO
     - +0.279
     - +0.960
     - +1.326
   * - func hold, release 1.1
     - +0.365
     - +0.225
     - +0.123
   * - func hold, ECO
     - +0.385
     - +0.225
     - +0.123
   * - shift setup, release 1.1
     - +15.121
     - +16.969
     - +18.029
   * - shift setup, ECO
     - +15.114
     - +16.971
     - +18.030

Shift hold equals func hold at every corner. Flat timing (``make flat-timing
TOP_LAYOUT=build/ldc_top_eco``) read setup +0.139 / +0.895 / +1.267 ns
against release 1.1's +0.192 / +0.895 / +1.268 ns, with hold of all paths
+0.087 ns and boundary hold +0.112 ns at fast, as before.

Checks and what stayed unchecked
--------------------------------

The ECO's netlist is proved equal to the patched RTL (``make
eco-equivalence``, EQUIVALENT). The whole sign-off run passed 31 checks, with
0 DRC markers, LVS clean, 0 antenna faults, and mutants 26 of 30 (survivors
4, 13, 16 and 19, the release 1.1 survivors under new numbers) and 19 of 20
in control logic; only the record check waited for the release run's row.
The own checks passed on the layout of commit ``3551b00`` and again, on the
final layout, in the release run (``release-1.2.rst``). Router DRC after the
ECO's route was 0.

Not checked: the start's fill is removed and placed again, and fill is not
part of the frozen placement; wires of unchanged nets that the router moved
are counted (nets rerouted) but not judged; the function words of
``eco_cones.py`` are no proof, which rests on the equivalence check alone.
