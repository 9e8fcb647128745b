Cacoxenite-LDC plan
===================

Cacoxenite-LDC corrects lens distortion on raw Bayer frames from four cameras,
ahead of demosaic. Each camera has its own hardened partition, ``ldc_cam``. It
interpolates a mesh of source coordinates to a source position for every output
pixel, reads the 2x2-quad window around that position from four SRAM banks,
and filters the window with a kernel chosen by the output pixel's Bayer phase,
so colours never mix. The top, ``ldc_top``, fetches source tiles over one AXI4
read port, pairs source rows into quads, distributes them to the partitions and
decodes the configuration packets. We build it on IHP SG13G2 and close it at
155 MHz at the slow corner (1.08 V, 125 C) with 5% OCV.

This page is the specification. The ports, packets and registers are in the
interface page (Cacoxenite-LDC interface), which is the reference for anything
visible from outside.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - units
     - SRAMs
   * - top
     - ``ldc_top``
     - 1
     - ``ldc_cfg_if``, ``ldc_cfg_dec``, ``ldc_fetch``, ``ldc_retbuf``,
       ``ldc_fill``, ``ldc_out_slice`` (four), ``ldc_rst_sync``
     - two 256x64 (``u_retbuf_lo``, ``u_retbuf_hi``)
   * - partition
     - ``ldc_cam``
     - 4 (``u_cam0`` to ``u_cam3``)
     - ``cam_ctrl``, ``cam_mesh``, ``cam_tile``, ``cam_arb``, ``cam_lane``
       (LANES copies), ``cam_out``
     - four 256x48 quad banks (``u_bank0`` to ``u_bank3``), one 256x32 mesh
       buffer (``u_mesh_ram``)

SRAMs sit behind the wrappers ``sram_256x48``, ``sram_256x32`` and
``sram_256x64``, clock gates behind ``clock_gate`` (an ``sg13g2_slgcp_1``) and
synchronizers behind ``sync_2ff``. Each wrapper ties the macro's BIST inputs
inactive and ``A_DLY`` to 1.

Every SRAM access is a read or a write. A write keeps ``A_REN`` low, so it
never reads through, and a macro's read data stays put until its next read.
The return buffer relies on that while it holds an odd beat. The bench
simulates the SRAMs with models of our own (``tb/sram_models.sv``), which
behave as the kit's functional models and fail a run on a write that reads
through or on an enabled BIST port.

``LANES`` (1 to 4, default 2) is the only parameter. The top instantiates the
partitions without an override and passes the camera number on the tied input
``cam_id[1:0]``.

The planned sizes are 27,000 cells a partition and 15,000 at the top, about
123,000 over the chip. The first estimate gave the top 20,000 and the chip
128,000. The frozen netlist has 26,820 cells a partition and 14,541 at the
top after synthesis (121,821 over the chip; 14,467 at the top in the
release run, whose flow constraints changed), so the top's plan was corrected
and the partition's kept. We read the difference as one of the estimate: the
top keeps no pixel storage in flops, since the return buffer holds its beats
in two SRAMs and each camera's fill FIFO sits in its partition, and the top
has 3,316 registers (size check of the first whole sign-off). Nothing is
added to reach the first estimate. The sign-off ceilings stay at 54,000 and
40,000 cells.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``core_clk``
     - 6.45 ns (155 MHz grade) or 5.88 ns (170 MHz grade)
     - partitions, fetch, return buffer, fill, decoder, output slices, the
       core side of both crossing FIFOs
   * - ``cfg_clk``
     - 20 ns, asynchronous
     - configuration front end: packet port, length tracker, response port,
       the configuration side of both FIFOs
   * - shift
     - 40 ns on both ports
     - scan shift

Reset tree
   ``ldc_rst_sync`` holds two reset synchronizers, one a domain, each of two
   flops that clear asynchronously and release one cycle apart. The
   synchronized core reset then passes one re-register stage at the top for
   each partition and for the top's own logic, and one more stage inside each
   partition (and inside the top's own core logic). Each stage clears
   asynchronously from its input, so a reset reaches every flop at once and
   every part of the core leaves reset on the same edge, four ``core_clk``
   edges after ``core_rst_n`` rises. In test, a mux after the last stage
   selects the reset port itself, so scan data shifting through the stages
   never resets a chain.

Crossings
   The packet FIFO (``cfg_clk`` to ``core_clk``) and the response FIFO
   (``core_clk`` to ``cfg_clk``) are Gray-pointer FIFOs of 4 entries. Their
   storage flops have no reset. Each domain resets only its own flops, with its
   own synchronized reset, and learns of the other domain's reset through a
   plain two-flop synchronizer of the other raw reset (``core_in_reset`` seen
   on ``cfg_clk``, ``cfg_in_reset`` seen on ``core_clk``).

   - While the configuration side sees ``core_in_reset``, it holds
     ``cfgi_ready`` low, holds its packet FIFO write pointer and response FIFO
     read pointer at 0, and marks a packet that was in progress as interrupted.
     Once the port opens again, the length tracker drops the rest of the
     interrupted packet.
   - While the core side sees ``cfg_in_reset``, it treats the packet FIFO as
     empty, holds its read pointer and its response write pointer at 0, drops
     the packet that the decoder had begun, and sets ``GSTATUS.CFG_RESET``.
   - The Gray pointers pass three flops into the other domain, one more than
     the reset view. A pointer that a reset clears asynchronously can arrive
     as a mixed value, but never before the reset view that masks it.
   - The cycles between the raw reset and the other side's view are the reason
     for the minimum reset length: 16 ``core_clk`` and 8 ``cfg_clk`` cycles
     give every view time to settle before the reset ends, which the bench
     tests at exactly that length.

Modes
   In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
   are 1 by case analysis and both clock ports run at 40 ns.

Mesh and positions
------------------

A node holds two's-complement Q12.4 coordinates (interface, Mesh nodes). For
an output pixel (x, y) in mesh cell (i, j), with ``fx = x - 16i`` and ``fy = y -
16j`` from 0 to 15, the source position is the bilinear interpolation of the
cell's four nodes. We compute it exactly in integers. For one coordinate with
node values ``N00 = N(i, j)``, ``N10 = N(i+1, j)``, ``N01 = N(i, j+1)`` and
``N11 = N(i+1, j+1)`` (units of 1/16 pixel)::

    A(i) = (16 - fy) * N(i, j) + fy * N(i, j+1)          units of 1/256
    S    = (16 - fx) * A(i) + fx * A(i+1)                 units of 1/4096

``S`` is the position in Q12.12, signed, 26 bits wide. The stepper computes
``A`` once per row and cell and steps ``fx``. Then each coordinate is clamped
to the frame: x to ``[0, (W-1) * 4096]`` and y to ``[0, (H-1) * 4096]``. A
clamp sets ``STATUS.CLAMPED``.

Kernels
-------

Let ``SX`` and ``SY`` be the clamped position in units of 1/4096 pixel. The
CFA phase gives the red site ``(rx, ry)``: RGGB (0, 0), GRBG (1, 0), GBRG
(0, 1), BGGR (1, 1). Blue sits at ``(1 - rx, 1 - ry)``, and green where
``x + y`` has the parity ``g = 1 - ((rx + ry) mod 2)``. Output pixel (x, y) is
red when ``x mod 2 = rx`` and ``y mod 2 = ry``, blue when both differ, and
green otherwise. Shifts below are arithmetic (floor).

Red and blue, bilinear on the colour's own lattice, with ``(cx, cy)`` its
site::

    U  = SX - 4096 cx          V  = SY - 4096 cy
    m  = U >> 13               n  = V >> 13
    fu = (U >> 7) & 63         fv = (V >> 7) & 63
    taps (2m + cx, 2n + cy)     weight (64 - fu) (64 - fv)
         (2m + 2 + cx, 2n + cy)  weight fu (64 - fv)
         (2m + cx, 2n + 2 + cy)  weight (64 - fu) fv
         (2m + 2 + cx, 2n + 2 + cy)  weight fu fv

Green, bilinear on the rotated lattice, a four-tap diamond::

    S  = SX + SY - 4096 g      T  = SX - SY - 4096 g
    s0 = S >> 13               t0 = T >> 13
    fs = (S >> 7) & 63         ft = (T >> 7) & 63
    X  = s0 + t0 + g           Y  = s0 - t0
    taps left   (X, Y)           weight (64 - fs) (64 - ft)
         bottom (X + 1, Y + 1)   weight fs (64 - ft)
         top    (X + 1, Y - 1)   weight (64 - fs) ft
         right  (X + 2, Y)       weight fs ft

A tap coordinate outside the frame is folded back into it by one step of its
lattice: ``c < 0`` becomes ``c + 2``, and ``c > W - 1`` becomes ``c - 2``
(likewise for y with H). Folding keeps a coordinate's parity, so a tap stays
on its colour's lattice. After the clamp the first tap of a kernel lies from
-1 to W - 1 in x and from -1 to H - 1 in y, so the taps reach from one pixel
before the frame to two pixels beyond it, and one fold always lands inside.

Folding gives the same value as mirroring the frame about its edge pixels
(``-c`` and ``2 (W - 1) - c``). The two differ only for a tap at ``W + 1``,
which the mirror puts on ``W - 3`` and the fold on ``W - 1``, and that tap
always has weight 0. It needs the first tap on ``W - 1``, which happens only
when the position lies exactly on column W - 1. A red or blue kernel then has
``fu = 0``, and a green kernel has ``fs = ft = 0``, because its position is then
exactly a green site. The same holds for ``H + 1`` with ``fv = 0``, and a green
kernel never reaches ``H + 1``. So folding changes no value, only the quads
that a pixel reads (Banks of a pixel).

The output is ``(w0 p0 + w1 p1 + w2 p2 + w3 p3 + 2048) >> 12``. The weights
are 0 to 4096 and always sum to 4096, so the result lies in 0 to 4095 and needs
no clip. Weight precision is 6 fraction bits an axis.

At identity (``SX = 4096 x``, ``SY = 4096 y``) every kernel returns the source
pixel at (x, y) exactly. For a red pixel ``U = 8192 k`` gives ``fu = 0`` and
the first tap at x. For a green pixel ``S`` and ``T`` are multiples of 8192, so
the left tap is (x, y) with full weight.

Banks of a pixel
   After folding the taps of a pixel lie within two adjacent quads in each
   axis, so each bank holds at most one quad that the pixel needs. Tap (tx, ty)
   is pixel ``{ty[0], tx[0]}`` of quad ``(tx >> 1, ty >> 1)``, in bank
   ``{ty[1], tx[1]}``. A lane asks for the bank of each of its four taps,
   whatever the tap's weight: four banks for red and blue, and three or four
   for green, whose top and left taps can share a quad.

   A fold moves every tap of its axis into the quad row or column at the edge,
   so a pixel there reads fewer banks. W and H are multiples of 16, so the
   last quad column ``W/2 - 1`` lies in banks 1 and 3 and the last quad row
   ``H/2 - 1`` in banks 2 and 3:

   .. list-table::
      :header-rows: 1

      * - place
        - first tap
        - taps after folding
        - quads read
        - banks read
      * - bottom edge
        - row H - 2 or H - 1
        - rows H - 2 and H - 1
        - quad row H/2 - 1
        - 2 and 3
      * - right edge
        - column W - 2 or W - 1
        - columns W - 2 and W - 1
        - quad column W/2 - 1
        - 1 and 3
      * - bottom-right corner
        - both of the above
        - pixels (W - 2, H - 2) to (W - 1, H - 1)
        - quad (W/2 - 1, H/2 - 1)
        - 3
      * - top edge
        - row -1
        - rows 0 and 1
        - quad row 0
        - 0 and 1
      * - left edge
        - column -1
        - columns 0 and 1
        - quad column 0
        - 0 and 2

   A mirror reads the same quads except for a red or blue pixel whose first
   tap lies on row H - 1, and a red, blue or green pixel whose first tap lies
   on column W - 1. For these it would also read quad row H/2 - 2 or quad
   column W/2 - 2, so four banks (three for green) where the fold reads two. A
   red or blue pixel whose first tap lies on (W - 1, H - 1) reads bank 3 alone,
   where a mirror reads all four.

   For example, camera 0 of the bench's ``edges`` case is GBRG, 64 x 16. The
   red pixel (10, 13) has the position (13.0, 22.75), which is clamped to
   (13.0, 15.0). With the red site (0, 1), ``m = 6``, ``fu = 32``, ``n = 7`` and
   ``fv = 0``, so the taps are (12, 15) and (14, 15) with weight 2048 each and
   (12, 17) and (14, 17) with weight 0. The fold puts the last two on (12, 15)
   and (14, 15) as well, so the pixel reads quads (6, 7) and (7, 7) in banks 2
   and 3. A mirror would put them on row 13 and read quads (6, 6) and (7, 6) in
   banks 0 and 1 too. The value is ``(2048 p(12, 15) + 2048 p(14, 15) + 2048)
   >> 12`` either way, ``0x751``.

Quads and banks
---------------

A quad is the 2x2 source pixels from (2qx, 2qy) to (2qx + 1, 2qy + 1), 48
bits: ``[11:0]`` pixel (2qx, 2qy), ``[23:12]`` (2qx + 1, 2qy), ``[35:24]`` (2qx,
2qy + 1), ``[47:36]`` (2qx + 1, 2qy + 1). Quad (qx, qy) lives in bank
``{qy[0], qx[0]}``, so a 2x2-quad window reads each bank once.

Each bank has two halves of 128 words, selected by address bit 7. The lanes
read one pass's window from one half while the next pass's window fills the
other. A window's origin ``(qx0, qy0)`` is even in both axes, so local quad
coordinates ``lqx = qx - qx0`` and ``lqy = qy - qy0`` have the parity of the
global ones. With the window ``4w`` quads wide (w beats), a quad's word address
is::

    address = half * 128 + (lqy >> 1) * 2w + (lqx >> 1)

A window fits a half when ``w * ceil(h / 2) <= 64``, that is when it holds
at most 512 quads, and when w and h are at most 63, the largest values that
``treq_w`` and ``treq_h`` carry.

Tiles, passes and windows
-------------------------

The tile sequencer walks the frame's tiles in output order. For each tile it
copies the tile's ``k' + 1`` nodes of mesh rows j and j + 1 (k' = the tile's
width in units of 16) into registers, then plans the tile's window:

1. The box of the nodes: ``xlo = floor(min x) - 1``, ``xhi = floor(max x) + 2``
   and the same for y, in pixels, from the Q12.4 values (``>> 4``). The taps
   of every position inside the nodes' hull lie in this box, because every
   kernel's taps reach from ``floor(s) - 1`` to ``floor(s) + 2`` in each axis.
2. Each bound is clamped into the frame, x to ``[0, W - 1]`` and y to
   ``[0, H - 1]``.
3. The x range is widened to 8-pixel beats: ``x0 = xlo & ~7``, ``w = (xhi >>
   3) - (x0 >> 3) + 1``. The y range starts on a multiple of 4 pixels (an even
   quad row): ``qy0 = (ylo >> 2) * 2``, ``h = (yhi >> 1) - qy0 + 1`` quad rows.
   The window request is ``treq_x = x0 / 2``, ``treq_y = qy0``, ``treq_w = w``,
   ``treq_h = h``.

If the window fits a half, the tile runs as one pass of 16 rows. Otherwise it
runs as two passes of 8 rows. The first pass's box is planned from node row j
and the midpoint row ``M = (N(i, j) + N(i, j+1)) >>> 1``, the second from M and
row j + 1, because every position of rows 0 to 8 of a cell lies in the hull of
row j and M. A pass whose window still does not fit is not fetched. Its pixels
are output as the BORDER value and ``STATUS.BORDER_PASS`` is set. The pass
order and the output order are unchanged.

Tile width
   The local scale s of a mesh (source pixels an output pixel) sets the
   window's size. On a mesh of uniform scale the plan's rules give:

   .. list-table::
      :header-rows: 1

      * - k
        - one pass up to s
        - two passes up to s
      * - 1
        - 2.05
        - above 2.5
      * - 2
        - 1.55
        - 2.1
      * - 3
        - 1.25
        - 1.6
      * - 4
        - 1.05
        - 1.3

   The figures come from ``model/tiling.py`` on uniformly scaled 1024 x 1024
   meshes, in steps of 0.05. A mesh needs the widest k whose two-pass limit
   stays above its largest local scale. The bench's crops have s at most 1.0,
   and fit one pass at every k.

Mesh buffer
   The 256x32 holds two slots of 128 nodes, slot s at addresses ``128 s + i``.
   A slot is marked full when the decoder forwards the first node of a row,
   and valid when the last node (``i = W/16``) is written. W is the frame's
   width while the tile walk runs, and the live SIZE otherwise, so a SIZE
   written for the next frame leaves the running frame's rows alone. Tile row
   t waits until the slots of rows t and t + 1 are valid. When the last tile
   of tile row t starts, its nodes are in registers and the slot of row t is
   freed (unless t + 1 is the last mesh row, in which case both slots are
   freed when the frame's last tile starts). The partition shows the free
   slots on ``mesh_free[1:0]``. ``mesh_free`` shows a slot full from the
   second clock edge after the creg write of the row's first node, and free
   again from the edge after the last tile of the tile row has copied its
   nodes, which comes before that tile's window request.

   The frame still needs rows while the tile walk runs, until the walk is at
   the last tile row with both slots valid and no taken tile still has to
   copy its nodes to free a slot. The partition then shows 0 on
   ``stat_row_w16``. The decoder sees a START there four cycles after acting
   on it, and the last node of a row just as late, so it holds a mesh header
   of that camera for four cycles after either.

The partition pipeline
----------------------

The lanes advance as a group of LANES adjacent output pixels of one row. Lane
l takes x = l, l + LANES and so on. At LANES = 2 a group is exactly one output
pair.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - C0
     - ``cam_mesh``
     - stepper: the group's source positions and output coordinates
   * - C1
     - ``cam_lane``
     - issue: clamp, taps, weights, window, bank word addresses
   * - C2
     - ``cam_arb``
     - arbitration, SRAM address and enable
   * - C3
     - banks
     - SRAM read, DOUT captured at the macro edge
   * - C4
     - ``cam_lane``
     - tap select into the lane's tap registers
   * - C5
     - ``cam_lane``
     - four multiplies
   * - C6
     - ``cam_lane``
     - sum and round
   * - C7
     - ``cam_out``
     - pixel pairing, partition output register
   * - C8
     - ``ldc_out_slice``
     - top output slice, pixel port

Issue
   A group moves from C1 to C2 when C2 is empty or its group leaves this
   cycle. The stepper issues a group into C1 when all of these hold: the pass's
   window is in the banks (the entry of its ``fill_last`` pair has been
   written), the output FIFO has room
   for every group in flight plus this one, and the fill FIFO holds no more than
   8 entries. The last rule is the high-water mark. Above it one cycle passes
   without a new group, which frees all four banks for fill one cycle later.
   The groups of a border pass are issued the same way, request no bank, and
   carry the BORDER value through the lanes. Their positions are not computed,
   so they never set CLAMPED.

Halves
   The first pass of a frame fills half 0, and the halves alternate from pass
   to pass. A border pass takes its turn of a half too, but requests no
   window and counts as filled at once, so it never waits for fill. The half
   is free again when the pass leaves C2, as for any pass. The window of the
   next pass is requested once the pass that last held its half has left C2.

Word reuse
   Each lane keeps, for each bank, the address of the word it last took and
   the word itself. In C2 it requests only the banks whose needed address
   differs. The kept addresses are cleared when a pass starts, so the first
   group of a pass requests every bank it needs.

Arbitration
   ``cam_arb`` is one cycle of logic between the C2 registers and the SRAM
   pins. For each bank, among the lanes that request it, the lane first in the
   bank's priority order wins, and every other requesting lane with the same
   address is granted with it (a merge). The priority order starts at the
   bank's pointer and goes up modulo LANES. After a cycle in which a bank
   refused a lane, its pointer moves to the lane after the winner. A lane keeps
   what it was granted and asks again only for the rest, so a group waits at
   most LANES - 1 extra cycles in C2. A bank's word is captured at the macro
   edge at the end of C3 and taken by every lane granted it in C4, the cycle
   two after the grant.

Fill writes
   The partition receives its window as quad pairs in window order and keeps
   them in a 16-entry fill FIFO. The two quads of an entry have the same word
   address in the two banks of one row parity. The head entry is written in a
   cycle in which neither of its banks is requested in C2, so fill never takes
   a bank that a group in arbitration waits for. Each written entry returns one
   ``fill_credit`` pulse.

Output
   ``cam_out`` pairs the pixels in output order and holds up to 8 pairs, so
   the stages from C2 to C7 never stall. A held pair leaves when ``pix_ready``
   is high. The hit-latency bound follows: C1 to the port is 8 cycles, plus at
   most LANES - 1 in C2 for the group's own conflicts, plus at most LANES - 1
   in C1 behind the group ahead, 10 cycles at LANES = 2. An assertion in
   ``ldc_cam`` checks the bound for every pair while ``pix_ready`` is high.

Partition interface
   All ports are on ``core_clk`` and registered on both sides.

   .. list-table::
      :header-rows: 1

      * - signals
        - direction
        - meaning
      * - ``treq_valid``, ``treq_ready``, ``treq_x[9:0]``, ``treq_y[9:0]``,
          ``treq_w[5:0]``, ``treq_h[5:0]``
        - out, in, out
        - window request: origin in quads (x) and quad rows (y), width in
          beats, height in quad rows. At most one request is outstanding, and
          the next is made only after its window's ``fill_last``.
      * - ``fill_valid``, ``fill_data[95:0]``, ``fill_last``
        - in
        - two quads of one quad row, left in ``[47:0]``; last transfer of the
          window. There is no ready. The top sends a pair only with credit.
      * - ``fill_credit``
        - out
        - one pulse for each fill FIFO entry written to the banks
      * - ``creg_valid``, ``creg_mesh``, ``creg_addr[7:0]``, ``creg_data[31:0]``
        - in
        - a camera register write (``creg_mesh`` = 0, addresses 0x00 to 0x06)
          or a mesh node (``creg_mesh`` = 1, ``creg_addr = {slot, node[6:0]}``).
          The partition acts on CTRL, SIZE, MODE and BORDER and ignores the
          other addresses.
      * - ``mesh_free[1:0]``
        - out
        - the slots that are free
      * - ``stat_busy``, ``stat_done``, ``stat_err[3:0]``
        - out
        - frame running; one-cycle pulse when the frame's last pair leaves;
          one-cycle events: 0 border pass, 1 start while busy, 2 clamped
          position, 3 bad configuration
      * - ``stat_row_w16[6:0]``
        - out
        - the running frame's WIDTH16 while the frame still needs mesh rows,
          else 0. The decoder checks a mesh row's length against it, and
          against the camera's SIZE when it is 0.
      * - ``pix_valid``, ``pix_ready``, ``pix_data[23:0]``, ``pix_sof``, ``pix_eot``
        - out, in, out
        - pixel pairs, as at the top

Fetch, return buffer and fill
-----------------------------

``ldc_fetch`` keeps one window request a camera. It serves the cameras round
robin, one span pair at a time. A span is up to four beats (32 pixels) of one
source row. A window's quad row qy is fetched as spans of its even row 2qy and
the same spans of its odd row 2qy + 1, left to right, and the quad rows top to
bottom. A span pair is issued only when the return store has room for its
even beats. A span whose bytes would cross a 4 KB boundary is issued as two
bursts. Addresses come from the camera's SRC_BASE and SRC_STRIDE at the
request.

``ldc_retbuf`` writes every even beat into the 256 x 128-bit store (the two
256x64 macros side by side) and reads the partner of every odd beat, so each
R beat costs one SRAM access. An odd beat and its partner give four quads::

    quad i = {odd[2i+1], odd[2i], even[2i+1], even[2i]}   i = 0 to 3, 12 bits each

The store is a ring, so its depth bounds the reads in flight: 256 even beats
and their partners.

Error beats
   The substitution of the interface's source errors is made where a beat
   leaves the R slice (the beat register, with the spare register ahead of
   it), and not at the slice's input. There the span register holds the beat's
   own span: it loads the cycle after the previous span's last beat has left,
   and a beat can wait in the spare register before its span is loaded. The
   beat's camera is the span's, and its pixels are eight copies of that
   camera's BORDER register from ``ldc_cfg_dec`` when ``axi_rresp`` was not
   OKAY. The substituted data goes both to the store's write data (even beat)
   and to the odd-beat register (odd beat), since an odd beat never passes the
   store. In the same cycle the beat's camera gets a set pulse for
   ``STATUS.SOURCE_ERROR``, on the edge on which AXI_ERRORS counts the beat.
   The frame's own copy of BORDER inside the partition, taken at
   ``CTRL.START``, serves border passes only. BORDER and the return buffer are
   both on ``core_clk``, so the change adds no crossing.

``ldc_fill`` sends each partition its quads in pairs, at most one pair a
cycle, in window order, with ``fill_last`` on the window's last pair. It keeps
a credit counter for each partition, which starts at 16 (the depth of the
partition's fill FIFO), falls with each pair sent and rises with each
``fill_credit`` pulse. An odd beat gives two pairs in one cycle, so an 8-quad
skid holds the surplus, which drains during the next even span. The skid also
holds pairs for a partition that has no credit left, and ``axi_rready`` falls
only while the skid is full.

Read latency and credit
   The credit loop runs from the fill output flop through the partition's
   input register, its FIFO and a bank write back to the top's input flop,
   about 6 cycles, which 16 credits cover at one pair a cycle. The AXI read
   latency is outside this loop. A partition's FIFO drains at one entry a
   cycle once it holds more than 8 entries, because the stepper then issues no
   group and all four banks are free one or two cycles later. So credit runs
   out only for a few cycles in a burst, and the reads in flight are bounded
   by the store alone. 256 even beats and their partners hide an
   AR-to-first-R latency of several hundred cycles at the full port rate. The
   workload runs with a 48-cycle slave and the latency run with 100. The fill
   FIFO costs 16 x 96 = 1,536 flops a partition.

Throughput
----------

One camera at 1920 x 1280 and 60 fps needs 0.95 pixels a cycle, 0.48 a lane.
The customer's target is 0.6 a lane sustained on the bench's 128 x 128
fisheye crop, with all four cameras running and every ``pixN_ready`` high.
The workload run prints ``FIGURE lane_rate_permille N`` with N = 1000 x
output pixels / (LANES x cycles from the first to the last output transfer),
for the slowest camera, and also the camera's pixels a cycle.

Three things bound the rate. Bank conflicts between the lanes of a group come
first, and reuse of the last word a bank halves the reads. Fill costs about
0.4 quad writes (0.2 fill entries) an output pixel at unit scale, which must
fit in the bank cycles that reuse frees. The AXI port moves 8 pixels a cycle.
The reference model predicts each camera's rate, window ratio and port load on
the bench's crops (Reference model).

LANES is chosen from the first synthesis as the value of 1 to 3 whose cell
count comes nearest 27,000 a partition, among those that sustain 0.95 pixels a
cycle a camera in the model. One lane cannot do that above 0.95 a lane, so
LANES = 1 is ruled out unless the model shows it.

Timing budget at the slow corner
--------------------------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - plan
   * - SRAM DOUT
     - clock to output 5.3 to 5.4 ns of 6.45 (5.88 at the 170 MHz grade)
     - DOUT goes straight into a register at the macro edge. Each SRAM's
       clock is tapped from the tree ahead of the registers that capture its
       read data, by an aim of its own from release 1.6 (Speed grades); 0.2
       ns for all in release 1.5, none in release 1.4.
   * - SRAM inputs
     - address and data setup about -0.6 ns, enables +0.3 to +0.85 ns, hold up
       to 0.85 ns
     - the grant to address and enable path has about 4.5 ns, less the SRAM
       clock's advance. Hold is mended with delay cells, and the advance
       raises it.
   * - pixel ports
     - 4.2 ns or 65% of the period outside, whichever is more: 2.25 ns inside
       at 6.45 ns and 1.68 ns at 5.88 ns
     - outputs leave a flop of the output slice, and ready picks each slice
       register's next value through one multiplexer (Speed grades)
   * - AXI ports
     - 2.6 ns outside, 3.85 inside
     - register slices on AR and R at the north edge
   * - configuration
     - 10 ns of 20
     - registered at the west edge

Speed grades
------------

From release 1.6 one layout a level serves two grades. The flow closes both
levels at the 170 MHz grade, ``core_clk`` at 5.88 ns, and each layout is
signed off twice: as ``ldc_cam`` and ``ldc_top`` at 155 MHz (6.45 ns) under
the limits of the 155 MHz grade, and as ``ldc_cam_170`` and ``ldc_top_170``
under those of the 170 MHz grade. Each configuration has its own design
description, whose ``core_clk`` sets the period at which the testbench and
its power workload run, and the functional constraints take the period from
the mode's variable ``CORE_PERIOD``.

.. list-table::
   :header-rows: 1

   * - target
     - 155 MHz grade
     - 170 MHz grade
   * - ``core_clk`` at the slow corner
     - 6.45 ns
     - 5.88 ns
   * - pixel streams and ready, outside
     - 65% of the period (4.19 ns; the constraints give 4.2 ns)
     - 4.2 ns, since the demosaic block's path does not shrink with our clock
   * - AXI, outside
     - 2.6 ns
     - 2.6 ns
   * - power on the workload, typical corner
     - 40.0 mW a partition, 200 mW the chip, workload at 6.45 ns
     - 43.8 mW a partition, 219.0 mW the chip, workload at 5.88 ns
   * - ``cfg_clk``, shift, hold margin, lane rate, outlines
     - as before
     - the same

Every register path loses 0.57 ns at 5.88 ns, and a pixel port path 0.58 ns.
Three readings of a path differ: sign-off's, the flow's (0.14 to 0.33 ns
lower on register paths, since it times with the kit's newer cell Liberty,
but only 0.02 to 0.03 ns lower on SRAM read data, which is the macro's own
clock to output) and flat chip timing (lower again on the pixel ports, whose
reference register is the chip's). Each path is budgeted on the lowest
reading, and every endpoint under 0.75 ns at 6.45 ns is in scope. The record
of the grade (runs, Speed grade of 170 MHz) lists release 1.5's endpoints by
group on all three readings at both periods.

The budget at 5.88 ns, at the slow corner after 0.2 ns of uncertainty:

.. list-table::
   :header-rows: 1

   * - path
     - at 5.88 ns
     - plan
   * - register to register
     - 5.68 ns
     - the flow closes here; the mesh rows, the planner's bounds and the
       fetch engine's row and product are retimed inside their stages
   * - SRAM DOUT
     - clock to output 5.3 to 5.6 ns
     - each SRAM clocked ahead by its aim (below)
   * - SRAM inputs
     - 5.68 ns less the aim
     - placement sees the aim as a negative latency
   * - pixel ports
     - 1.48 ns inside
     - one buffer level and one multiplexer from ready to a register; the
       outputs leave a flop
   * - partition ports
     - 2.0 ns outside, 3.68 ns inside
     - the outside keeps its 2.0 ns at both grades, so the inside gives up
       the 0.57 ns
   * - AXI ports
     - 2.6 ns outside, 3.08 ns inside
     - register slices at the north edge
   * - gating checks
     - the tree stage's margin, 0.10 ns (partition) and 0.30 ns (top)
     - Gating at the grade

SRAM clock advance
~~~~~~~~~~~~~~~~~~

An SRAM's read data comes out 5.3 to 5.6 ns after its clock at the slow
corner, so its read paths only close at 5.88 ns if its clock comes earlier
than the registers that capture the data. The advance is taken from the
SRAM's input paths (address, data and enables), which are launched by
registers on the ordinary tree. At 5.88 ns on the flow's reading, with
release 1.5's 0.2 ns, the banks' read side stood at -0.09 to -0.19 ns and
their input side at +0.22 to +0.83 ns, so each bank's aim sits where the
two sides balance once placement has worked on the input side. The first
layout with the aims below moved the input side to +1.1 to +1.8 ns and the
read side to +0.10 ns, so the banks and the mesh buffer take 0.70 ns. The
return buffer takes 0.50 ns: at 0.70 ns its read data needed 0.8 ns of hold
delay at the slow corner.

.. list-table::
   :header-rows: 1

   * - SRAM
     - aim
   * - ``u_bank0`` to ``u_bank3`` (partition)
     - 0.70 ns
   * - ``u_mesh.u_mesh_ram`` (partition)
     - 0.70 ns
   * - ``u_retbuf.u_retbuf_lo``, ``u_retbuf.u_retbuf_hi`` (top)
     - 0.50 ns

The aims stand in each level's settings (``block(sram_clock_aims)``). The
SRAM clock pins leave the clock net before the tree is built, and each is
then driven by a buffer of its own from the ungated tree net whose timed
arrival comes nearest its aim ahead of the mean arrival of the registers
that capture its read data. Until the tree is built, the functional
constraints give each SRAM clock pin a latency of minus its aim, so that
placement and its repairs see the budgets that the tree will deliver and
spend nothing on read paths that no placement can mend. The tree stage takes
that latency off explicitly once clocks propagate, because reading the
constraints again leaves a pin latency in force (release 1.6's tree stage
saw the read paths 0.58 ns better than they were), and its log gives each
SRAM's clock arrival and the capture clock of its worst read path.

The tree's taps come in steps of 0.12 to 0.15 ns, so one tap alone lands up
to 0.13 ns off the aim (bank 3 built 0.63 ns in release 1.6). Each tap is
therefore tried with five buffer sizes, and a tap further than 150 um gets
its buffer beside the tap's driver, so that the tree net carries no long
wire. The routed tree then reaches the capture registers 0.04 to 0.12 ns
later than the placement estimate that the taps were chosen on, so on the
global routes each SRAM clock buffer takes the size, and where that is too
coarse a buffer ahead of it, that brings its advance nearest the aim, and
after routing the sizes are trimmed once more on the extraction at maximum
RC. ``make LEVEL-clock-tree`` reports each SRAM's advance on the extraction
at the slow and the fast corner against its aim. Four of the partition's
five SRAMs land within 0.03 ns of the aim, and bank 0 0.05 ns short, where
the step between a buffer ahead and none is 0.12 ns. At the fast corner the
same branch gives about a third of the advance, which leaves the read paths
ample hold and raises it at the SRAM inputs.

The partition's timing view gives its earliest clock sink, now an SRAM, as
its minimum clock tree path. The top balances each partition on its latest
sink, the registers' branch, since the middle of the two would put the
partitions' registers 0.35 ns early.

Pixel ports
~~~~~~~~~~~

At 5.88 ns the pixel ports have 1.68 ns inside, 1.48 ns after uncertainty,
both for ``pixN_ready`` into the slice registers and for the slice registers
out to the pins. Each slice register's next value for a taking and for a
stalling port is formed from registers and ``in_data`` alone, and
``pixN_ready`` picks between the two through one multiplexer cell a bit
(``ldc_ready_mux``), which synthesis cannot fold into the logic ahead of it.
After the port's input buffer, the flow replaces the chains that synthesis
put on the ready with one level of buffers, each over at most 8 selects, and
leaves those cells and nets untouched by repair, so that hold delay goes
between the multiplexers and their registers. The input buffer and the tree
are ``sg13g2_buf_8``, since a tree buffer sized down for hold costs every
select of its cluster. The output pins are driven by ``sg13g2_buf_4`` cells
that repair leaves alone with their pin nets, since a hold cell on a pin net
drives the pin's load, at three times its fast corner delay at the slow
one. Each slice stands in a placement
region of 160 um beside its pin group, and buffers ahead of its clock leaves
bring its registers to the band's mean arrival. The outputs leave a flop.

Both directions are bound by hold as much as by setup: a port path pays the
on-chip variation of about 2.4 ns of tree at the slow corner, and any hold
delay that the fast corner needs costs almost three times as much at the
slow one. Hold is met first, to the 0.10 ns port margin in flat timing. The
outputs are repaired for hold against 0.03 ns more than the flow's margin,
and the AXI outputs, whose setup has over 1.6 ns of room, against 0.06 ns
more. The ready inputs are repaired against 0.05 ns more, since the slices'
clock comes over the band's longest wires, whose delay shrinks less than
the cells' at the fast corner, and the repair may take their setup down to
0.20 ns below zero at the global routes' estimate (0.30 ns put the tree
stage's WNS 0.34 ns under the extraction). Sign-off's timer and the layout
tool's read an output port against its reference register differently, the
latter 0.155 ns lower on ``pix0_valid``, so the flow closes the outputs
against the lower reading.

That estimate is pessimistic on these paths, so after routing every path
with less than 0.10 ns of setup gives back the hold buffers next to its end
whose delay at the fast corner its hold can spare on the functional
constraints, until its setup is met, and the changed nets are routed again.
A delay cell that the hold cannot spare whole becomes a faster one where the
hold keeps its margin with it in place, and a slice register that still
misses setup becomes ``sg13g2_sdfrbpq_2``, whose setup time is 0.02 ns
shorter. The trim reads the extraction as
sign-off does, slow at maximum and fast at minimum RC, and keeps 0.11 ns of
hold there. A ready path whose extracted hold falls short gets a hold buffer
at its register where its setup keeps 0.03 ns after it. The trim repeats on
each new extraction until a round changes nothing.

Flat timing takes the port reference from the registers of the whole chip,
85% of them inside the partitions, while the top's constraints take it from
the top's own registers, so the two references move apart with the
partitions' clock against the band's. A later flat reference costs the
ready inputs setup and the outputs hold, an earlier one the reverse, and the
layout tool's timer reads the reference early besides. The partitions are
clocked up to 0.10 ns before the band (Top level layout, Clock tree and
antennas), where flat timing reads the ready inputs lower in hold and the
outputs lower in setup than the top. So the trim keeps 0.14 ns of hold on
the slice registers and the outputs (flat timing's 0.10 ns and 0.04 ns
more) while their setup allows, gives it up down to the flow's 0.10 ns only where the setup
that sign-off or flat timing judges is short, and takes hold delay from the
outputs below 0.45 ns of setup.

Gating at the grade
~~~~~~~~~~~~~~~~~~~

A gate is clocked early by the tree below it, so its gating check loses the
full 0.57 ns at 5.88 ns. Each gate's check must keep the tree stage's margin
at 5.88 ns (0.10 ns in the partition, 0.30 ns at the top). A gate that falls
short takes its enable a stage earlier where that moves no transfer, or is
split by leaf cluster. Where neither serves, the gate goes, its mux returns
and its power counts against the goals. No gate takes its enable from a
pixel port. The flow closes the gating checks at 5.88 ns like any other
path, and the record lists every gate's check at both periods.

Power at both grades
~~~~~~~~~~~~~~~~~~~~

A layout closed at 5.88 ns must still draw at most 40.0 mW a partition at
155 MHz, and dynamic power scales with the clock, so the 170 MHz goals are
the 155 MHz ones times 6.45/5.88, rounded down. Upsizing for the grade is
spent with care, and the partition's hold repair aims 0.04 ns above the
margin, since flat timing read the SRAM input pins 0.02 ns below the
partition's own timing.

Stage margins and correlation
-----------------------------

Every per-layer wire estimate must stay within 8% (C) and 12% (R) of the
extraction on nets over 100 um, and the extracted WNS within each stage's
margin of the placement and tree stages' estimates, at both levels and both
grades (the requirements). The margin check compares WNS. Where repair binds
at a stage, its estimate sits at its margin, so there the check asks for an
extracted WNS between zero and twice the margin, which at 5.88 ns means that
the flow's own extracted reading must not be negative.

A gap is found by endpoint, not by WNS: ``make classes`` times the worst 200
endpoints of the finished layout again at the placement and tree stages,
classes them (SRAM read, SRAM write, gated, port, partition pin, register to
register) and marks those that a later repair changed. Only the untouched
ones measure an estimate. The partition's causes in release 1.6 were bank
3's short advance, the derates on the built tree that ideal clocks leave
out, and the nominal wires of the flow against the slow corner's maximum
RC. The SRAM advance is now built to its aim (SRAM clock advance, above),
the partition's constraints add 0.20 ns for the built tree's skew to the
setup uncertainty until the tree exists, its net delays take the RC
corners' derate as the top's do, and its global and detailed route stages
repair against 0.10 ns.

A stage margin is the project's figure and the rest of the ISP inherits it,
so it may be set again, but only from the untouched endpoints of at least
three layouts of a release at each level, after the known causes are
mended, and never from WNS gaps of layouts built at that margin. The margin
table names the layouts.

Both levels' wire R and C and the placement estimate are fitted to their
own routes (``make LEVEL-rcfit``). Since the top is built again from
synthesis whenever the partition's views change, the partition is settled
and its views frozen first, and the top's fit is taken last, on a layout
with everything else final, and judged on the layout built with it. A fit
that is judged good but costs a closed figure is not adopted, and the table
says which fit is in use.

DFT
---

Every flop is a scan flop. The partition has eight chains, the top eight more,
seven on ``core_clk`` and one on ``cfg_clk``. No chain mixes clocks or ends on
a synchronizer's first stage. Clock gates take ``test_mode`` on their test
enable.

Floorplan
---------

Partition. The outline follows the measured area at 62% and 1.4:1. The
frozen RTL (runs, first whole sign-off) measured 434,224 um2 of cells after
synthesis, 66,276 um2 more once every flop is a scan flop, and 332,888 um2 of
SRAMs: 833,389 um2 in all, so a core of 1.344 mm2 (2,864 sites by 259 rows)
and a die of 1379.52 x 986.58 um. The four banks (596.48 x 118.78 um each) form two
strips of two in the south. Banks 2 and 3 lie along the south edge, flipped
(MX) so that their pins face north, and banks 0 and 1 lie above them (R0)
with their pins facing south. The lanes, the arbiter, the bank output
registers, the stepper, the fill FIFO and the fill writer fill the channel
between the strips, so that all four banks' words reach both lanes without
crossing a macro. North of the upper strip lie the interface logic, the mesh
buffer (MX, pins north), the window planner, the tile control and the output
stage. All signal pins are on the north edge. Two strips of 1192.96 um leave
181.60 um of opening beside the upper strip. About 330 nets cross there,
against 457 upright tracks after the router's adjustment, so the opening
needs at least about 130 um.

Top. The die is two partitions and three channels of 20.16 um wide,
2 x 1379.52 + 3 x 20.16 = 2819.52 um. Below the band the partitions stand two
by two, all R0: ``u_cam0`` north-west, ``u_cam1`` north-east, ``u_cam2``
south-west, ``u_cam3`` south-east. The band across the north edge holds the
top's own logic. Its height follows the top's own cells and SRAMs (496,874
um2 with scan flops) at 64% over the band's core width of 2790.72 um, so 74
rows of 3.78 um, 279.72 um, and the die is 2328.48 um high. The AXI pins sit
in the middle of the north edge between the two return-buffer SRAMs, whose
pins face south. The configuration front end lies at the band's west end and
the output slices at its east end. Every channel is 20.16 um wide, which
keeps the partitions' origins on the site and Metal5 grids.

Both outlines were derived once from the frozen netlist, as above, and are
now fixed figures of the flow settings (die areas of 1,361,006.84 um2 and
6,565,195.93 um2, which the sign-off limits hold). The floorplan stage no
longer derives a die, so that an ECO or a flow change cannot move the
partition's pins under the top. It stops when the fixed core leaves the site
and row grid, when the banks and the opening no longer fit, or when the top's
width is not two partitions and three channels. The floorplan checks still
measure utilization, aspect ratio, channels and openings against the targets.

Partition port budgets
   Every partition port is registered on both sides. The longest wire from a
   top flop to a partition pin is about 2.3 mm (south partitions to the output
   slices). A buffered 2.5 mm run on TopMetal1 at the slow corner with OCV
   took 0.40 ns clock to output plus 0.47 ns of wire and buffers. With 0.3 ns
   of clock skew between the levels and half again for detours, that is 1.76
   ns, so each partition port gets 2.0 ns outside, leaving 6.45 - 0.2 - 2.0 =
   4.25 ns inside. In shift the scan ports and the reset come from the chip
   edge (20 ns) over up to 4 ns of wire, so they get 24 ns outside.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later fix can be
made in the metal layers alone, with the base layers of this release kept as
they are. Such a fix is typically an inverted or added term in a decoder,
compare or state machine, a 2:1 choice on a few data bits, a register bit
added to a status or control register, or a strobe delayed by a cycle. The
spares are grouped in modules, and every module holds the same cells.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - for
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - an added or changed term
   * - ``sg13g2_inv_1``
     - 2
     - an inverted term or select
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a gated term in one cell (the library has no non-inverting OR-AND)
   * - ``sg13g2_mux2_1``
     - 2
     - a 2:1 choice on two bits
   * - ``sg13g2_xor2_1``
     - 1
     - a compare bit or an inversion under control
   * - ``sg13g2_buf_8``
     - 1
     - a long or heavily loaded net of a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register bit or a delayed strobe, with reset and scan
   * - ``sg13g2_antennanp``
     - 1, top only
     - the diode of a fix that taps a partition output
   * - ``sg13g2_tielo``
     - 4
     - the module's 27 tied inputs

A module is 259 um2 of cells and 29 um2 of tie cells (288 um2, and 294 um2
with the top's diode). Gate inputs and the flops' D inputs are tied low and
share the module's four tie cells, at most eight pins a tie, which is the
library's fan-out limit. A tie a pin would add 196 um2 and almost double the
module. Outputs stay open, and the diode's pin too, since the top's
partitions come as abstracts without antenna areas and the top's flow puts a
diode at every gate that a partition drives: a fix that taps a partition
output finds its diode in the module.

Count. The outlines are fixed, so the spares must fit the utilization
tolerance of the placed layout, where utilization is judged (the final
layout's figure is reported only). Release 1.2 left the partition at 63.6%
placed against 66%, 2.4 points or 32,300 um2 of its 1,345,878 um2 core, and we
give the spares at most 1.0 point, so that repair and legalisation keep the
rest. That is 32 modules (0.69 points), and up to 44 (0.94) where the
distance below needs more. The top's band of 780,620 um2 was at 66.3%; with
the source-error logic in the RTL it places at 66.7% without spares, so about
one point is left, and the spares get at most 0.9 points: 16 modules (0.60),
and up to 20.

Distance. A fix reaches a spare and comes back, so it adds up to twice the
distance d from the register to the spare in wire. At the slow corner a
wire's 0.148 fF/um (the partition's placement estimate) costs a 1x NAND-type
driver 0.64 ps/um, a 1x NOR-type spare (``nor2_1``, ``a21oi_1``) 1.35 ps/um
and ``o21ai_1`` 1.57 ps/um, and the
wire's own RC adds about 9 ps at 250 um. Of the setup endpoints at the slow
corner, 92% in the partition and 95% at the top have 1.0 ns or more (sign-off
timing of the first layouts with spares), and we let a fix's wire take 0.5 ns
of it, which leaves room for its gate. With a 1x driver and a NOR-type spare
(2.0 ps/um) 0.5 ns is about 250 um each way, so every register must have a
spare of each kind within d = 250 um. The distance is measured through the
register's own region: on a grid of one row pitch that crosses only rows
(not a macro or its keep-out), so that a spare on the far side of a bank
strip counts as the detour through the opening.

Placement. The spare stage runs after global placement, so that the modules
can follow the registers. The regions are the connected parts of the rows
outside every blockage: in the partition the channel between the bank strips
(lanes, arbiter, bank output registers, tap selection, the gap between banks
2 and 3 with it) and the area north of the upper strip (with the slot under
the mesh buffer), at the top the band. No spare stands in a keep-out, in the
partition's opening or in the top's channels. The modules are shared out over
the regions by register count and placed at the centres of a k-means
clustering of each region's registers, so they stand denser where the logic
is. Where a register is then still more than 230 um from a module through its
region, a module is added at the furthest register, up to the maximum count.
A module's cells fill two neighbouring rows, and each module's flops take the
clock port, reset net and scan enable of most of the registers around it
(``core_clk``, or ``cfg_clk`` at the configuration front end).

Connection. The stage runs before the scan stitch, so the spare flops are
stitched into the chains and the scan shift simulation tests them, and
before port buffering, design repair and the clock tree, so that the tree
reaches the spare flops and the reset and scan-enable nets are buffered with
them inside the fan-out limit. Spare gates and tie cells are fixed and
``dont_touch``, which keeps them out of repair, resizing, buffering and
removal, and the tie nets are ``dont_touch`` too. A ``dont_touch`` flop stops
the clock-tree builder, so the spare flops are only fixed. Fill goes around
them.

Checks. The floorplan checks count the spares by kind against the module and
the count, measure the largest distance from a register to the nearest spare
of each kind through its region, and give the utilization with and without
the spares, and the spares' share against the budget. On the final layout
every spare of the spare stage must be present with its master, unmoved and
fixed, with its gate and data inputs on its ties, its clock, reset and scan
enable driven, its gate outputs open and its flop output open or on its
chain, and the top's diodes open. A copy of the final layout in which one
spare buffer is taken as a repair would take it must fail that check.

First use, from release 1.4. The interrupt enable of the source errors
(interface, Registers) is made in the top's metal layers with 20 spares of
the configuration decoder's modules 01 to 03 and module 00, which stands
next to them at the configuration front end. Each camera's IRQ_EN bit 3 is a
spare flop of those modules (``core_clk``, the decoder's core reset) with a
spare MUX2 that holds it or loads write data bit 3 under the IRQ_EN write
select that bits 0 to 2 already use. SOURCE_ERROR leaves each camera's error
term where its flop enters the OR4 of the error bits: that input goes to a
spare tie. The four terms of SOURCE_ERROR and bit 3 join the interrupt
register's input, and the four terms of bit 3 and each camera's IRQ_EN read
select join bit 3 of the camera read data ahead of the choice between
camera and global registers, each as a chain of one A21OI and two NAND2 for
each pair of cameras. The modules hold 3 A21OI between them, so module 00's
gates are the reserve that the fourth needs. The interrupt keeps its register
and its crossing to ``cfg_clk``. The new routes run on Metal1 to Metal4, and
every other net keeps its wiring (run record Interrupt enable ECO on the
routed top, Estimate).

Power
-----

Partitions route Metal1 to Metal5. Their grid is Metal1 rails, Metal5 straps
across the rows and over the SRAMs' Metal4 power pins, and TopMetal1 straps,
which are the partition's supply pins. The top routes to TopMetal1 and carries
power on TopMetal2 straps joined to the partitions' TopMetal1. TopMetal2 lines
wider than 5 um keep 5 um apart where they run side by side for over 50 um
(TM2.bR). The static drop limit of 3% a rail is shared as 2.0% inside a
partition and 1.0% at the top, since the two add.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Power is judged on the testbench's workload run at the typical corner, as
sign-off's power check takes it: at most 40.0 mW for a partition and 200 mW
for the chip, whose figure adds each partition's own run to the top's. Release
1.4 drew 49.39 mW in a partition and 241.49 mW for the chip, and nearly half
of a partition's power was in registers that were clocked every cycle while
they loaded at tile or row rate. From release 1.5 those registers are gated.

A register group that loads under one condition takes its clock from a
``clock_gate`` whose enable is that condition, and loses its feedback mux. The
rules are these:

- One gate serves a group with a common enable. A group of fewer than 8 flops
  keeps its mux, since the gate and its leaf cost more than they save.
- The enable is the condition under which the group loaded before, so the
  function does not change. A pipeline register that loaded every cycle may
  load under its stage's valid only where nothing reads it otherwise.
- Every gate is also open while its domain's reset is asserted. The reset's
  clear acts on an edge in simulation, and a synchronizer that starts low
  from a random power-up gives none, so a gated register's first clock edge
  must come during the reset. The two gates of the crossing FIFOs' stores
  are excepted (``OPEN_IN_RESET`` = 0): the stores have no reset, and the
  other domain, which sees the reset only through its synchronizer, can
  still read a word that an edge in the reset would rewrite.
- Every gate's test enable is ``test_mode``, so all gates are open in scan
  shift and capture, and every gated flop is on a chain.
- The enable is timed by slack, not by source. A gate is clocked earlier than
  its flops by the part of the tree below it (about 0.6 ns), which its enable
  loses against a data path, while the removed mux gives about 0.25 ns back.
  Each gate's gating check at the slow corner after the tree keeps at least
  the flow's stage margin. An enable is not delayed by a register where that
  would move a unit by a cycle, as it would the mesh stepper.
- A group whose enable is nearly always true on the workload saves nothing.
  The output slices' ``out_data`` loads under ``pixN_ready``, which the
  workload holds high, and lies on the top's worst paths, so it keeps its
  mux. So does ``skid_data``, whose enable follows the same port: gated, its
  gating check missed the stage margin in flat timing (-0.003 ns).
- Release 1.5 kept a gating change only where the top's mutant check kept
  its bar, and so left the window planner's four state groups with their
  muxes. That rule is withdrawn from release 1.6: the design is not shaped
  to keep a mutant out of the draw, and a survivor gets a better test or is
  listed.

A gated flop still draws power at its D pin while its clock rests low, so a
group saves its clock power times the share of cycles in which it does not
load, less the D-pin power at its source's toggle rate. The SRAMs are already
selected only when they are read or written, and their power is access energy
that the workload fixes, so they are not changed.

The clock tree is built in one pass, with the gated branches balanced against
the rest. Leaves take up to 8 sinks (the kit's fanout limit). A gated group
spreads its flops over 400 to 600 um, and a 60 um cluster left 2.6 sinks a
leaf below the gates, so clusters may span 100 um in the partition and 200
um at the top. The layout tool takes one span for the whole tree, and in the
partition 200 um leaves gave the ungated registers enough skew that the
extracted setup fell 0.18 ns below the tree stage's estimate, past that
stage's 0.10 ns margin. The tree is reported by branch, gated and ungated,
with its buffers, leaves, sinks, insertion delay and skew (``make
LEVEL-clock-tree``), and the buffer count is not a goal.

The budget below starts from release 1.4's power on the workload by kind
and takes off each group's estimated saving (clock-pin power of about 6.0 uW
a flop times the cycles in which it does not load, scaled by its clock's
rate, less 6.2 uW for each D toggle a cycle that the removed mux held back,
and 2.5 uW a sink that leaves the ungated tree), with the rest of each kind
kept as it was. The registers' estimate covers only the groups whose enable
release 1.4's netlist shows, so the output FIFO and the return buffer's span
ring come on top of it.

.. list-table:: Power budget on the workload at the typical corner, in mW
   :header-rows: 1

   * - group
     - partition, release 1.4
     - partition, budget
     - top's own, release 1.4
     - top's own, budget
   * - registers and gates
     - 23.52
     - 17.3
     - 18.44
     - 12.7
   * - clock tree
     - 7.75
     - 5.1
     - 8.56
     - 6.2
   * - SRAMs
     - 12.46
     - 12.5
     - 11.67
     - 11.7
   * - logic
     - 5.67
     - 5.1
     - 5.25
     - 4.7
   * - sum
     - 49.39
     - 40.0
     - 43.92
     - 35.3

Four partitions at their budget and the top's own give 195.3 mW for the
chip, under its 200 mW. The logic budget takes off the removed feedback
muxes, about a tenth of each level's logic.

The SRAM clock pins leave the clock net before the tree is built. Each SRAM is
then driven by a buffer of its own from the ungated tree net whose timed
arrival comes nearest 0.2 ns ahead of the mean arrival of the registers that
capture its read data. The read path gains that time and the address and
enable paths give it up, which also raises hold at the address pins.
