Design review
=============

The plan was reviewed before design work by readers who had only the requirements and
the plan, and who worked concrete cases through it. Each row gives the failing case,
its severity, the fix that went into the plan, and the testbench run, protocol model,
sign-off check or own check that covers it, with what it leaves unchecked. Runs are
the testbench's plusargs, described in the testbench document (Testbench). A second
reading of the plan added the rows SR-01 to SR-06.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - With two buffers and a writer that never waits, frame k+1 starts before the
       display's blanking and overwrites the ready buffer. At 60 Hz on both sides and 100 ppm
       apart the display repeats one frame for 37 to 148 s with no fault.
     - high
     - A frame that starts while the other buffer is ready and not yet shown is accepted
       and dropped, so a display gets at least every second frame.
     - Murphi handover model, which fails on the old rule because a ready frame is
       overwritten before it is shown (Protocol models, PM-08). ``test=handover``, with
       each start of frame about 5% of a frame period before the display's blanking.
   * - DR-02
     - A signature over blended pixels changes every frame where a transparent palette
       entry lets a changing background through, so every frame faults.
     - high
     - A region signs the output only where its layer is opaque and no higher layer
       covers it (see SR-01 for the value signed elsewhere).
     - ``test=regions``
   * - DR-03
     - 2160 = 33 x 64 + 48, so 1,024-beat tiles everywhere give false faults or misframing,
       and the partition never closes tile row 33.
     - medium
     - Bottom tiles are 48 lines (768 beats), the write-back ends a tile on the last-beat
       flag and checks its count, the partition closes the bottom row at the frame's last
       line, and the load is 1,769 pixels per 1,000 cycles.
     - In ``test=frame_rows``, 112-line frames (a bottom row of 48 lines) show no CRC
       fault, a bottom tile padded to 64 lines and tiles cut short raise
       ``fault_stream[0]``, and a 513-line frame is shown whole. No run changes a pixel of
       a bottom tile row, so none shows that its CRC is compared, and no run has 2,160
       lines.
   * - DR-04
     - Three blend lanes split a 3-pixel group across a tile boundary, and four lanes
       outrun a CRC loop of two pixels a cycle.
     - low
     - ``BLEND_LANES`` is 1, 2 or 4, and the tile CRC has its own two-pixel width
       converter.
     - Trial synthesis at 1, 2 and 4 lanes (Trial synthesis of the channel partition).
       Every bench run checks the tile CRCs at the frozen value of one lane, so the width
       converter is never simulated at 2 or 4 lanes, and nothing in the RTL rejects 3.
   * - DR-05
     - The signature table has no write mask, so one CRC store wipes the other seven CRCs of
       its word.
     - low
     - Read-modify-write in the wrapper, arbitrated against reference reads, and a buffer
       is ready only after its last CRC store has completed.
     - Murphi pipeline model, which checks that a settled buffer keeps every CRC of its
       frame through each read-modify-write (Protocol models, Pipeline model).
       ``test=workload``, with four channels interleaved and then a row of 30 tiles on
       every channel, which fills four words of each table, with no CRC fault.
   * - DR-06
     - Enables reset to 0 close every gate through reset, so no flop behind them is reset
       and control outputs come out unknown, also after scan shift.
     - high
     - Every gate is open while its domain's reset is asserted, and a disabled channel is
       held in reset with its clocks running before its gates close.
     - ``check-four-state`` (Icarus on the synthesized netlists, every channel disabled
       through and after reset) passes, and fails with the top's gates closed through
       reset (own checks on top-final-11 and channel-final-9, Fourth pass). ``test=standby`` also runs in ``gatesim``
       from random starts and all ones, and ``test=disable`` stops a channel and starts
       it again. No run resets the design after a scan shift, since every run holds
       ``scan_en`` at 0, and the testbench document does not list this gap.
   * - DR-07
     - Gates that close mid-transfer freeze ``wvalid``, ``awvalid``, ``rready`` and
       ``bready`` and the stream's ready.
     - high
     - A disable drains first, the shared gate closes only when every channel is stopped
       and AXI is idle, and while it is closed ``cmp_ready`` comes from an ungated flop,
       at the same rate of one beat every four cycles.
     - ``test=disable`` and ``test=ring_reset``, each with a burst half sent, reads
       outstanding and write responses held, under the bench's AXI checks, and a clean
       frame once the channel runs again. In ``test=standby``, with every channel stopped,
       ``cmp_ready`` stays 1 while no tile arrives, and tiles for every channel are then
       taken and dropped at the offered 4K60 rate.
   * - DR-08
     - A write error response left the buffer not ready for ever, unflagged.
     - medium
     - A write error response raises the channel's memory fault and the buffer stays not
       ready.
     - ``test=handover`` (injected SLVERR)
   * - DR-09
     - A pixel reset alone in mid-frame reset only the FIFO's read side, so the picture
       came out shifted with no fault, and a fresh enable always underflowed.
     - high
     - A channel is restarted whole, the core starts at the next blanking, and the lane is
       blank with underflow not counted until a shown frame begins.
     - ``test=pixel_reset`` (mid-line) and ``test=core_reset``, each with reads
       outstanding and every pixel compared afterwards. The fresh enable is in every run
       that enables a channel from reset, and any fault pin that the run does not expect
       fails it.
   * - DR-10
     - After a ring reset a packet sent in the first edges is cut, and stations that leave
       reset apart can split a packet between them.
     - medium
     - One ring reset synchronizer feeds every station, a start-of-packet flag lets a
       station drop a packet whose first byte it missed, and ``ring_ready`` stays low
       until every station is out of reset.
     - ``test=ring_reset``
   * - DR-11
     - The lane flop's clock-to-output against a clock-gate cell leaves data 80 ps behind
       ``fwd_clk``, and 100 ps of uncertainty on ``fwd_clk`` leaves no valid window.
     - high
     - ``fwd_clk`` passes a delay matched to the flop's clock-to-output, every lane pin
       leaves through one buffer type at both levels, and ``fwd_clk`` carries 8 ps of
       uncertainty.
     - The ``slack`` items ``output_setup`` and ``output_hold`` pass at SS, TT and FF at
       both levels (Second full pass, channel-final-8 and top-final-6).
       ``check-lane-window`` passes flat, -43.3 to +39.6 ps at SS and -26.9 to +20.4 ps
       at FF (own checks on top-final-8 and channel-final-8, Third pass).
   * - DR-12
     - Gate-enable and synchronizer flops on the ungated root branch are clocked about
       430 ps before every other register.
     - medium
     - Those flops sit on an ungated leaf balanced with the other registers.
     - ``check-clock-tree`` (flat skew over every register and SRAM clock pin, at SS and
       FF) passes on top-final-11 with 97.3 ps of core clock skew at SS (93.2 ps at FF;
       131.3 ps at SS on top-final-9 and top-final-10); its earliest sinks are
       registers of channel 2's signature SRAM (492.4 ps) and channel 0's prefetch
       pointer, not the root's gate-enable flops; pixel clocks 0 to 3 pass at 20.8 to 21.2 ps at SS (own checks on
       top-final-11 and channel-final-9, Fourth pass). The root gates' enable pins are
       setup and hold endpoints of ``slack``, which passes on top-final-11 (Fourth pass).
   * - DR-13
     - An RVT clock tree gives 630 to 650 ps of flat insertion.
     - medium
     - LVT flops, clock buffers and gates, and M5 wire RC for the tree.
     - ``check-clock-tree`` (flat insertion at SS and FF) passes on top-final-11, with
       589.7 ps on the core clock at SS and 404.4 ps at FF (own checks on top-final-11
       and channel-final-9, Fourth pass; 609.6 ps at SS on top-final-9 and top-final-10),
       after the ECO round's clock trim gave 12 of the tree's buffers a threshold-voltage
       twin (SLVT on the late branches, RVT on the early ones), so the tree is no longer
       all LVT. ``top-check-floorplan`` holds the top's clock gates to LVT, and no check
       holds flops or clock buffers to LVT.
   * - DR-14
     - A 1% / 2% split of the IR drop fails at the top, whose SRAM strip draws about
       1.6 W/mm2.
     - medium
     - 0.5% inside a partition and 2.5% at the top, with bumps modelled as pad-sized
       groups of source points.
     - ``ir`` passes at both levels on the workload's power with the SRAMs at the
       specification's estimates, 0.42% on channel-final-8 against 0.5% (0.42% again on
       channel-final-9, Fourth pass) and 1.88% on VSS on top-final-11 against 2.5% (Fourth pass). Both
       figures are estimates.
   * - SR-01
     - A telltale of one opaque colour signs 900 equal values, so a displaced or
       row-swapped icon keeps its signature.
     - high
     - Each region signs every pixel of a programmed rectangle in raster order, with the
       constant 0xC0000000 where its layer is not opaque or is covered.
     - ``test=regions`` (icon moved by 20 pixels, two icon rows swapped)
   * - SR-02
     - A ring reset or a disable left configuration writable while the channel still
       drained, so base addresses could change under a tile being written.
     - high
     - Disabled means drained and stopped, that status is synchronized to the ring clock,
       configuration writes and icon loads are taken only then, and a ring reset clears
       the configuration only after the stop.
     - ``test=disable``, in which a configuration write and an icon load are refused
       while the channel drains, and ``test=ring_reset``, in which the drain makes no
       access outside the buffers and leaves no tile part written.
   * - SR-03
     - A pixel reset alone reset the channel's memory control with reads outstanding,
       whose data then displaced the next frame or blocked the shared R channel.
     - high
     - A pixel reset starts the same drain as a disable, and the memory control and both
       FIFO sides are reset only when nothing is outstanding.
     - ``test=pixel_reset``
   * - SR-04
     - A new frame could be written into a buffer whose complete frame still waited for
       its write responses, giving mixed frames or a frozen picture with back-to-back
       frames.
     - high
     - A frame is also dropped when the other buffer is complete and waiting for responses
       or its last CRC store.
     - Murphi handover model, which fails when a complete buffer is restarted (Protocol
       models, PM-07). ``test=handover``, with back-to-back frames while write responses
       take 300 cycles.
   * - SR-05
     - One underflow left the picture shifted by two pixels in every later frame with no
       further fault.
     - medium
     - The pixel FIFO marks each frame start; after an underflow the rest of the frame is
       blank and its remaining words are discarded up to the next marker.
     - ``test=underflow``
   * - SR-06
     - A normal disable early in an active line emptied the prefetch buffer before the
       channel reset and raised a false underflow fault.
     - medium
     - A stop first blanks the lane and turns off underflow detection in the pixel domain,
       and reads stop only after the pixel side has acknowledged.
     - ``test=disable``
