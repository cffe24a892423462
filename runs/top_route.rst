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

The whole ``signoff run signoff/scmp_top.toml`` on top-final-1 (20:24 to 21:13, ten
cores, patience 4):

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.018013 ns, u_memory_path.u_intake.phase[0]
                      to u_memory_path.u_intake.u_crc.data_term[7]; 6 of 20544 endpoints miss
                      fail hold/func/FF: -0.010593 ns, ... to
                      u_memory_path.g_channel[3].u_signature_table.u_sram.held_data[193]/SI
   FAIL  electrical   fail slew/func/SS: 39 pins over; worst place8213/A 0.377 ns
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.076156 ns (at most 0.0444)
                      fail slew/func/TT: 199.75 ps (at most 60),
                      u_reset_control.g_pixel[1].u_pix_reset.first_stage/CLK
   FAIL  ir           fail drop/VDD: 3.2106 % (at most 2.5)
   FAIL  equiv        fail macros: 5 of 3884 macro inputs differ: u_channel3/scan_in[1], ...
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed (207 of 1035 windows)
   PASS  lvs, crossings, structure, power, routing, grid, macros, sdc, constrained,
         exceptions, coverage, mutants, bench, design, goals
   OPEN  levels       the partition's report says OPEN
   figures: synth_cells=34828 cell_area_um2=6890.5 power_mw=162.37 period_ns=0.888
   SIGNOFF FAIL scmp_top (not signed off): 22 passed; failed: equiv, rtl, ir, slack,
         clocks, electrical, record; open: levels

The lane window is met at the top's pins through the partition's rewritten views:
over the four forwarded clocks the worst lane path has +23.4 ps of setup and +24.7 ps
of hold at SS and +35.0 ps of hold at FF, against the +/-75 ps window. The top's core
insertion is 528 ps with 133 ps of skew among its own registers (sign-off figures,
partitions' registers not counted). The failing items, each now a row in
``signoff/pending``, are for the next pass:

- setup -18.0 ps on six endpoints in the intake's CRC and the re-fetch decoders, and
  hold -10.6 ps at FF on 41 scan hops into the SRAM wrappers, both small enough for an
  ECO on the routed database;
- 39 slew misses at SS and port-register skew of 76 ps on core_clk against 44.4;
- 199.8 ps of clock slew at TT on 18 pixel reset synchronizer pins;
- IR drop of 3.21% on VDD against the top's 2.5% share;
- equiv and rtl compare the partitions' scan inputs, which the top's scan stitching
  rewires by design, and ``[[inserted]]`` takes only the top's own ports (a 'tool:'
  row; the own scan flush through every chain passes on top-final-1);
- record, since runs/signoff.csv has no row for the top yet.

The own checks on the final netlists (runs started at 20:24): the scan flush of the
top's chains through the partitions and its broken twin pass, and so do the four-state
run and the floorplan checks. Flat timing fails: setup -61.4 ps in u_channel2 and
-33.5 ps in u_channel3, on the func-mode path from the top's ``scan_in[2]`` and
``scan_in[3]`` pins in the south across the die into each partition's first tile CRC
flop, which the partition's view times with a much smaller input load, and -18.0 ps
and -9.1 ps (hold) at the top, as in sign-off.

Later own checks on the same final netlists: the flat lane window passes at both
corners (at SS the lanes leave from 43.3 ps before to 40.7 ps after their forwarded
clock, at FF from 32.0 ps before to 16.2 ps after, against +/-75 ps), and so does its
broken twin's miss. The flat clock check fails on the core clock: 650.1 ps of
insertion (limit 600) and 149.0 ps of skew at SS, 120.0 ps at FF (limit 100), counted
from the pin to every flop and SRAM of both levels; the pixel clocks pass with at
most 329 ps and 84 ps. Of the 30,567 core sinks, the latest are the top's intake CRC
registers at 650.1 ps and the earliest partition 1's layer rows at 501.1 ps, so the
top's own tree, which also carries delay buffers to meet the partitions' 261 ps
inside, is what runs late.

The last own checks passed on the final netlists: standby standard-cell power is
2.07 mW against 48.18 mW in the workload window, a ratio of 0.0429 (limit 0.15), and
7.06% of cells are SLVT (limit 25%), with their broken twins failing as they should.
``make own-checks`` ended with 16 passed and 2 failed (flat timing, clock tree).

Second whole sign-off run of top-final-1, with --record
-------------------------------------------------------

``signoff run signoff/scmp_top.toml -j7 --record`` on seven pinned cores, 02:36 to
03:28, on the same database. Every figure repeats the first run's (setup -0.018013
ns, hold -0.010593 ns, 39 slew pins, port skew and clock slew, IR 3.21%). 22 checks
pass; equiv, rtl, ir, slack, clocks, electrical and levels are open under their
pending rows. The verdict line read SIGNOFF FAIL for one item only:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row scmp_top:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared

The run wrote the top's rows of runs/signoff.csv, and the row scmp_top:record is
removed. No run has been made since, so no verdict without that row has been read.
