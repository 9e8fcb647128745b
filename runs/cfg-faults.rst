Configuration path faults of release 1.7
========================================

Three faults of the configuration path took legal input and lost or
corrupted data or hung a camera in release 1.7 (RTL as at release 1.6,
``58ba26d``). Commit ``02f6472`` mends them in ``clock_gate``,
``ldc_cfg_if``, ``ldc_cfg_dec``, ``cam_ctrl``, ``ldc_cam`` and ``ldc_top``,
and ``tb/ldc_cfg_tb.sv`` (commit ``4e5a20a``) tests each at the top's ports.
The bench is an extra bench of the top's sign-off, so its runs count for
coverage and mutants, and CI runs it as ``make bench-cfg``.

Crossing stores written in a reset
----------------------------------

``clock_gate`` opens while its ``reset_n`` is low, so that a gated register
with an asynchronous reset sees an edge in a simulated reset. The packet
store's gate in ``ldc_cfg_if`` therefore opened during a ``cfg_rst_n`` reset,
and the response store's during a ``core_rst_n`` reset. Neither store has a
reset, and each write pointer is held at 0 in its reset, so every edge of the
reset wrote slot 0: the packet store took ``cfgi_data`` and the response
store the decoder's response in reset. The reading domain sees the reset only
through its synchronizer and kept reading slot 0 behind the old write pointer
for two or three of its cycles. A word that the port never took was decoded,
a W1C took another word as its data, and a read was answered with a value
from after the reset.

``clock_gate`` got a parameter ``OPEN_IN_RESET`` (default 1), and both store
gates set it to 0. No other gate that opens in reset loads storage that the
other clock domain reads: the response register ``cfgo_data`` is loaded in
its own domain, and everything else crosses as a synchronized level or a
Gray pointer.

A cut row cut again before its first node
-----------------------------------------

A row sent again after a ``cfg_rst_n`` cut, and cut again before its first
node was decoded, counted as a clean cut. The decoder cleared the slot's
pending mark and did not set its cut flag, while the partition still held
the slot full from the first send, so the slot was neither free nor open and
every later send of the row was refused. A clean cut now sets the cut flag
whenever the partition shows the slot full.

SIZE for the next frame
-----------------------

The decoder checked a mesh row's length against the live SIZE, and
``cam_ctrl`` marked a slot valid at the live width, so a SIZE written for the
next frame broke the rows that the running frame still needed. ``cam_ctrl``
now counts a row complete at the frame's width while the tile walk runs, and
shows the running frame's width on the new output ``stat_row_w16`` while the
frame still needs rows. The decoder checks a row against it, and against
WIDTH16 when it is 0. A START reaches that output four cycles after the
decoder acts on it, so a mesh header of that camera waits for those cycles.

Tests before and after
----------------------

``make THREADS=4 bench-cfg`` in the simulator, on the RTL of ``caae7af``
(before, ``BENCH_RTL`` pointed at that commit's ``rtl/``) and of ``959b970``
(after):

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - before
     - after
   * - ``store_cfg_reset``
     - a word offered behind a SIZE header as ``cfg_rst_n`` falls 10 to 19 ns
       after the header (30 places); a W1C of STATUS whose data word lands in
       store slot 0, with ``cfg_rst_n`` 8 to 14 ns after it (104 places)
     - fail: 24 of 30 and 66 of 104 wrong (GSTATUS 0x6, BAD_PACKET set;
       STATUS 0x0000 for 0x1100)
     - pass, 0 and 0 wrong
   * - ``store_core_reset``
     - eight reads back to back and ``core_rst_n`` 1 to 19 ns after the last
       (80 places)
     - fail: 16 of 80 wrong (a MODE read answered 0x0 where it held 0xd)
     - pass: 0 wrong; 240 of 640 reads lost, and 80 answered while
       ``core_rst_n`` was low, each with its value from before the reset
   * - ``cut_twice``
     - three 480 x 32 frames whose row 0 is cut after 5, 15 or 25 words,
       sent again and cut 2, 9 or 17 ns after its first node, then sent whole
     - fail: STATUS 0x101 (MESH_OVERFLOW) and no pixel of frame 0
     - pass: each frame complete
   * - ``size_running``
     - a 32 x 32 frame whose row 2 follows a SIZE of 16 x 16, then a 16 x 16
       frame; a 64 x 32 frame after a SIZE 32 wide, its row sent at 3 nodes
       (refused) and at 5 (taken), then a 32 x 32 frame
     - fail: row 2 a bad packet (GSTATUS 0x2), the frame never ends
     - pass

Each run also passed in Verilator, as the sign-off command builds it, at 6.45
and at 5.88 ns (7.7 s for all four at 6.45 ns), and failed there on the old
RTL. Case B's offered words carry STATUS bits 8 and 12 in their reserved
bits, so a W1C that takes the wrong word shows; with plain headers the old
RTL failed only 1 or 2 of 80 places. The cut times are in ns after the
``cfg_clk`` edge that took the last word, so a change of clock phase moves
which places fail on the old RTL. ``cut_twice`` cannot tell from the ports
whether a cut was clean; its three cut times catch the old fault at 2 and
9 ns and miss it at 17 ns, where the first node is decoded first.

Weaknesses
----------

- ``stat_row_w16`` falls one cycle after the frame's last row is complete and
  reaches the decoder a cycle later, so a mesh header of the next frame
  decoded within four cycles of that row's last node is judged at the running
  frame's width. Both slots are full then, so the row is refused either way,
  but as a bad packet (BAD_PACKET) where its length differs from the running
  width, instead of as MESH_OVERFLOW.
- The partition's mutant draw moved with ``clock_gate``'s text. Two control
  mutants hold ``open_in_reset`` at 0 in a partition gate and survive: they
  differ only when the register's reset gives no edge, after a power-up whose
  random start leaves the reset stage low, which a bench cannot choose at the
  ports.
