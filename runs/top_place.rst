Top placement
=============

top-place-1
-----------

The first placement of ``scmp_top`` used stand-in abstracts of 100 x 57 um for the
partitions, because the partition's views did not exist yet. The top's own logic
synthesized to 35,123 cells, 2.2 times the estimate of 16,000, with 8,205 registers
(re-fetch 2,016, signature tables and buffer managers 1,488, link senders 1,284, AXI
writer 905, ring station 766). Nothing was cut: every one of these is a unit of the
plan at its full size, so the estimate is what is wrong.

.. code-block:: text

   core_clk  WNS -62.3 ps  TNS -975.6 ps   (func, slow corner, ideal clocks)
   hold      +6.5 ps
   worst     axi_arready -> re-fetch scheduler reserved / segments_outstanding, about 14 levels
   global route, 5 rip-up rounds: 14.4% usage, overflow 528 (M3 397, M6 79, M4 44)

Every violating path starts at ``axi_arready``, whose 355 ps input budget leaves about
500 ps for a 14-level decision in the scheduler. The fix is in the RTL: the AR channel
gets a register stage so that ``axi_arready`` loads only flops. Of the overflow, 396
came from four core nets that reached logic pulled into the strip north of the
partitions by the fixed pixel gates, across columns where M7 straps leave no vertical
capacity. The rest is horizontal crowding in channel 2's prefetch pin channel beside the
south pins, where the shared memory path spills between the SRAMs (picture).

.. image:: pictures/top_place_1.png
   :width: 80%

Not run here: the partition's real views, the clock tree, routing and sign-off.

top-place-2
-----------

The second placement uses the partition's own views, the abstract and the Liberty
files that its routed run wrote (``BLEND_LANES`` 1, 100.17 x 83.70 um). The top's RTL
is that of 42ac8dc, and it synthesized to 34,692 cells. The outline follows from the
taller partition at the same width: 440.91 x 220.59 um, with the partitions at y 132.05
and a band of 46.95 um between them and the SRAM row.

We fixed the three faults that top-place-1 showed, all in the floorplan scripts.

* Every gap in the SRAM row is found from the placed macros and gets a soft blockage
  (13 gaps). The global placer then keeps the shared logic out, and the legalizer may
  still use the space for the hold buffers after the tree. The buffers of the south
  ports are moved after global placement to the first row above the SRAM row, straight
  north of their pins, because the placer pulled them onto the SRAMs and the legalizer
  then packed them into the pin channels.
* The north strip keeps its rows only above each partition's lane pins (4 um beyond the
  outermost pin). Elsewhere the rows are removed before the taps are placed. A hard
  blockage there failed first, since the legalizer counted the taps under it as off
  their rows. With the strip closed the pixel-clock control registers of each channel
  sit in the band under its partition, and only the lane buffers, the pixel gates and
  the pixel reset synchronizers stay in the strip.
* The nine root clock gates are set dont_touch, so no repair can swap them away from
  LVT. The resizer refuses to buffer a net with a pin on a dont_touch cell, so the
  enable and the test enable of each gate now enter through a buffer of their own,
  placed beside the gate, and those two short nets are held too.

.. code-block:: text

   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en
   [WARNING DPL-0004] Placed in rows check failed (120).
   [INFO FLW-0945] Soft blockages over 13 gaps of the SRAM row.
   [INFO FLW-0947] North strip: 14 rows kept only above the lane pins of 4 partitions.
   [INFO FLW-0948] 362 south port buffers moved to the first row above the SRAM row.

The first complete run on the real views (an earlier RTL, 35,714 cells), before the
port buffers were moved and the enables buffered, still had 906 cells in the SRAM-row
gaps after legalization (276 of them port buffers) and a slew of 421 ps against 320 on
two pixel-gate enables, whose register was 90 um away. The run recorded here has neither. Its reports, at the slow
corner with placement parasitics and ideal clocks:

.. code-block:: text

   worst slack max -125.81       u_channel3/scan_en, from the scan_en port
   tns max -17431.57             fwd_clk0..3 252 endpoints -17221, core_clk 2 endpoints -210
   worst slack min 9.02
   core_clk, register to register: +7.9 ps (channel 3 icon store chip enable)
   global route, 11 rip-up rounds: 18.36% usage, overflow 0
   max slew: place7483/A 333 ps, limit 320

Every negative figure comes from paths that the first run could not see, because the
stand-in had no timing arcs. The scan enable reaches the partitions with 296 ps of
input delay and meets a setup of 387 ps in the partition's view, which leaves 178 ps
for up to 380 um of wire. Sign-off holds ``scan_en`` at 0 in ``func``, so this is no
sign-off path, but the flow sees it. The lane outputs are timed against ``fwd_clkN``,
whose latency cannot be traced through the partition's view: it models ``fwd_clk`` as
a clock pin of its own with no arc from ``pix_clk``. The early sign-off run fails on
the same cause (``constrained``: register clock pins ``u_channel0/fwd_clk`` to
``u_channel3/fwd_clk`` have no clock), so the lane window cannot be judged at the top
until the view carries that arc. The ``axi_arready`` path of top-place-1 is gone, since
the port's ready now loads only the valid register (+344 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - partition view
     - stand-in, 100.16 x 57.24 um, no timing
     - abstract and Liberty, 100.17 x 83.70 um
   * - die
     - 440.69 x 220.59 um
     - 440.91 x 220.59 um
   * - top cells, synthesis / placed
     - 35,123 / not counted
     - 34,692 / 36,163 (5,538 um2, 14.9% of the free core)
   * - WNS, TNS (ps)
     - -62.3, -975.6
     - -125.8, -17,431.6
   * - core_clk register to register (ps)
     - -62.3
     - +7.9
   * - hold (ps)
     - +6.5
     - +9.0
   * - global route overflow
     - 528 after 5 rounds (M3 397)
     - 0 after 11 rounds
   * - cells in channel 2's prefetch pin channel
     - 1,286
     - 171 (repair buffers of the SRAM nets)
   * - cells in all SRAM-row gaps
     - not counted
     - 614, of which 3 of the shared logic
   * - core logic in the north strip
     - four nets into it overflowed
     - none
   * - root clock gates
     - ICGx2 LVT, not held
     - ICGx2 LVT, dont_touch; all 108 gates LVT

.. image:: pictures/top_place_2.png
   :width: 80%

In the picture the pin channels and the other gaps of the SRAM row (cyan outlines) are
nearly empty. The shared units fill the band's centre above the south pins, and each
channel's link registers line the south edge of its partition. The notches above the
four icon stores are packed full, in channels 1 and 2 with shared logic. The strip
holds only small clusters above the lane pins.

Open after this run: the scan-enable budget between the levels, the forwarded clock in
the partition's view, 16 registers that the resizer made RVT (the plan has them LVT),
and the partition's ``pix_clk`` pin of 70.8 fF, which the pixel gate drives alone until
the tree is built (412 ps of slew). The timing above is from the slow corner only. Not
run here: the clock tree (and so whether it accepts the held gates), detailed routing,
the fast corner and sign-off beyond its early run.

top-place-3
-----------

The scan-enable paths of top-place-2 came from a budget, not from the design. The
tester holds ``scan_en`` at 0 outside ``shift``, so the top's ``func`` constraints now
give it no input delay, and it stays timed only so that the flow buffers its tree into
the partitions. Nothing else changed (RTL of 42ac8dc, the same partition views).

.. code-block:: text

   worst slack max -93.22       lane0_pixel[58] against fwd_clk0
   tns max -17197.05            fwd_clk0..3 lane endpoints only
   worst slack min 9.02
   core_clk worst path +16.7 ps (axi_wvalid output), scan_en into u_channel3 +102.3 ps
   global route: 18.34% usage, overflow 0

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2
     - top-place-3
   * - core_clk WNS (ps)
     - -125.8
     - +16.7
   * - TNS (ps)
     - -17,431.6
     - -17,197.1 (lane endpoints)
   * - hold (ps)
     - +9.0
     - +9.0
   * - overflow
     - 0
     - 0

Every remaining negative figure is a lane output timed against a forwarded clock whose
latency the partition's view does not carry, so the lane window is not judged here.

.. image:: pictures/top_place_3.png
   :width: 80%
