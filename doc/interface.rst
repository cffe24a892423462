Saury-SCMP interface
====================

This document gives what is seen at the ports and registers of ``scmp_top`` and of
its channel partition ``scmp_channel``. The testbench is written from it, so every
number that a check needs is given here once. Sizes and the reasons behind them are
derived in the Saury-SCMP plan.

All multi-bit ports are packed vectors with bit 0 as the least significant bit. A
pixel is 32 bits in memory and on the stream: ``[29:20]`` red, ``[19:10]`` green,
``[9:0]`` blue, ``[31:30]`` unused but stored and signed. On the lanes a pixel is the
30 colour bits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - description
   * - ``core_clk``
     - in
     - south
     - core clock, 0.888 ns
   * - ``core_rst_n``
     - in
     - south
     - core reset, low active, asserted asynchronously, released through the top's synchronizer
   * - ``pix_clk0`` .. ``pix_clk3``
     - in
     - north
     - pixel clock of display N, up to 297 MHz (3.367 ns), asynchronous to all others. It must run while ``pix_rst_nN`` is high and channel N is enabled, and after a disable until STATUS shows the channel stopped.
   * - ``pix_rst_n0`` .. ``pix_rst_n3``
     - in
     - north
     - pixel reset of display N, low active, asynchronous assertion
   * - ``ring_clk``
     - in
     - west
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - west
     - ring reset, low active, asynchronous assertion

Every reset is released through one two-stage synchronizer at the top, and must be
held for at least four edges of its own clock. A port accepts no transfer while the
logic behind it is in reset, and takes the first transfer on the second rising edge
of its clock after the synchronizer output rises (the synchronizer's own two edges
come before that). The table below gives the first edge at which each port may
transfer, counted in edges of the port's clock after the external reset is released.

.. list-table::
   :header-rows: 1

   * - interface
     - reset
     - first edge that transfers
   * - ``cmp_``
     - ``core_rst_n``
     - 4th ``core_clk`` edge (``cmp_ready`` is 0 before it)
   * - ``axi_``
     - ``core_rst_n``
     - 4th ``core_clk`` edge (no valid is raised before it)
   * - ``ring_``
     - ``ring_rst_n``
     - 4th ``ring_clk`` edge, when ``ring_ready`` is 1 (it rises on the 3rd)
   * - ``laneN_``
     - ``pix_rst_nN`` and ``core_rst_n``
     - blank until a shown frame begins, see Display lanes

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` alone resets all core logic: the compositor intake, write-back, AXI
masters, buffer managers, re-fetch, prefetch buffers' pointers, link senders and the
core side of every partition. The NoC must be reset with it, because AXI requires both
sides of a port to be reset together. The AXI valids fall at the first ``core_clk``
edge after ``core_rst_n`` is asserted, and the fault pins are cleared by the fourth.
Channel enables and every configuration register live on ``ring_clk`` and keep their
values. After the reset every enabled channel restarts whole, and its pixel side is
reset with it. From a few pixel cycles after the assertion until the channel starts
again, its lane is low (data, DE, HS and VS at 0) and ``fwd_clkN`` is held low, and
the timing then starts again at line 0. Its pixel FIFO is emptied, and its core side
starts the next frame at the next start of vertical blanking. The rest of a tile that
the compositor goes on sending after a core reset is accepted and dropped, with no
framing error.

After an enable, or after any restart, the channel's tiles are accepted and dropped
until the display's next start of vertical blanking. The first ``cmp_sof`` after it
starts the channel's first frame, which goes into buffer 0.

``pix_rst_nN`` alone stops channel N as a disable does (drain, then channel
reset), so that no AXI read of that channel is lost or delivered into an emptied
buffer. The other channels are not disturbed. From the second ``pix_clkN`` edge after
``pix_rst_nN`` is asserted lane N is low (data, DE, HS and VS at 0), and from the third
``fwd_clkN`` is held low. When the reset is released and the channel is enabled, the
channel starts again at the next start of vertical blanking, with the lane blank until
the frame after that begins.

``ring_rst_n`` alone resets the ring stations. It clears every channel enable at
once, so every running channel drains and stops. A channel's configuration
registers are cleared only after that channel is stopped, so a draining channel
never uses a cleared base address. ``ring_ready`` is low while the ring is in reset
and rises as stated above.

Compositor stream
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cmp_valid``
     - in
     - 1
     - beat valid
   * - ``cmp_ready``
     - out
     - 1
     - beat accepted when valid and ready are 1 on a ``core_clk`` edge
   * - ``cmp_data``
     - in
     - 256
     - 8 pixels, pixel i in ``[32i+31:32i]``, pixel 0 leftmost
   * - ``cmp_channel``
     - in
     - 2
     - channel (display) of the tile
   * - ``cmp_sof``
     - in
     - 1
     - first beat of a frame (first beat of tile 0)
   * - ``cmp_last``
     - in
     - 1
     - last beat of a tile

A tile is 128 pixels wide and 64 lines tall, except in the bottom tile row of a frame
whose height is not a multiple of 64 (48 lines for 2160). Its beats come in order
(16 beats a line, lines top to bottom) and are contiguous on the stream. Tiles of
different channels may follow each other in any order. Tiles of one frame come in
raster order of tiles (tile index = tile row x tiles per row + tile column).

The write-back counts the beats of each tile against the tile's height. A tile
whose ``cmp_last`` comes early or late, or a beat with ``cmp_sof`` anywhere other than
the first beat of a tile, is a framing error. It raises ``fault_streamN`` and the
rest of that channel's frame is accepted and dropped until the channel's next
``cmp_sof``. The frame is never made ready. The beat with a misplaced ``cmp_sof`` is
dropped with its frame, and the next frame starts at the following ``cmp_sof``.
Framing is checked for a running channel, and in the first step of its stop, whether
its frame is written or dropped. Tiles of a channel that is starting, draining or
stopped are not checked. The line in which a framing error is found may be written in
part, inside its buffer.

The stream takes at most one beat every four core cycles (two pixels a cycle). Tiles
for a disabled channel, or for a frame that is being dropped, are accepted at the
same rate and discarded. ``cmp_ready`` never waits for a display.

Memory NoC (AXI4 master, 256 bits)
----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - value or use
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     -
   * - ``axi_awid``
     - out
     - 4
     - always 0
   * - ``axi_awaddr``
     - out
     - 40
     - byte address
   * - ``axi_awlen``
     - out
     - 8
     - 15 (pixel line) or 1 (check bytes)
   * - ``axi_awsize``
     - out
     - 3
     - 5 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - 1 (INCR)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     -
   * - ``axi_wdata``
     - out
     - 256
     -
   * - ``axi_wstrb``
     - out
     - 32
     - all ones
   * - ``axi_wlast``
     - out
     - 1
     -
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     -
   * - ``axi_bid``
     - in
     - 4
     - not used (one ID)
   * - ``axi_bresp``
     - in
     - 2
     - OKAY (0) or EXOKAY (1) is success, SLVERR (2) and DECERR (3) are errors
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     -
   * - ``axi_arid``
     - out
     - 4
     - always 0
   * - ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 40, 8, 3, 2
     - as for writes
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     -
   * - ``axi_rid``
     - in
     - 4
     - not used
   * - ``axi_rdata``
     - in
     - 256
     -
   * - ``axi_rresp``
     - in
     - 2
     - as ``axi_bresp``
   * - ``axi_rlast``
     - in
     - 1
     -

All writes use one ID and all reads one ID, so responses return in request order.
The write data of a burst may be given before, with or after its address. The
master never raises ``axi_bready`` or ``axi_rready`` low while a response it is owed
is pending, except during reset.

Frame buffer layout
~~~~~~~~~~~~~~~~~~~

Each channel has two frame buffers at the base addresses ``BASE0`` and ``BASE1`` of
its registers (4 KiB aligned). Tile T of a frame occupies 36 KiB from
``BASE + T x 36864``: line r of the tile (128 pixels, 512 bytes) at ``+ r x 512``,
and the line's 64 check bytes at ``+ 32768 + r x 64``. Pixel i of the line is at byte
``4i``, little-endian. Check byte k of a line protects the line's 64-bit word k (bytes
``8k`` to ``8k+7``, read as a little-endian 64-bit word). Each line is written as one
16-beat burst and its check bytes as one 2-beat burst, in that order.

Frame buffer handover
~~~~~~~~~~~~~~~~~~~~~

Each channel's two frame buffers are free, writing, complete (its last tile taken,
write responses or the last CRC store still outstanding), ready or shown. A frame
start (``cmp_sof``) goes into the buffer that is not shown, or buffer 0 when none is
shown. When that buffer is complete or ready, the whole new frame is accepted and
dropped, and BUFFERS counts it, so a frame in memory is never overwritten before it can
be shown. A frame start into a buffer that is still writing (its frame was cut short)
starts that buffer again. A complete buffer becomes ready once every write response of
its frame has returned and its last CRC store has completed. If any response was an
error, ``fault_memoryN`` is raised at once and the buffer becomes free at that point
instead of ready. At each start of vertical blanking the ready buffer becomes shown
and the previously shown one free, and with no ready buffer the shown one is shown
again. The take waits until no read of the channel is outstanding and no segment is
half sent over the link, so it can come a few cycles after the start of blanking. It
empties the channel's prefetch buffer, so that no word read before it reaches the
display.

Check bytes (Hsiao (72,64))
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check byte c of a 64-bit data word d has bit j equal to the XOR of the data bits i
whose column ``H[i]`` has bit j set. Columns 0 to 55 are the 56 eight-bit values of
weight 3 in increasing order (``0x07``, ``0x0B``, ``0x0D``, ...), and columns 56 to 63
are the 8 smallest eight-bit values of weight 5 in increasing order (``0x1F``,
``0x2F``, ``0x37``, ``0x3B``, ``0x3D``, ``0x3E``, ``0x4F``, ``0x57``). On a read the
syndrome is the recomputed check byte XOR the stored one. Zero means no error. A
syndrome equal to ``H[i]`` flips data bit i, one of weight 1 is an error in the check
byte itself, and both are counted as corrected. Any other syndrome is an
uncorrectable error.

Tile CRC
~~~~~~~~

A tile's CRC is the CRC-32 of IEEE 802.3 (reflected polynomial ``0xEDB88320``,
initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``) over the tile's pixels in stream
order, each pixel as four bytes, least significant first. This is the value that
``zlib.crc32`` gives for those bytes.

Display lanes
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``laneN_pixel``
     - out
     - 60
     - two pixels: ``[29:0]`` the left (even) pixel, ``[59:30]`` the right one
   * - ``laneN_de``
     - out
     - 1
     - data enable, high for the active pixels of a shown frame
   * - ``laneN_hs``
     - out
     - 1
     - horizontal sync, high during the sync cycles
   * - ``laneN_vs``
     - out
     - 1
     - vertical sync, high during the sync lines
   * - ``fwd_clkN``
     - out
     - 1
     - forwarded ``pix_clkN``, held low while channel N is stopped or its pixel side is in reset. The lane changes after its rising edge and the bridge samples on its falling edge.

A line is H_ACTIVE active cycles followed by front porch, sync and back porch (each in
pixel-clock cycles, two pixels a cycle). A frame is V_ACTIVE active lines followed by
front porch, sync and back porch lines. The start of vertical blanking is the first
cycle of the first front-porch line. HS and VS run whenever the channel is enabled
and its pixel side is out of reset. When a channel starts, its timing starts at the
first active cycle of line 0. During blanking, and for a frame that is not shown, DE
and the pixel bits are 0.

A frame is shown when its first background word has reached the display by the
first active cycle of the frame. The core side takes a new frame buffer, or repeats
the shown one, at each start of vertical blanking. After an enable or a restart the
lane stays blank (DE low) until the first shown frame. If the pixel FIFO is empty at an
active cycle of a shown frame, the underflow is counted, ``fault_underflowN`` is
raised, the rest of that frame is blank, and the frame's remaining pixels are
discarded before the next frame begins, so the next shown frame starts aligned.

The lane pins and ``fwd_clkN`` each sit within +/-75 ps of ``fwd_clkN`` at the pins, at
the slow and fast corners.

Faults
------

All fault outputs are ``core_clk`` outputs and sticky. A channel's fault pins stay set
through a stop, so that a disable never hides a fault from the safety island, and they
are cleared when the channel is enabled again or by a core reset. The fault bits of the
channel's STATUS register follow the partition's own flags, which are cleared when the
channel is reset in the third step of a stop.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - raised when
   * - ``fault_crc``
     - 4
     - a background tile's CRC at the partition differs from the CRC stored by the write-back; within 5 core cycles of the tile's last pixel entering the partition's CRC
   * - ``fault_region``
     - 4
     - a layer's region signature differs from its reference at the end of the region
   * - ``fault_underflow``
     - 4
     - a pixel FIFO underflow in a shown frame
   * - ``fault_memory``
     - 4
     - a write error response, a read error response, or an uncorrectable ECC error of that channel
   * - ``fault_stream``
     - 4
     - a framing error on the compositor stream for that channel

A requested disable raises no fault.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_sop``
     - in
     - 8, 1, 1
     - byte, its valid, and the first-byte flag
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_sop``
     - out
     - 8, 1, 1
     - the same, after the last station
   * - ``ring_ready``
     - out
     - 1
     - every station is out of reset; the master must not send while it is 0

Bytes move one station per ``ring_clk`` cycle, in the order top station, channel 0,
1, 2, 3. A packet is 7 bytes on consecutive valid cycles (gaps are allowed), with
``ring_in_sop`` on byte 0 only.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: ``[2:0]`` station (0 top, 1 to 4 channel 0 to 3), ``[3]`` 1 write, 0 read, ``[7:4]`` 0
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first (a read returns the register here)
   * - 6
     - status: ``[0]`` taken by the station, ``[1]`` write refused, ``[2]`` unknown address; the master sends 0

A station that sees a byte without having seen that packet's byte 0 (because it left
reset mid-packet) drops the rest of the packet. A write to a channel's configuration
register, or an icon load, is refused unless that channel's ENABLE bit is 0 and the
channel is stopped (drained), and the register keeps its value. A write to a read-only register is taken
and changes nothing. The channel enables are always writable. A refused write is
taken (status 0x03). An access to an address with no register is taken with status
0x05, and a read returns 0. Unused register bits read 0, and a write packet returns its
data unchanged.

Top station (station 0)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - ro
     - 0x53434D50
     -
   * - 0x01
     - ENABLE
     - rw
     - 0
     - ``[3:0]`` channel enables
   * - 0x02
     - STATUS
     - ro
     - 0x0F
     - ``[3:0]`` channel stopped, ``[7:4]`` channel running, ``[8]`` icon load pending. Running is shown from the channel's start, before any frame is shown, until a stop begins. A channel stopped by its pixel reset shows stopped with its ENABLE bit still 1.
   * - 0x03
     - FAULT
     - ro
     - 0
     - ``[3:0]`` the ``fault_memory`` pins, ``[7:4]`` the ``fault_stream`` pins
   * - 0x04
     - ICON_ADDR
     - rw
     - 0
     - ``[7:0]`` icon store word, ``[9:8]`` channel. The word advances by one after each load, from 0xFF back to 0 in the same channel.
   * - 0x05
     - ICON_DATA_LO
     - rw
     - 0
     - data ``[31:0]`` of the next load
   * - 0x06
     - ICON_DATA_HI
     - wo
     -
     - data ``[63:32]``. A write stores the 64-bit word into that channel's icon store, and a read returns 0.
   * - 0x10 + 8c
     - BASE0_LO
     - rw (cfg)
     - 0
     - channel c, buffer 0, address ``[31:12]`` in ``[31:12]``
   * - 0x11 + 8c
     - BASE0_HI
     - rw (cfg)
     - 0
     - address ``[39:32]`` in ``[7:0]``
   * - 0x12 + 8c
     - BASE1_LO
     - rw (cfg)
     - 0
     - buffer 1, as BASE0_LO
   * - 0x13 + 8c
     - BASE1_HI
     - rw (cfg)
     - 0
     - as BASE0_HI
   * - 0x14 + 8c
     - FRAME
     - rw (cfg)
     - 0x0870001E
     - ``[4:0]`` tiles per tile row (1 to 30), ``[27:16]`` lines (1 to 2160). Tiles per row must be H_ACTIVE / 64 and lines V_ACTIVE. Other values are forbidden.
   * - 0x15 + 8c
     - ECC_COUNT
     - ro
     - 0
     - corrected words, saturating at 0xFFFF
   * - 0x16 + 8c
     - BUFFERS
     - ro
     - 0
     - ``[2:0]`` buffer 0 state, ``[6:4]`` buffer 1 state (0 free, 1 writing, 2 complete, 3 ready, 4 shown), ``[15:8]`` frames dropped (wrapping)

The stop's channel reset clears ECC_COUNT and BUFFERS (both states and the frames
dropped).

Icon store word w of a channel holds, for layer ``w[7]`` and icon row ``w[6:1]``,
columns ``32 x w[0]`` to ``32 x w[0] + 31``, column k in bits ``[2k+1:2k]`` of the
column's offset within the word.

Channel station (stations 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layer L (0 or 1) uses addresses 0x00 to 0x0F plus 0x10 x L. Layer 1 lies above layer 0.
Coordinates are in pixels from the top-left of the active area.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - LAYER_CTRL
     - rw (cfg)
     - 0
     - ``[0]`` layer enable, ``[1]`` region check enable
   * - 0x01
     - LAYER_POS
     - rw (cfg)
     - 0
     - ``[11:0]`` x, ``[27:16]`` y of the icon's top-left pixel
   * - 0x02
     - LAYER_SIZE
     - rw (cfg)
     - 0x00400040
     - ``[6:0]`` width, ``[22:16]`` height (1 to 64)
   * - 0x03 to 0x06
     - LAYER_COLOUR0 to 3
     - rw (cfg)
     - 0
     - ``[29:0]`` colour of palette entry 0 to 3
   * - 0x07
     - LAYER_ALPHA
     - rw (cfg)
     - 0
     - ``[8e+7:8e]`` alpha of palette entry e (255 opaque)
   * - 0x08
     - REGION_X
     - rw (cfg)
     - 0
     - ``[11:0]`` first, ``[27:16]`` last column of the region
   * - 0x09
     - REGION_Y
     - rw (cfg)
     - 0
     - ``[11:0]`` first, ``[27:16]`` last line of the region
   * - 0x0A
     - REGION_REFERENCE
     - rw (cfg)
     - 0
     - expected signature
   * - 0x0B
     - REGION_SIGNATURE
     - ro
     - 0
     - signature of the last complete region
   * - 0x20
     - H_ACTIVE
     - rw (cfg)
     - 1920
     - ``[10:0]`` active cycles a line (a multiple of 64, 64 to 1920)
   * - 0x21
     - H_BLANK
     - rw (cfg)
     - 0x942C58
     - ``[7:0]`` front porch, ``[15:8]`` sync, ``[23:16]`` back porch, in cycles (each at least 1)
   * - 0x22
     - V_ACTIVE
     - rw (cfg)
     - 2160
     - ``[11:0]`` active lines (1 to 2160)
   * - 0x23
     - V_BLANK
     - rw (cfg)
     - 0x480A08
     - ``[7:0]`` front porch, ``[15:8]`` sync, ``[23:16]`` back porch, in lines (each at least 1)
   * - 0x24
     - STATUS
     - ro
     - 0x80000
     - ``[15:0]`` underflows (saturating), ``[16]`` CRC fault, ``[17]`` region fault, ``[18]`` underflow fault, ``[19]`` stopped

The reset values give 3840 x 2160 at 60 Hz from a 297 MHz pixel clock (2200 x 2250
cycles a frame).

The stop's channel reset restarts the underflow count of STATUS at 0, but the field
need not show it at once. Until the channel's first underflow after its next start,
the field reads either the count before the stop or 0. From that underflow on it
counts the underflows since that start.

REGION_SIGNATURE reads 0 from a channel's start until its first complete region, and
that region's signature from then on. A ring reset alone leaves it as it is. The
stop's channel reset clears it, so once STATUS has shown the channel stopped it reads
0 until the channel's next complete region.

Layers and blending
~~~~~~~~~~~~~~~~~~~

At pixel (x, y) a layer is present when it is enabled and x and y fall within its
position and size. Its palette index is the icon's 2-bit value at column
``x - LAYER_POS.x`` and row ``y - LAYER_POS.y``, and it gives colour C and alpha a.
With ``w = a + (a >> 7)`` (so 255 gives 256), each colour component is blended as
``out = (C x w + B x (256 - w)) >> 8``, where B is the component below. Layer 0 is
blended over the background, then layer 1 over that result. A layer that is absent
leaves its input unchanged.

Region signatures
~~~~~~~~~~~~~~~~~

Each layer signs every pixel of its region rectangle in raster order. The value
signed at a pixel is the blended output ``{2'b00, colour}`` where the layer is present
with alpha 255 and layer 1 (for layer 0) is absent or has alpha 0 there, and the
constant 0xC0000000 elsewhere. The signature is the CRC-32 defined above over these
32-bit values, least significant byte first. It is compared with REGION_REFERENCE
at the region's last pixel of every shown frame when the region check is enabled,
and a difference raises ``fault_regionN``. A region must lie within the active area.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable; opens every clock gate through its test enable
   * - ``scan_in``
     - in
     - 10
     - chain inputs
   * - ``scan_out``
     - out
     - 10
     - chain outputs

Chains 0 to 3 hold the core flops of channel N's partition, chain 4 every core flop
of the top (its channel logic and its shared units), chains 5 to 8 the top's pixel
flops of channel N and then its partition's pixel flops, and chain 9 the top's ring
flops and then the four partitions' ring flops, from channel 0 to 3. In the ``shift``
mode every clock runs at 10 ns. The flops of the synchronizers (the reset
synchronizers and both stages of every bit and pointer synchronizer) are plain flops
outside every chain.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - signature table of a channel
     - a CRC store (read-modify-write) and a reference read in one cycle
     - the reference read goes first and the store reads its word one cycle later, so a read waits at most two cycles; the two never touch the same buffer's half
   * - icon store of a channel
     - a ring load and a read for the display
     - cannot meet: loads are refused unless the channel is stopped, and a stopped channel does not read
   * - buffer manager
     - a frame start and a blanking take in one cycle
     - the take is applied first, then the frame start chooses its buffer from the new state
   * - channel enable and a configuration write
     - a write to ENABLE and a write to that channel's register
     - the ring carries one packet at a time, so their order is the order of the packets; a configuration write is taken only while the channel's ENABLE bit is 0 and STATUS shows the channel stopped
   * - AXI write and read ports
     - writes and reads of different channels
     - the order between the write and read channels is free; the buffer rules keep them on different buffers
   * - write-back of a channel
     - a write to ENABLE that clears the channel's bit and a tile of that channel
     - A tile whose first beat was taken before the write is written whole. One whose first beat comes later is written whole or dropped, which is free. Nothing of the channel is written once STATUS shows it stopped, and the frame cut by the stop is never shown.
