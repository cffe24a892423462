Saury-SCMP plan
===============

Saury-SCMP is the render-side safety compositor of a cockpit SoC. It takes finished
tiles from the SoC's compositor, writes them to memory with a CRC per tile and
SEC-DED check bytes, reads every frame back ahead of scanout, and drives four
displays. Each display channel blends two telltale layers over the re-fetched
background, recomputes the background's tile CRCs and the signatures of the telltales'
safety regions, and raises its fault when one of them differs. The block is built in
ASAP7 at 1.125 GHz as one top level and four copies of one hardened channel
partition.

What is seen at the ports and registers is specified in the interface document
(Saury-SCMP interface). This document gives the structure, the clocks, the floorplan
and the budgets, and derives the main sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - limits
   * - top
     - ``scmp_top``
     - 1
     - 16,000
     - ``signoff/scmp_top.limits.toml``
   * - partition
     - ``scmp_channel``
     - ``u_channel0`` to ``u_channel3``
     - 23,000 each
     - ``signoff/scmp_channel.limits.toml``

The partition is hardened once and placed four times. Its size follows
``BLEND_LANES`` in ``rtl/common/scmp_pkg.sv``, the number of pixels that the blend
takes each core cycle (1, 2 or 4; 3 is excluded because a 128-pixel tile segment
does not divide by it). The tile CRC always takes two pixels a cycle through its own
width converter, so four lanes raise only the blend's burst rate.

Data flow
---------

The compositor stream carries 8 pixels a beat. The top's write-back unit frames each
tile (1,024 beats, or 768 in the 48-line bottom tile row of a 2160-line frame),
absorbs two pixels a cycle into one CRC-32 engine, adds one Hsiao (72,64) check byte
per 64-bit word, and writes each tile line as a 16-beat AXI burst followed by its
2-beat check burst. The tile's CRC goes into the channel's signature table by a
read-modify-write, since the SRAM has no write mask.

A buffer manager per channel owns the state of the channel's two frame buffers (free,
writing, complete, ready, shown). A new frame goes into the buffer that is not shown.
It is accepted and dropped instead when that buffer is ready and not yet taken, or
complete and still waiting for write responses or its last CRC store, so a frame in
memory is never overwritten before it can be shown, and a display gets at least
every second frame. A buffer is ready only after its last CRC store has completed and
every write response of the frame has returned OKAY. At the start of the display's
vertical blanking the channel takes the ready buffer, or shows the same one again.

The re-fetch scheduler reads the shown buffer in raster order, one 128-pixel segment
at a time (2 check beats, then 16 data beats), always for the channel whose prefetch
buffer is emptiest, and only when the segment's 16 words are free there. The decoder
corrects single-bit errors, counts them, and flags uncorrectable errors and error
responses on the channel's memory fault.

A registered link of about 330 bits carries the background words, the reference CRCs
and the icon rows from each channel's memories in the south up to its partition. The
partition unpacks the background to ``BLEND_LANES`` pixels a cycle, recomputes the tile
CRCs (the running CRCs of the 30 tiles of the current tile row are held in registers),
looks up the two layers, blends, signs the two safety regions, and passes the result
through an asynchronous FIFO into its pixel clock. The display timing generator reads
two pixels a pixel-clock cycle and launches the lane from registers beside the
``pix_clk`` pin.

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - display load, four channels
     - 4 x 3840 x 2160 x 60 Hz
     - 1.991 Gpixel/s
   * - the same per 1,000 core cycles
     - 1.991 G / 1.125 GHz
     - 1,769 pixels
   * - stream peak
     - one CRC engine, two pixels a cycle
     - 2,000 pixels per 1,000 cycles
   * - write-back load
     - 1,769 / 2,000
     - 88.5% of the peak
   * - stream capacity goal
     - locked goal
     - at least 1,900 pixels per 1,000 cycles
   * - AXI W beats
     - 1,769 / 8 x (18 / 16)
     - 249 per 1,000 cycles (25% of the port)
   * - AXI R beats
     - the same frames read back once
     - 249 per 1,000 cycles (25% of the port)
   * - partition blend peak
     - ``BLEND_LANES`` x 1.125 GHz
     - 2.25 Gpixel/s at 2 lanes, against 498 Mpixel/s of active video
   * - display pixel rate
     - 297 MHz x 2 pixels (4400 x 2250 x 60)
     - 594 Mpixel/s

The 4K60 display timing is 2200 x 2250 pixel-clock cycles a frame (1920 active cycles of
two pixels, front porch 88, sync 44, back porch 148; 2160 active lines, front porch 8,
sync 10, back porch 72), the reset values of the timing registers.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - sizing
     - power estimate
   * - signature table
     - ``fakeram7_256x256``
     - 4
     - 33.25 x 84
     - 1,020 CRCs of 4 bytes a buffer = 128 words of 32 bytes, two buffers = 256 words
     - 6 mW
   * - prefetch buffer
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84
     - two side by side, 256 words of 8 pixels = 16 segments, 4.6 us of one display
     - 3.5 mW
   * - icon store
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42
     - 2 layers x 64 x 64 pixels x 2 bits = 16,384 bits = 256 x 64
     - 2 mW

The SRAMs draw an estimated 4 x 6 + 8 x 3.5 + 4 x 2 = 60 mW. These figures are estimates
given by the specification and rest on the kit's abstract SRAM models, which carry no
measured power.

Link
~~~~

.. list-table::
   :header-rows: 1

   * - direction
     - signals
     - bits
   * - top to partition
     - background word 256, its valid, start-of-frame flag and take epoch 3, side word 64, its valid and kind 2
     - 325
   * - partition to top
     - two credits, icon request with layer and row 8, start of blanking and blanking epoch 2
     - 12

The link is launched from flops of the top placed under the partition and captured in
flops at the partition's pins. Credit flow keeps the partition's background and side
FIFOs (four entries each) from overflowing. With a credit loop of about six cycles,
four credits give 0.67 words a cycle, against the 0.25 words a cycle that two blend
lanes take (0.5 with four).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - notes
   * - ``core_clk``
     - south pin
     - 0.888 ns
     - 27 / 8 ps
     - five gates near the root, one per channel and one for the shared units
   * - ``pix_clk0`` .. ``pix_clk3``
     - north pins
     - 3.367 ns
     - 100 / 8 ps
     - gated at the top beside its pin
   * - ``fwd_clk0`` .. ``fwd_clk3``
     - lane output pins
     - generated from ``pix_clkN``
     - 8 / 8 ps
     - forwarded clock of lane N
   * - ``ring_clk``
     - west pin
     - 10 ns
     - 300 / 8 ps
     - never gated

The lane window of +/-75 ps is a skew between signals launched by one edge of
``pix_clkN``, so the pixel PLL's jitter is common to data and forwarded clock and is not
taken again as uncertainty on ``fwd_clkN``. All clocks are asynchronous to each other,
and there are no clock groups. Every crossing has ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``, of at most the shorter of the two periods, and 700 ps on
Gray-coded buses.

Lane window constraints
~~~~~~~~~~~~~~~~~~~~~~~

Each lane output and ``fwd_clk`` leave on the same rising edge of ``pix_clk``: the lane
flops and the gate of ``fwd_clk`` hang on one leaf of the pixel tree, and the gate's
output runs through two delay cells and the same pin buffer as the data. The bridge
samples the data on the falling edge of ``fwd_clk``, half a period later, so what must be
held is the skew between data and clock at the pins, not a transfer from one edge to the
next. The constraints state exactly that. ``fwd_clk`` is a generated clock on its output
pin, each lane output has an output delay of -60 ps (max) and +60 ps (min) against it
(-75 and +75 ps at the top's pins), and two multicycle settings move both checks onto the
launching edge: ``set_multicycle_path 0 -setup`` and ``set_multicycle_path -1 -hold``
from ``pix_clk`` to ``fwd_clk``. With launch and capture on the same edge, the setup check
reads data arrival <= clock arrival + 60 ps and the hold check data arrival >= clock
arrival - 60 ps, which is the window and nothing else. Without them, setup would be
checked against the next edge, 3.367 ns later, and hold against the edge before, and
neither would bound the skew. The settings apply only to the lane ports, whose only
clock is ``fwd_clk``, so they cannot relax any other path.

The partition's timing view is written without ``fwd_clk`` and without the lane's output
delays, so that it keeps an arc from ``pix_clk`` to ``fwd_clk``. The timing model writes
that arc as a register output, once from each edge, and the top's generated clock would
then take its rise from the fall of ``pix_clkN``, so the view gets one positive unate
combinational arc in its place. The top derives ``fwd_clkN`` on its own pin through
that arc and times the window at its pins.

In the ``func`` mode the clocks run as above. In the ``shift`` mode every clock port is
driven at 10 ns by the tester, ``scan_en`` is 1 and every clock gate is open through its
test enable.

Each clock domain has its own reset, asserted asynchronously and released through one
two-stage synchronizer at the top, clocked from an ungated leaf that is balanced with
the other registers. The partitions get each reset as a synchronous input, so all five
ring stations leave reset on the same edge. All other flops use a synchronous reset,
because the kit's scan flop has no reset pin. The synchronizers are kept out of the scan
chains.

Channel restart
~~~~~~~~~~~~~~~

Every clock gate is open while its domain's reset is asserted, so synchronous resets
reach the logic behind it. A channel is restarted whole, on its enable, on its pixel
reset alone, or on the core reset. A stop (a disable or a pixel reset) runs in this
order:

#. The partition blanks its lane and stops counting underflows, and acknowledges this
   from its pixel side. A requested stop therefore never raises an underflow fault.
#. The channel drains: reads stop, the write-back finishes the tile in progress, and the
   channel waits until no AXI burst is open or outstanding for it, every CRC store of the
   channel has completed in its table, and no re-fetch read of the channel is
   outstanding.
#. The channel's core and pixel logic and its top-level memory control are held in
   reset for a few cycles with their clocks running, which empties both sides of the
   pixel FIFO and the prefetch buffer.
#. The channel's gates close, and the channel is reported stopped.

Configuration writes and icon loads are taken only while the channel's ENABLE bit is 0
and its stopped status, which reaches the ring station through a synchronizer, is set.
A channel stopped by its pixel reset or held by a core reset starts again by itself
when the reset ends, but only while its ENABLE bit is 1, so every configuration
register is static while its channel runs and can cross into the core and pixel domains
unsynchronized. The fault pins are cleared only by a start that follows a disable, or
by a core reset. A ring reset clears the enables at once and each
channel's configuration only after that channel has stopped.

After an enable, the core side starts the next frame at the next start of vertical
blanking: tiles are dropped until then, and the first frame goes into buffer 0. The lane
stays blank until that frame is shown. The blanking take itself waits until no re-fetch
read of the channel is outstanding and the link sender has no segment half sent, and no
read is issued between the start of blanking and the take. The take then empties the
channel's prefetch buffer, and the link stamps the new frame's first word with the
blanking epoch that the take acted on, so no word read before the take reaches a later
frame.
These rules, and the others of the buffer handover, come from the protocol models
(Protocol models, Rules settled by the models). The shared gate closes
only when every channel is stopped and the AXI port is idle. While it is closed,
``cmp_ready`` comes from an ungated flop, at the same rate of one beat every four
cycles, so tiles are still accepted and dropped.

Pixel side recovery
~~~~~~~~~~~~~~~~~~~

The pixel FIFO carries a frame-start marker with the first word of each frame, stamped
with the epoch of the take that read it. The epoch is the pixel side's blanking toggle
as the core side saw it at the take, so one bit serves: the take empties the prefetch
buffer, and any older marker still in the link or the FIFO belongs to the take just
before. A frame is shown when a marker of the current epoch is at the head of the FIFO
at the frame's first active cycle. While no frame is shown, every other entry is
discarded, one a pixel cycle, and so is a marker of the current epoch once its frame's
first active cycle has passed. An empty FIFO at an active cycle of a shown frame is an
underflow. It is counted and raises the channel's fault, the rest of that frame is
blank, and the frame's remaining words are discarded, so the next frame starts
aligned.

Clock and power structure
-------------------------

The core tree has its five gates near the root, in the centre of the band above the
south pins. Their enables come from flops on an ungated leaf that is balanced with
every other register, so an enable has the cycle less the tree's insertion below the
gate (about 450 ps). No flop sits on the root branch. The SRAMs' clock pins hang on the
register tree, each through a buffer of its own at the open end of its pin channel, and
no clock buffer stands in an SRAM pin channel, nor a data buffer that only passes
through one on its way to another (flow/top/sram_channels.tcl): routes into those
channels leave them the long way round. Flops, clock buffers and clock gates are LVT, because an RVT tree would
exceed the insertion limit, and the clock tree's wire RC is taken as M5's.

The insertion limit and the skew limit are flat, so the top's tree is balanced against
the partitions' own registers and not against their clock pins. A partition's slow view
gives its core clock insertion as 195 to 255 ps (channel-final-8), so its registers lie
between its pin's arrival plus 195 and plus 255 ps. With 600 ps for the latest
register, the pin may be reached at most 345 ps after core_clk, and with the plan's
300 ps to the pin 45 ps of the budget is left. The trunks to the four pins are the
longest branches of the core clock (from the root gates in the band's centre up to
200 um away), so the partitions set the tree's insertion, and the top's own registers
are delayed to meet the middle of the partitions' range. The tree stage takes the tree
builder's delay-buffer chains out and pads every branch point above them again, with a
partition counted at its pin plus the middle of its range (flow/top/clock_balance.tcl).
The pixel clocks follow the same rule with the partition's 115 to 141 ps, and the
top's pixel-domain registers of each channel stand in the north strip beside the
partition's pix_clk pin, so that their leaves are a few microns from the pin.

.. list-table::
   :header-rows: 1

   * - budget
     - split
     - total
   * - core and pixel insertion, flat
     - 300 ps to a partition's pin, 250 ps inside it
     - at most 600 ps
   * - skew, flat over every flop and SRAM of both levels
     -
     - at most 100 ps
   * - static IR drop
     - 0.5% inside a partition, 2.5% at the top (the top carries the SRAMs' 60 mW and the partitions' current)
     - 3% of 0.7 V, 21 mV
   * - standby standard-cell power
     - every channel and the shared units gated, only the ring running
     - at most 15% of the four-channel 4K60 load
   * - SLVT cells
     - on paths that need them, logic is RVT by default
     - at most 25% of cells

The partition's grid uses M1 to M6, with its supply pins on M6. The top's grid runs to
M9 and is fed at pad-sized groups of points that stand for the SoC's bumps.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - budget in ``func``
   * - compositor stream
     - ``cmp_``
     - south
     - 400 ps in and out, ``core_clk``
   * - memory NoC
     - ``axi_``
     - south
     - 355 ps in and out, ``core_clk``
   * - display lanes
     - ``lane0_`` to ``lane3_``, ``fwd_clk0`` to ``fwd_clk3``
     - north, above their partition
     - within +/-75 ps of ``fwd_clkN`` at the pins, slow and fast corners
   * - pixel clocks and resets
     - ``pix_clk0`` to ``pix_clk3``, ``pix_rst_n0`` to ``pix_rst_n3``
     - north
     -
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - south, centre
     -
   * - register ring
     - ``ring_``, ``ring_clk``, ``ring_rst_n``
     - west
     - 4.5 ns in and out, ``ring_clk``
   * - faults
     - ``fault_``
     - west
     - 490 ps out, ``core_clk``
   * - scan
     - ``scan_``
     - west
     - 4.5 ns in and out in ``shift``

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The lane pins and
``fwd_clkN`` leave through the same buffer type at both levels. ``fwd_clkN`` is taken
from the lane leaf through a clock-gate cell and a delay matched to the lane flop's
clock-to-output (about 60 ps at the slow corner and 30 ps at the fast one).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets follow from the top's. The link is launched and captured by
top registers placed beside the partition's south edge, so the top side takes a
clock-to-output or a setup and some 40 um of wire, and a third of the core period
(296 ps) covers it. The fault pins leave the partition for the top's west pins, up to
about 420 um away, which takes about 220 ps at the slow corner, so the partition's
fault outputs get 490 + 220 = 710 ps of output delay. The lane window is +/-75 ps at
the top's pins. The top's wiring from the partition's north edge to its pins is short
and uses one buffer type for every lane pin and ``fwd_clk``, so the partition keeps
+/-60 ps and leaves 15 ps to the top. The ring keeps the top's 4.5 ns on both sides,
since each station passes it through one register. In the ``shift`` mode the scan and
fault pins take 5 ns, the tester's 4.5 ns and 0.5 ns of the top's wiring.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (``func``)
     - reason
   * - ``link_*``, ``channel_*``, ``core_rst_n``
     - 296 ps in and out
     - a third of the core period for the top's register and wire
   * - ``fault_*``
     - 710 ps out
     - 490 ps of the safety island and 220 ps of the top's wire
   * - ``pix_rst_n``
     - 1,122 ps in
     - a third of the pixel period
   * - ``ring_*``
     - 4.5 ns in and out
     - as at the top
   * - ``lane*``
     - +/-60 ps of ``fwd_clk`` at the pins
     - 15 ps of the window left to the top
   * - ``scan_in``, ``scan_out``
     - a third of the chain's clock period
     - carry no data outside ``shift``

Margins at sign-off
-------------------

The partition (channel-final-8) is signed off with +8.5 ps of setup and +3.9 ps of
hold over every corner and mode, 0.42% of IR drop against its 0.5% share, and 2.8 um2
of its die-area goal. The top (top-final-8) is not signed off. It misses setup by
6.7 ps and hold by 10.6 ps on one input-port endpoint each, port-register skew by
17.5 ps and the clock-pin slew limit on 22 pins, and it keeps 0.9% of its IR-drop
share (1.59% against 2.5%). Flat, the core clock is 29.9 ps over its insertion limit
and 24.2 ps over its skew limit at SS; the pixel clocks keep 79 ps of skew margin and
the lanes 31.7 ps of their window at SS. Standby power is 4.19% of the workload
against 15%, and 6.50% of cells are SLVT against 25%. The run records hold the
details (third pass).

Floorplan
---------

The outline is about twice as wide as it is tall. The four partitions sit in a row
along the north edge, channel 0 in the west, with channels of at most 12 um between
them. Each channel's four SRAMs form a group flush with the south edge, directly under
its partition, so its link runs straight north. In each group the two prefetch SRAMs
face each other across a pin channel, and so do the signature table and the icon store
(mirrored so that their pins face). The top's logic fills the band between the SRAMs
and the partitions, with each channel's memory control and link registers under its
partition and the shared write-back, AXI and re-fetch logic in the centre, above the
south pins. The SRAMs block M1 to M4 only, so south pins and links cross them on M5
to M7.

The first estimate was a partition of 23,000 cells, about 3,300 um2 of cells, 5,700 um2
at 58%, or 100 x 57 um. The frozen RTL synthesizes at one blend lane to 28,763 cells
and 4,124 um2, with 485 um2 more once its flops are scan flops, so at 58% the partition
is 100.17 x 83.43 um (57.9% of its core), with its width held to the SRAM group below
it. A group is about 107 um
wide (2 x 16.72 + 33.25 + 16.72 = 83.4 um of SRAM and two pin channels), so the die is
440.91 x 220.59 um. The top routes to M7 and the partitions to M6.

Scan and test
-------------

Every flop except the synchronizers' is scanned. The architecture leaves out only the
reset synchronizers; the layout also leaves out both stages of every bit and pointer
synchronizer (52 flops in a partition and 340 at the top at synthesis), so that no
chain starts, passes or ends inside a crossing. Chains are built per clock
domain, and each partition brings its own chains (core, pixel, ring) out on ``scan_``
ports declared in its RTL. The top has ten chains (the interface document lists them).
Clock gates take ``scan_en`` as their test enable. No chain ends on a synchronizer's
first stage.

RTL freeze
----------

The RTL is frozen at 65522db. Its last change packed the flag delay line's stages into
one array, because synthesis had written the unpacked array as a memory of two wide
words and the equivalence with the RTL could not pair its registers. The outlines at
the freeze are 100.17 x 83.43 um for the partition and 440.91 x 220.59 um for the top.
The partition's flow holds its outline at these 301 rows since 84d5a33: its synthesis
keeps state encodings since 5a72cc7 (28,919 cells, 58.1% of the frozen core), which
had taken channel-final-7 one row taller when the height followed the area.
A later RTL change needs a reason from a report, a design review row or a failing test,
and is listed here with it. With the changes below the partition synthesizes to 28,984 cells and
the top to 35,953.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - change
     - reason
   * - The blanking take waits for a half-sent segment and empties the channel's
       prefetch buffer, the scheduler picks no read of a channel whose take waits, and
       the frame-start word carries the take's epoch, which the display checks
       (Channel restart, Pixel side recovery).
     - ``test=late_read`` fails at 65522db: after an underflow, or a first word that
       came after its frame's first active cycle, later frames showed words read for
       an earlier frame.
   * - A ``cmp_sof`` while the channel's frame is active starts the frame again
       without a framing fault.
     - ``test=frame_cut`` fails at 65522db with ``fault_stream`` on a frame cut short
       at a tile boundary.
   * - The fault pins are cleared only on a start that follows a disable, or by a
       core reset.
     - ``test=fault_hold`` fails at 65522db: the restart after a pixel reset cleared
       ``fault_memory``.
   * - ``ring_ready`` is gated by the ring's synchronized reset, and ``axi_bready``
       and ``axi_rready`` by the core's.
     - ``test=ring_ready`` and the ring check of every run fail at 65522db:
       ``ring_ready`` was 1 at the first ``ring_clk`` edge of a ring reset.
   * - Configuration writes and icon loads need the channel's ENABLE bit at 0 as well
       as its stopped status.
     - ``test=config_lock`` fails at 65522db: writes were taken while a pixel or core
       reset held the channel stopped with its ENABLE bit at 1.
   * - ECC_COUNT and BUFFERS cross into ``ring_clk`` by request and acknowledge
       (``scmp_sync_bus``, one for each 16-bit field), with their ring-side copies
       reset by the core reset.
     - Sign-off's crossing check, with these registers out of the synchronizer entry,
       finds 120 unlisted crossings in the synthesized netlist of 65522db, each bit
       through its own synchronizer.

Verification
------------

The reference model (``model/``, Python) gives what the ports show for a configuration
and a sequence of tiles. The self-checking top-level testbench (``tb/``) is written from
this specification and the interface document, apart from the RTL,
and tests each partition where it stands. Its runs are listed in the testbench document (Testbench). The
frame-buffer handover is model-checked in Murphi (``model/murphi``, ``make model``), and
the protocol model document (Protocol models) records what the models
contain, leave out and found.
