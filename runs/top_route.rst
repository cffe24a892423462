Top to GDS
==========

top-route-0, a discovery run
----------------------------

While the partition was being rebuilt with its RTL fix, we took the top through its
tree and global routing on the views of channel-final-3 (flow of 2d0535e, four
threads, build folder outside the project), to find the top's own traps early. It
was stopped in detailed routing, and nothing of it is used further.

The scan reorder passed every chain this time:

.. code-block:: text

   [INFO FLW-0972] 16 SRAM clock pins on register leaves.
   [INFO FLW-0974] 512 lane and forwarded clock nets held out of repair.
   [INFO FLW-0983] Scan chain 4: 0 flops at the head, 7633 over 551 leaves, latest first.
   [INFO FLW-0983] Scan chain 9: 0 flops at the head, 486 over 67 leaves, latest first.
   [INFO RSZ-0032] Inserted 4776 hold buffers.

Most hold buffers went onto the SRAMs' write data, whose pins need about 50 ps of
hold at every corner. Three things came out of it.

- The lanes read -1,818 ps of setup in a session of our own with only the slow
  corner loaded. The partition's view had fwd_clk as a register output with a
  rising_edge arc and a falling_edge arc whose rise was -1,679 ps, and through the
  falling one the generated fwd_clk0 took its rise from the fall of pix_clk0:

  .. code-block:: text

     101.1 v u_channel0/pix_clk (scmp_channel)
    -1496.8 ^ u_channel0/fwd_clk (scmp_channel)

  The views now give fwd_clk one positive unate combinational arc, the rise of the
  first arc and the fall of the second (flow/channel/clock_arc.py). On the same
  database the lane then read +14.6 ps at lane0_pixel[58].
- The first tree's repair spent its setup rounds on the lanes (the session mixes
  both corners in the forwarded clocks) and on scan_en into the far partitions
  (-122 ps at u_channel3/scan_en, -150 ps at a pixel gate's SE after global
  routing). The lanes are now left out of the flow's repair, and the top's flow
  session takes scan_en's setup as false in func. Sign-off holds scan_en at 0 in
  func and times it at 10 ns in shift.
- Global routing had no overflow after 11 extra iterations. The repair after it
  split 775 nets under the new fanout limit of 32 (1,735 buffers, 913 s) and took
  2,172 s for timing, which ended at -149.8 ps on scan_en and +5.0 ps of hold with
  1,938 more hold buffers.

Our own slow-corner session on its tree (placement parasitics, sign-off's case
analysis) also showed real core paths short by up to 84 ps, all in channel 3's link
sender and prefetch buffer and channel 2's signature table, whose branch of the
tree carries seven delay buffers to meet the partitions' insertion. That tree's
repair had not reached them.

top-final-1
-----------

RTL of 65522db, flow and views of e3c7fe7, with the partition of channel-final-4,
built from synthesis at 18:06 with ten threads on ten pinned cores. The die is
440.91 x 220.59 um with the partitions of 100.17 x 83.43 um in a row along the north
edge.

.. image:: pictures/top_final_1.png
   :width: 70%

- Tree: every chain reordered, 16 SRAM clock pins moved onto register leaves, 512
  lane and forwarded clock nets held out of repair, and 4,440 hold buffers, most on
  SRAM write data. Setup repair ended at -15.3 ps on ``fault_crc[3]`` in the flow's
  two-corner session, and hold at +5.0 ps.
- Global routing: no overflow after 12 extra iterations. The fanout repair split 690
  nets (1,504 buffers, 1,074 s), then setup ended at +0.6 ps and hold at +5.0 ps with
  791 more hold buffers.
- Detailed routing: 15,756 violations after the first pass, 0 at the end, and no
  antenna violation.
- The final report stopped once on PSM-0021 (M8 and M9 have no resistance in the
  platform), and the GDS merge once on the partition's missing layout. The final
  stage now sets the extraction rules' resistance for those layers and merges the
  partition's GDS. The flow's own final report read -18.0 ps of setup (TNS -54.2 ps)
  with both corners loaded.
