Cacoxenite-LDC interface
========================

The engine corrects lens distortion on four raw Bayer camera streams. The host
configures it over a 32-bit packet port on ``cfg_clk``, the engine reads the
source frames over one AXI4 read port and delivers each camera's corrected frame
as a stream of pixel pairs on ``core_clk``. This page gives everything that can
be seen at the top's ports and registers. The plan gives the internal
organisation.

Numbers in this page are decimal unless written as ``0x``. Bit ranges are
``[msb:lsb]``. A transfer on a valid/ready interface happens in a cycle in
which both valid and ready are high at the rising clock edge.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - 155 MHz engine clock (6.45 ns)
   * - ``cfg_clk``
     - in
     - 50 MHz configuration clock (20 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - active-low reset of the ``core_clk`` domain, asserted asynchronously. It
       is also the AXI interface's ARESETn.
   * - ``cfg_rst_n``
     - in
     - active-low reset of the ``cfg_clk`` domain, asserted asynchronously
   * - ``test_mode``
     - in
     - 0 in operation. 1 opens every clock gate and routes the reset ports
       straight to the flops (scan test only).
   * - ``scan_en``
     - in
     - 0 in operation, 1 shifts every scan chain
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - scan chains. Bits 7:0 are the top's chains (0 to 6 on ``core_clk``, 7 on
       ``cfg_clk``), bits 8c+15:8c+8 are camera c's eight chains.

.. list-table:: Configuration port (``cfg_clk``, west edge)
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``cfgi_valid``, ``cfgi_ready``, ``cfgi_data[31:0]``
     - in, out, in
     - packet words from the host
   * - ``cfgo_valid``, ``cfgo_ready``, ``cfgo_data[31:0]``
     - out, in, out
     - register read responses to the host
   * - ``cfgo_irq``
     - out
     - interrupt, a level. High while any enabled cause is pending.

.. list-table:: AXI4 read master (``core_clk``, north edge)
   :header-rows: 1

   * - port
     - dir
     - value
   * - ``axi_arid[3:0]``
     - out
     - always 0
   * - ``axi_araddr[31:0]``
     - out
     - byte address, a multiple of 16
   * - ``axi_arlen[7:0]``
     - out
     - beats minus one, 0 to 3
   * - ``axi_arsize[2:0]``
     - out
     - always 4 (16 bytes a beat)
   * - ``axi_arburst[1:0]``
     - out
     - always 1 (INCR)
   * - ``axi_arlock``, ``axi_arcache[3:0]``, ``axi_arprot[2:0]``, ``axi_arqos[3:0]``
     - out
     - always 0, 3 (normal, non-cacheable, bufferable), 0 and 0
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - address handshake
   * - ``axi_rid[3:0]``, ``axi_rdata[127:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - in
     - read data. ``axi_rid`` and ``axi_rlast`` are not used.
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - data handshake

.. list-table:: Pixel streams (``core_clk``, east edge, N = 0 to 3, camera 0 northmost)
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``pixN_valid``, ``pixN_ready``
     - out, in
     - pair handshake
   * - ``pixN_data[23:0]``
     - out
     - ``[11:0]`` the left pixel, ``[23:12]`` the right pixel of a horizontal pair
   * - ``pixN_sof``
     - out
     - high on the first transfer of a frame
   * - ``pixN_eot``
     - out
     - high on the last transfer of each tile

Every valid/ready interface follows the AXI rules. Once valid is high, it
stays high and the data stays unchanged until the transfer. Valid never waits
for ready. Ready may be high or low at any time and may depend on valid. The
engine's own outputs (``cfgo_*``, ``axi_ar*``, ``pixN_*``) obey the first two
rules under any pattern of ready.

Configuration packets
---------------------

A packet is a header word followed by ``length`` payload words. Packets are
taken in the order received, and the words of one packet follow each other
without other packets between them.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - ``[31:28]``
     - type: 1 write, 2 read, 3 mesh row. Any other value is unknown.
   * - ``[27:26]``
     - camera, 0 to 3
   * - ``[25:24]``
     - reserved, ignored
   * - ``[23:16]``
     - address: a register address, or a mesh row index
   * - ``[15:8]``
     - reserved, ignored
   * - ``[7:0]``
     - length: the number of payload words that follow, 0 to 255

Write (type 1)
   The payload words are written to the registers ``address``,
   ``address + 1`` and so on. The length must be 1 or more, and the last address
   must lie in the same register space (camera or global) as the first.

Read (type 2)
   The length must be 0. The register at ``address`` is read and its value is
   returned as one word on ``cfgo_data``. Responses leave in the order of the
   reads.

Mesh row (type 3)
   The payload is mesh row ``address`` of camera ``camera``, one node a word,
   nodes left to right. The length must be ``W/16 + 1``, where W is the width
   of the frame that the row belongs to: that of the running frame while it
   still needs rows, and otherwise WIDTH16 as it stands when the header is
   decoded.

A packet of unknown type, or with a length that breaks the rule of its type,
is a bad packet. Its ``length`` payload words are read and discarded, no
response is returned, and ``GSTATUS.BAD_PACKET`` is set. A write to an address
that holds no register is ignored, and a read of one returns 0. The packet
port never stalls on a mesh row. The decoder takes one packet word a cycle of
``core_clk`` at most and ``cfgi_ready`` is low only while the crossing FIFO is
full or while a reset is in effect (see Resets).

The decoder acts on a packet word on the fourth or fifth rising edge of
``core_clk`` after the port takes it, and later only while earlier words wait,
a read waits for room for its response, or a mesh row's header waits for its
camera. A mesh row's header is acted on five edges or more after the edge on
which a ``CTRL.START`` write of its camera was acted on, and five edges or
more after the edge on which the last node of that camera's previous mesh row
was acted on. The row is then checked against the width of the frame that it
belongs to, as the partition shows it after the start or the row.

Mesh nodes
   A node word holds the source position of one mesh node as two's-complement
   Q12.4 values, x in ``[15:0]`` and y in ``[31:16]``. The range is -2048 to
   2047.9375 pixels, so a node can lie left of or above the frame, and the
   interpolation keeps that sign until the position is clamped. Node (i, j) of
   a camera belongs to output pixel (16i, 16j). A frame of W by H pixels has
   ``H/16 + 1`` mesh rows of ``W/16 + 1`` nodes.

Mesh slots and credits
   Each camera holds two mesh rows, in two slots. Row j goes to slot ``j mod
   2``. A slot is free from reset, and is freed again when the last tile of the
   tile row that uses the row as its upper edge has started, except that both
   slots are freed when the frame's last tile starts. A row sent to a slot that
   is not free is discarded and sets the camera's ``STATUS.MESH_OVERFLOW``. The
   host keeps the rule by reading ``STATUS.SLOT_FREE`` or by taking the
   ``SLOT`` interrupt. Rows must be sent in order 0, 1, 2 and so on. Row j + 2
   may be sent as soon as its slot is free, while tiles of tile row j are still
   running. A slot counts as full from the decode of the row's header, so the
   second of two back-to-back rows for one slot is discarded even when the
   first row's words are still in flight.

Two packets for one camera are processed in the order received, also when one
is a mesh row and the other a register write. A register write that takes
effect at a frame start (see below) does so only if it is decoded before the
write of ``CTRL.START``.

Registers
---------

Addresses ``0x00`` to ``0x3f`` are camera registers of the camera named in the
header. Addresses ``0x40`` to ``0x7f`` are global registers, and the header's
camera field is ignored for them. Addresses ``0x80`` to ``0xff`` form a third
space that holds no register. Unlisted addresses hold no register. A write
packet may start anywhere, and is bad only when its last address falls in
another space than its first. The
reset values below are taken at ``core_rst_n``.

Bits outside a register's fields are ignored when written and read as 0.

.. list-table:: Camera registers
   :header-rows: 1

   * - addr
     - name
     - bits
     - access
     - reset
     - description
   * - ``0x00``
     - CTRL
     - ``[0]`` START
     - W
     - 0
     - writing 1 starts a frame. While the camera is busy the write is
       ignored and sets ``STATUS.START_BUSY``. Reads return 0.
   * - ``0x01``
     - SIZE
     - ``[6:0]`` WIDTH16, ``[22:16]`` HEIGHT16
     - RW
     - 0
     - frame width and height in units of 16 pixels, 1 to 127 each. The source
       and output frames have the same size.
   * - ``0x02``
     - SRC_BASE
     - ``[31:4]``
     - RW
     - 0
     - byte address of source pixel (0, 0). Bits ``[3:0]`` read as 0.
   * - ``0x03``
     - SRC_STRIDE
     - ``[15:4]``
     - RW
     - 0
     - bytes from one source row to the next. Other bits read as 0.
   * - ``0x04``
     - MODE
     - ``[1:0]`` CFA, ``[3:2]`` TILE
     - RW
     - 0
     - CFA phase: 0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR. Tile width is
       16 x (TILE + 1) pixels.
   * - ``0x05``
     - BORDER
     - ``[11:0]``
     - RW
     - 0
     - value output for every pixel of a pass whose window does not fit
   * - ``0x06``
     - STATUS
     - see below
     - R, W1C
     - see below
     - state and sticky errors of the camera
   * - ``0x07``
     - IRQ_EN
     - ``[0]`` DONE, ``[1]`` SLOT, ``[2]`` ERROR, ``[3]`` SOURCE_ERROR
     - RW
     - 0
     - interrupt enables of the camera (bit 3 from release 1.4)

.. list-table:: STATUS bits (camera)
   :header-rows: 1

   * - bit
     - name
     - reset
     - meaning
   * - 0
     - BUSY
     - 0
     - a frame is running (read only)
   * - 1
     - DONE
     - 0
     - sticky, set when a frame's last pixel pair has left the partition.
       BUSY falls on the same event. Up to two pairs of the frame can then
       still wait in the top's output slice.
   * - 2
     - SLOT0_FREE
     - 1
     - mesh slot 0 is free (read only)
   * - 3
     - SLOT1_FREE
     - 1
     - mesh slot 1 is free (read only)
   * - 4
     - SLOT_EVENT
     - 0
     - sticky, set when a slot becomes free
   * - 8
     - MESH_OVERFLOW
     - 0
     - sticky, a mesh row was sent to a slot that was not free
   * - 9
     - BORDER_PASS
     - 0
     - sticky, a pass was output as the border value
   * - 10
     - START_BUSY
     - 0
     - sticky, CTRL.START was written while busy
   * - 11
     - CLAMPED
     - 0
     - sticky, a source position fell outside the frame and was clamped
   * - 12
     - BAD_CONFIG
     - 0
     - sticky, CTRL.START was written with WIDTH16 or HEIGHT16 of 0, and the
       frame did not start
   * - 13
     - SOURCE_ERROR
     - 0
     - sticky, from release 1.2: an error beat of the camera's window was
       replaced by BORDER (AXI behaviour, Source errors)

Writing 1 to a sticky bit clears it, and writing 0 leaves it. BUSY, DONE and
the error bits of bits 8 to 12 follow the partition's events within 8 cycles
of ``core_clk``, so a read right after ``CTRL.START`` can still show the state
before it. SOURCE_ERROR is set on the edge on which AXI_ERRORS counts its
beat. A set and a
clear in one cycle leave the bit set.

The camera's interrupt is pending when ``DONE`` and ``IRQ_EN.DONE``, or
``SLOT_EVENT`` and ``IRQ_EN.SLOT``, or any of bits 8 to 12 and
``IRQ_EN.ERROR``, or ``SOURCE_ERROR`` and ``IRQ_EN.SOURCE_ERROR`` are set.
This rule holds from release 1.4. In releases 1.2 and 1.3, SOURCE_ERROR
counted under ``IRQ_EN.ERROR`` with bits 8 to 12, and IRQ_EN had no bit 3, so
that a driver could not take the configuration errors without the source
errors. The decoder writes one register a cycle, so a W1C of STATUS and a
write of IRQ_EN of one camera are at least a cycle apart. The interrupt
follows the STATUS bits and IRQ_EN as they stand after each edge, one
``core_clk`` cycle later. Where requests meet:

- An IRQ_EN write in the cycle in which a beat sets SOURCE_ERROR takes effect
  on the same edge as the set, so the new ``IRQ_EN.SOURCE_ERROR`` alone
  decides whether that set raises the interrupt.
- An IRQ_EN write in the cycle after a set finds SOURCE_ERROR already set.
  Writing ``IRQ_EN.SOURCE_ERROR`` as 1 raises the interrupt, and writing it as
  0 drops the part that SOURCE_ERROR held.
- A W1C of SOURCE_ERROR followed by an IRQ_EN write in the next cycle clears
  the bit first, so the write enables nothing until a later beat sets it
  again.
- A set and a clear of SOURCE_ERROR in one cycle leave the bit set, and the
  interrupt stays pending under ``IRQ_EN.SOURCE_ERROR``.
- A reset of ``core_rst_n`` alone clears IRQ_EN and STATUS, so a pending
  interrupt drops. A reset of ``cfg_rst_n`` alone keeps both, so the
  interrupt is still pending after it, and ``cfgo_irq``, which is low while
  the configuration domain is in reset, shows it again once that reset ends.

.. list-table:: Global registers
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - description
   * - ``0x40``
     - ID
     - R
     - ``0x4c44_4301``
     - identifies the engine
   * - ``0x41``
     - GSTATUS
     - R, W1C
     - ``0x1``
     - ``[0]`` CORE_RESET: the core has been reset since the host last cleared
       this bit. ``[1]`` BAD_PACKET. ``[2]`` CFG_RESET: the configuration
       domain was reset alone while the core ran. ``[3]`` AXI_ERROR: a read
       response was not OKAY.
   * - ``0x42``
     - AXI_ERRORS
     - R
     - 0
     - number of R beats whose ``axi_rresp`` was not OKAY, 16 bits, stops at
       ``0xffff``
   * - ``0x43``
     - GIRQ_EN
     - RW
     - 0
     - ``[0]`` enables an interrupt on any of GSTATUS bits 1 to 3

``cfgo_irq`` is high while any camera's interrupt or the global one is
pending. It follows the registers one ``core_clk`` cycle later, plus three
or four rising edges of ``cfg_clk``.

When configuration takes effect
   A frame uses the SIZE, MODE and BORDER values that stand at the write of
   ``CTRL.START``. Writing them while the camera is busy changes the next frame
   only. The one exception, from release 1.2, is the BORDER value that
   replaces an error beat's pixels, which is read in the cycle in which the
   beat leaves the R slice (AXI behaviour, Source errors). SRC_BASE and SRC_STRIDE are read by the fetch engine for each window
   request, so a write during a frame moves the windows fetched after it. The
   host should not do that. The engine does not check it.

Frames and output
-----------------

After ``CTRL.START`` the camera produces one frame of W by H pixels. The
output is cut into tiles of 16 rows by 16k columns, where k = TILE + 1. The
last tile of a tile row is narrower when W is not a multiple of 16k (it is
still a multiple of 16). Tiles leave in raster order, and inside a tile the
rows leave top to bottom and each row left to right as pairs of pixels. So the
transfer order of a 32 by 16 frame with k = 1 is the 8 pairs of row 0 of tile
0, then its row 1, and so on to row 15, then tile 1.

``pixN_sof`` is high on the first transfer of every frame, and ``pixN_eot`` on
the last transfer of every tile. A frame that is started while the previous
frame's output still waits in the engine follows it in order.

Each output pixel (x, y) has the colour of the CFA phase at (x, y), and its
value is computed from source pixels of that colour only, as the plan defines
bit-exactly (Kernels). Where a kernel reaches past an edge of the source
frame, the value is that of the frame mirrored about its edge pixels. A tile
can be split into two passes of 8 rows internally. That changes neither the
order nor the values.

A camera's pixel latency is bounded. With ``pixN_ready`` high, the pair that
holds a pixel leaves at most 8 + 2 (LANES - 1) cycles of ``core_clk`` after the
cycle in which its position was issued to the lanes. At the built LANES = 2
this is 10 cycles, within the limit of 12.

The source frame lies in memory at 16 bits a pixel, of which the 12 least
significant bits are the pixel's value and the rest are ignored. Pixel (x, y)
is at byte ``SRC_BASE + y * SRC_STRIDE + 2x``, and a 16-byte beat holds 8
pixels, the lowest address in ``axi_rdata[15:0]``. The host must keep the
source frame unchanged while the camera is busy.

AXI behaviour
   The engine issues reads of 1 to 4 beats, INCR, 16 bytes a beat, with
   ``axi_arid`` 0, and never crosses a 4 KB boundary in one burst. It accepts
   R beats in order. A read is issued only when the return store has room for
   its data, and ``axi_rready`` falls only while a partition's fill stream has
   no credit and the fill skid is full, never for more than 64 cycles in a
   row. A beat whose ``axi_rresp``
   is not OKAY counts in AXI_ERRORS and sets ``GSTATUS.AXI_ERROR``. From
   release 1.2 its data is not used (Source errors, below); up to release 1.1
   it was. The slave may take any number of cycles between AR and R. The
   return store bounds the reads in flight to 256 beat pairs, which keeps the
   crops' lane rate at 600 permille up to an AR-to-first-R latency of 300
   cycles. The engine works at any latency.

Source errors
   From release 1.2, an error beat is an R beat whose ``axi_rresp`` is EXOKAY,
   SLVERR or DECERR. EXOKAY counts as an error, since the engine issues no
   exclusive read. The camera of a beat is the camera whose window the beat's
   burst was issued for. An error beat's eight pixels are taken as eight
   copies of that camera's BORDER value, as it stands in the cycle in which
   the beat leaves the return buffer's R slice, so that no output pixel is
   computed from the data of an error beat: a kernel tap on such a pixel reads
   BORDER. A pixel is fetched again for each pass whose window holds it, and
   only the passes whose fetch of it had an error beat see BORDER there. The
   same beat sets that camera's ``STATUS.SOURCE_ERROR`` on the clock edge of
   ``core_clk`` on which AXI_ERRORS counts it, or would count it once
   AXI_ERRORS stands at ``0xffff``. That edge can come more than 64
   cycles after the beat's R transfer, since a beat waits in the R slice while
   the return buffer holds. Where requests meet:

   - An error beat that waits in the R slice's spare register while
     ``axi_rready`` is low is taken, counted and marked only when it leaves the
     slice, with its own camera and the BORDER value of that cycle.
   - The even and the odd beat of a pair are judged apart: an error on one of
     them replaces that row's pixels only, and the other row keeps its data.
     This holds for the odd beat too, which passes the store by.
   - The first beat of a span that follows another camera's span, and the
     single beat of a one-beat span, take their own camera's BORDER and set
     their own camera's SOURCE_ERROR, never the previous span's.
   - Error beats of two cameras back to back each take their own camera's
     BORDER and set their own SOURCE_ERROR; AXI_ERRORS counts each on its own
     edge.
   - A BORDER write that takes effect on the edge that ends the cycle in which
     an error beat leaves the R slice is not seen by that beat, which takes the
     old value; a beat that leaves in a later cycle takes the new one. This is
     the exception to "When configuration takes effect": a border pass keeps
     the value from ``CTRL.START``, an error beat does not.
   - A write of 1 to SOURCE_ERROR in the cycle in which a beat sets it leaves
     the bit set, as for every sticky bit.

   AXI_ERRORS and ``GSTATUS.AXI_ERROR`` behave as before release 1.2.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The minimum length of either reset is 8
cycles of ``cfg_clk`` (160 ns) and 16 cycles of ``core_clk``, whichever is
longer. That covers the synchronizer and the two re-register stages of the
core reset, and lets the other domain see the reset and clear its side of each
crossing FIFO before the reset ends.

Reset of ``core_rst_n`` alone
   All frames stop, all pixel outputs drop valid, AXI outputs go to their
   reset state (``axi_arvalid`` and ``axi_rready`` low), every register takes
   its reset value and both mesh slots are free. ``GSTATUS.CORE_RESET`` reads
   1 afterwards. The configuration domain sees the reset through a
   synchronizer within 3 cycles of ``cfg_clk``, then drops ``cfgi_ready`` at a
   clock edge and keeps it low until the core is out of reset. Words that the
   port accepted in those cycles are counted. Every packet not yet decoded is
   lost, and if the host was inside a packet, the rest of that packet is
   dropped by its header's length once the port opens again, so the next word
   that the decoder sees is a header. A read whose response has not been
   presented on ``cfgo_valid`` by the time the configuration domain sees the
   reset is lost. One presented in those cycles carries the value read before
   the reset. A response already presented stays until it is taken.

Reset of ``cfg_rst_n`` alone
   The configuration port drops ``cfgi_ready`` and ``cfgo_valid``, and any
   packet that the host was sending is abandoned. A mesh row cut this way
   leaves its slot neither free nor valid, or free again (which sets
   SLOT_EVENT) when the slot holds none of the row's nodes, from this send or
   from an earlier send that was cut. Either way the host must send that row
   again, which the decoder then accepts into the same slot. The core sees the reset
   through a synchronizer, finishes nothing of a packet that it had begun,
   discards responses not yet handed to the configuration domain, and sets
   ``GSTATUS.CFG_RESET``. Registers written by words decoded before the
   reset keep their values, and frames, fetches and pixel streams run on.
   After the release the first word that the port accepts is taken as a
   header.

Both resets together
   Everything returns to its reset state. The port opens when both domains
   are out of reset. CFG_RESET then reads 1 if ``cfg_rst_n`` rises more than
   six ``core_clk`` cycles after ``core_rst_n``, and 0 if it rises less than
   four cycles after it or earlier. In between it can read either.

No port accepts a transfer while the logic behind it is in reset. The
exception is the configuration port in the cycles in which the core reset is
crossing to the configuration domain: those words are counted and dropped as
part of the interrupted packet.

Pixel pin order
---------------

The east edge carries, from north to south, camera 0's pixel group, then
cameras 1, 2 and 3. Inside a group the order is ``pixN_valid``,
``pixN_ready``, ``pixN_sof``, ``pixN_eot``, then ``pixN_data[0]`` to
``pixN_data[23]``.
