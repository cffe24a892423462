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
