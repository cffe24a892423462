Trial synthesis of the channel partition
========================================

We synthesized ``scmp_channel`` with the project's flow settings (Yosys through the
flow's synthesis script, the slow corner's libraries, clock gates inferred, LVT then RVT
then SLVT) at each allowed value of ``BLEND_LANES``, from the RTL of 2026-12-22 before
its first commit. The count is Yosys's cell count of the mapped netlist, buffers
included.

.. list-table::
   :header-rows: 1

   * - ``BLEND_LANES``
     - cells
     - cell area (um2)
   * - 1
     - 28,407
     - 4,077
   * - 2
     - 35,503
     - 4,982
   * - 4
     - 52,059
     - 7,149

The plan asks for the value that comes nearest 23,000 cells, so ``BLEND_LANES`` is 1.
The partition stays 24% over its estimate at that value. The largest parts at two lanes
were the link FIFOs (1,628 flops), the tile CRC's 30-tile state (1,112 flops), the pixel
FIFO (1,047 flops) and the ring station (909 flops). Every one of them is required by the
specification at its full size, so nothing was cut, and the estimate in the plan is
corrected instead. One lane blends 1.125 Gpixel/s, 2.26 times the 498 Mpixel/s of a 4K60
display's active video, and the tile CRC keeps its own two-pixel width converter.
