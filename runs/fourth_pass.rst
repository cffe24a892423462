Fourth pass: cells out of the SRAM pin channels
===============================================

This pass works on the top's misses of top-final-8 (runs/third_pass.rst): setup
-6.7 ps and hold -10.6 ps on one endpoint each, 8 pins over the slew limit, the
port-register skew (61.9 ps, limit 44.4) and 22 clock pins over 60 ps at TT, and flat,
the core clock's insertion (629.9 ps, limit 600) and skew (124.2 ps, limit 100) at SS.
The partition stays channel-final-8. Times are of 2026-12-24, on this machine's
fifteen cores.

Where the misses were
---------------------

The SRAM row stands along the south edge: sixteen macros from y 1.1 to 85.1 um (the
icon SRAMs to 43.1 um), and between neighbours with pins a channel 7.0 to 9.6 um
wide. Probes of top-final-8's routed and final databases (OpenDB and OpenSTA on the
round's extraction, not committed) put every open class of the top in or across
those channels.

.. code-block:: text

   slew (0.7611 ns at place9112/A, SS)
     _29523_ (132.2, 91.3) -> place9114 (115.6, 21.3) -> place9113 (155.7, 21.3)
       -> wire10694 BUFx6f (223.1, 21.6) -> place9112 (285.9, 20.8) -> icon SRAM wd_in[4]
     net10687: 362.9 um routed (M2 28, M3 90, M4 57, M5 50, M6 56, M7 83) for 63 um
     the route climbs the channel at x 218 to 220 to y 84, runs east above the row,
     comes down over the signature SRAM at x 300 to 320 to y 1.0, and enters the
     icon/signature channel from the south
     place9117, place9047, place9092, place9102: four more bits of the same data,
     287 to 312 um, 0.585 to 0.739 ns

   hold (-10.6 ps at FF, axi_rdata[211] into beat_data[211])
   port-register skew (beat_data[197] at 578.5 ps, mean 516.6)
     capture clock: clkbuf_4_13__f_shared_clock_regs, a BUFx24 at (283.5, 32.4) in
     the channel between channel 2's icon and signature SRAMs; its loads 50 to 60 um
     north; clkslew_buf_129854 +73.5 ps at FF on the wire from it

   clock slew at TT (22 pins over 60 ps)
     16 signature-table registers of channels 2 and 3 (73 to 97 ps): their tree
     buffers clkbuf_2_3__f__28988_ at (246.2, 67.5) and clkbuf_2_2__f__28990_ at
     (330.6, 77.2), each in a channel between two prefetch SRAMs, with the registers
     25 to 46 um east above an icon SRAM (105 and 76 um of wire)
     4 icon-SRAM registers (61 to 67 ps): their leaf also drives the icon SRAM's clock
     pin down a 54 um stub in the channel
     u_channel1/ring_clk, u_channel3/ring_clk (75, 64 ps): a BUFx12f at the gap's mouth,
     50 um of M3 up the gap between partitions

   other slew misses
     hold15764/A 0.4097 ns: a hold buffer above the icon SRAM fed from the channel
       below over 206 um
     wire13179/A, wire13173/A 0.3553, 0.3323 ns: BUFx3 at the north edge driving
       184 um of M7 over a partition

A probe that moved clkbuf_4_13__f_shared_clock_regs to its loads and estimated every
net from global routing read beat_data[197]'s clock at 551.6 ps, from 617.7 ps on
the extraction. A cell moved after the extraction is read keeps its old wires in the
timer, so the move belongs to the tree stage, where the balance sees it, and not to
the ECO round.

A probe of the ECO step below on top-final-8's extraction read, with the drivers
upsized to BUFx16f: place9112/A 0.7645 -> 0.7245 ns (BUFx24: 0.7181), place9047/A
0.5919 -> 0.5559 ns, hold15764/A 0.3977 -> 0.2399 ns, wire13179/A 0.3547 -> 0.2993 ns,
wire13173/A 0.3323 -> 0.2806 ns. The icon data nets are set by their wire, not their
driver.

Fix
---

- ``flow/top/sram_channels.tcl``, in the tree stage:

  - every SRAM clock pin gets a BUFx12f of its own at its channel's open end, driven
    from the register leaf it had, ahead of the balance (16 buffers);
  - clock buffers in a channel move to the middle of their loads, or north to the
    first row clear of the SRAMs where that point is on one, ahead of the slew step
    and the balance (20 cells on top-final-9);
  - data buffers in a channel that touch no SRAM pin and whose loads' middle lies in
    another channel move to the open end of that channel, after the tree stage's
    repair (a first start moved them ahead of it, and the repair put a new wire
    buffer back at (223.1, 21.6)).

- ``flow/top/clock_slew.tcl``: the buffers at the partitions' clock pins are BUFx24.
- ``flow/top/eco_slew.tcl``, in the ECO round: the driver of every pin that the
  extraction puts over the slew limit is swapped to BUFx16f of its threshold voltage
  before the repair. On top-final-8's extraction it upsized 14 drivers for 50 pins.
  A report line it cannot read stops the round (seen once on a bad line).
- ECO margins 20 ps for setup and 25 ps for hold (were 10 and 10): on top-final-8 the
  round left every endpoint 10 ps clear, and sign-off read -6.7 ps of setup and
  -10.6 ps of hold after the full reroute.
- ``flow/top/fastroute.tcl``: global routing of the routing stage and the ECO round
  takes 22% of each layer's capacity off instead of the platform's 25%. The first
  global route of top-final-9 ended with 3 overflows (M4 2, M5 1) in one cell at
  (279.3, 42.2) um, the north-east corner of channel 2's icon SRAM, where the moved
  icon data buffers drop into the channel beside it; the router's own message asked
  for 22%. Layer use stood at 11 to 32% a layer. Given to the routing step alone,
  it did not reach that step's global route (next section).

top-final-9: the first whole ``make signoff``
---------------------------------------------

The machine was replaced between sessions, and its build folder came back empty. So
``make signoff`` (scripts/signoff_all.sh) ran from a clean checkout of 7c6f701 with
an empty build folder, from 2026-12-24 23:50. The new machine's cores run at 2.0 GHz,
and the partition's detailed routing took 96 minutes against channel-final-8's 40 at
the same eleven threads. The top's synthesis ran ahead beside the partition's flow
(``make top-synth`` on cores 11 to 14, same settings key), and a CI dry run of
``.ci/run`` in a clean clone on those cores passed 13 of 13 (4 threads, not the CI's
own count).

.. code-block:: text

   build/signoff_all/wall_times.txt
   channel-flow                  12692 s  pass
   channel-signoff                4943 s  pass
   top-flow                       5639 s  FAIL
   own-checks                      463 s  FAIL

   partition stages (eleven threads): detailed routing 1 h 36 min (11,364, 1,393,
   929, 23, 4, 4, 0 violations, as channel-final-8), ECO round about 74 min
   (12 cells, 32 nets, router 655 -> 0), views in three sessions
   top stages (twelve threads): floorplan 3 min, placement 15 min, tree stage
   23 min 40 s, global routing stopped after 51 min 41 s

The partition came out as channel-final-8 did: the same router violations pass by
pass, setup +8.5 ps at SS and hold +3.9 ps at FF at sign-off, 28,919 cells at
synthesis, 5,118.2 um2 of cells, SIGNOFF PASS with 28 checks (record 19 of 19).

The top's tree stage repeated the first start of top-final-9: 16 SRAM clock buffers,
20 clock and 51 data cells moved out of the SRAM channels, 132 delay buffers taken out
of 30 chains and 316 balance buffers added; the core root's estimate 1,180 sinks at
513.2 to 563.5 ps (top-final-8: 535.6 to 578.1).

Global routing stopped again:

.. code-block:: text

   5_1_grt.log
   M4   1019343  244901  24.03%   1 / 0 / 2
   M5   1220002  294367  24.13%   0 / 1 / 1
   Total                          1 / 1 / 3
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0116] Global routing finished with congestion.

The router still took 25% off. The flow sources ``FASTROUTE_TCL`` in its floorplan
step only, and its global-routing step keeps what was set there, so the 22% of
``flow/top/fastroute.tcl`` given to the routing step alone (7c6f701) was never applied;
the fix above was not tried by that run. Fix: the routing stage's own
pre-global-route hook, ``flow/top/pre_global_route.tcl``, sources
``flow/top/fastroute.tcl`` and then the fanout limit that it shares with the
partition. The ECO round already sourced it itself. The routing stage was started
again at 04:59 from the saved tree stage (``make top-final`` on the same twelve cores).

The restarted stage (5_1_grt.log, 1 h 26 min on twelve threads):

.. code-block:: text

   global route, 22% off each layer: 0 overflow, 943,911 um, 644 s
   repair_design -slew_margin 35: 186 slew and 313 fanout violations,
     700 buffers in 474 nets, 50 resized, 2,257 s
   repair_timing: setup from -218.8 ps (427 endpoints, the signature tables'
     reference registers) to +15.0 ps with 99 resized and 21 inserted;
     hold from -40.2 ps (937 endpoints) to +15.0 ps with 898 hold buffers; 1,629 s
   after the incremental route: setup +12.5 ps, hold +13.6 ps on global-route
     estimates, 953,256 um, 63,833 cells
   detailed routing started at 06:25

Its detailed routing had not ended when this record was written.

.. image:: pictures/top_final_9_grt.png
   :width: 80%

top-final-9 after the routing stage's global routing and repair (5_1_grt.odb, drawn by
``flow/top/picture.py``): partitions green, SRAMs blue, registers red and other cells
yellow. The pin channels between SRAMs still hold cells; which of them are repair's
buffers on SRAM pins and which the legalizer put there was not read.

``make signoff`` itself went on after the failed top flow: its top sign-off started on
cores 0 to 9 with no final database, beside the restarted routing stage, and its own
checks failed 11 of 19 for the missing top netlist (own-checks 463 s, FAIL). The
sign-off was stopped at 05:06, before it gave a verdict. ``scripts/signoff_all.sh``
now writes both down as failed and not run when the top's flow fails.

Flat core clock on the tree stage's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe (OpenSTA on the tree stage's database with placement estimates, slow corner,
each partition at its clock pin plus its slow view's 195.1 to 254.8 ps; not committed)
read the top's 7,683 register and SRAM clock pins and the four partitions from
507.9 to 596.0 ps: the latest are channel 0's and channel 2's partition leaves (pins at
341.2 and 339.7 ps), and the top's latest registers are channel 3's link registers
(594.4 ps). On top-final-8 the flat check read 52 ps more at sign-off
than the tree stage's estimate of the top's registers, so this tree leaves the flat
insertion over 600 ps unless routing adds less. The clock path to ``u_channel0/core_clk``:

.. code-block:: text

   core_clk port (south edge, in the SRAM channel at x 218 um)
   wire9837 BUFx12f (217.8, 87.8)                      73.7 ps
   clkbuf_0_core_clk BUFx24                           104.8
   clkbal_buf10186 BUFx24 (balance)                   130.9
   clkbuf_1_0__f_core_clk BUFx24                      157.6
   g_channel_gate[0] ICGx4 (215.1, 86.7)              196.5
   wire9838 BUFx12f (148.1, 96.9)                     236.1
   clkbuf_0_g_channel[0].u_control.clock BUFx24       289.6
   clkbuf_1_0__f_g_channel[0].u_control.clock BUFx24  320.9
   u_channel0/core_clk                                341.2

A trial tree stage (same placement and twelve threads, on cores 12 to 14, in a scratch
work folder; not committed) took the port's first buffer, ``wire9837``, which the
channel step had moved from half-way up the SRAM channel (220.0, 50.6) to the root,
down to the port as a BUFx24 (LVT). Every sink came 13 ps later: the core root's
1,180 sinks at 526.3 to 576.6 ps. A probe of the same cell on the tree stage's
database (placement estimates, slow corner) read the root buffer's output at:

.. code-block:: text

   wire9837                at the root   at the port   half-way up the channel
   BUFx12f SLVT (as built)   104.8 ps      107.2 ps      101.6 ps
   BUFx16f SLVT              107.5         107.8         103.5
   BUFx24 SLVT               113.9         110.8         108.4
   BUFx24 LVT                122.4         115.6         115.0

So the 87 um from the port to the root costs about 100 ps wherever its buffer
stands, and the channel step's move of that buffer cost 3 ps; the trial is not kept.
The rest of the path to a partition's pin, 236 ps from the root's output through
a balance buffer, the channel gate and three more buffers over 70 to 150 um, is where
the flat insertion can still come down.

Two more probes on the same database: with every clock net estimated at M6's
resistance and capacitance instead of M5's, the flat latest sink came 7 ps earlier
(589.0 ps), and at M7's 19 ps earlier (577.0 ps; partition pins 282.4 to 322.2 ps).
The path to a partition's pin is eight cell stages of 20 to 55 ps each, so a higher
clock layer alone does not bring it under 600 ps with routing's share on top; fewer
stages between the root and the partitions' pins (the balance buffer above the
channel gates of channels 0 and 1, the repair's wire buffer after each gate) are the
next thing to try. Not run: a tree stage with either change.


Two further probes on the same database (2026-12-25; OpenSTA with placement
estimates at the slow corner, not committed):

- A chain of its own from each channel gate's output to its partition's
  ``core_clk`` pin, taking the pin off the tree builder's net, with one, two or
  three BUFx24 (LVT) spread along the path:

  .. code-block:: text

     gate output to partition pin, ps   ch0    ch1    ch2    ch3
     as built (tree builder)           144.7   99.2   94.1  147.7
     one BUFx24 half-way               122.7   81.3   83.2  120.6   pin slew 141 ps (ch0)
     two BUFx24, evenly spaced         131.3  100.4  102.8  128.2
     two BUFx24, the first at the gate 149.6  100.7   96.0  141.8
     three BUFx24, the first at gate   159.1  121.6  117.3  150.4

  A BUFx24 stage costs 30 to 50 ps at the slow corner whatever the wire, so a
  chain of its own gains at most 22 to 27 ps on the two far partitions and 11 to
  18 ps on the near ones, and only with a single buffer, which leaves 138 and
  141 ps of slew at the far partitions' pins; with two buffers the far ones gain
  13 to 20 ps and the near ones lose 1 to 9.
- The partition's own tree on channel-final-9's extraction (its own constraints,
  slow corner): 5,717 core clock sinks at 249.3 to 299.9 ps from its port, through
  seven cells on the latest path (three tree buffers, a delay buffer of the tree
  builder, an ICGx1 inferred by synthesis, two buffers below the gate).

The balance at the top aligns middles: the root's two halves and each gate's
children are padded to the latest middle, and the flat latest then lies half a
partition's own spread (30 ps) above it. So neither probe changes the tree stage;
what would is fewer stages inside the partition (its gated branches) or at the
top's root, both with a new partition or tree run. Not run: either.

top-final-9: routed, and its final stage from the routing stage
----------------------------------------------------------------

The build folder survived to the session of 2026-12-25, with the tree stage of
top-final-9 in it. ``make top-final`` (twelve threads, cores 0 to 11, flow of b2fb807,
which is d492ce8's for every stage file) ran the routing stage again from its key, from
07:34. Stage logs (5_1_grt.log, 5_2_route.log, 6_report.json):

.. code-block:: text

   global routing and repair (1 h 20 min 44 s): the same figures as the restarted
     stage of the first session, 943,911 um, 700 repair buffers, 898 hold buffers,
     setup +12.5 ps and hold +13.6 ps on global-route estimates
   detailed routing (2 h 6 min 25 s, peak 26.7 GB):
     17,142, 2,169, 1,470, 42, 10, 10, 0 violations; 853,567 um, 575,391 vias
   fill and final stage (9 min): 63,833 standard cells, 7,977.3 um2 in the flow's count (taps included; sign-off reads 7,592.5 um2 of cells);
     the flow's final report: setup +1.5 ps, hold -2.4 ps on 4 endpoints
     (into the clock-3 signature SRAM's inputs, 50 ps library hold), 33 pins
     over the slew limit at the flow's corners

The chain goes on to its ECO round, which routes every net again: about two hours
more on this machine, so that the round's final database and its sign-off would not
have ended inside the session. The chain was stopped as the round began (11:02), and
the final stage was run from the routed database (``make top-final
TOP_FINAL_SOURCE=route``, 11:02 to 11:11), so that top-final-9 has a routed
database and a sign-off run of its own. Without the round, no repair saw the routed
wires' extraction.

.. image:: pictures/top_final_9.png
   :width: 80%

top-final-9's final database (``flow/top/picture.py``): partitions green, SRAMs blue,
registers red and other cells yellow.

Whole sign-off run of top-final-9 with ``--record`` (11:11 to 12:17, ``-j 10`` on cores
0 to 9): SIGNOFF FAIL, 26 passed; failed clocks, open slack and electrical.

.. code-block:: text

   FAIL  clocks       40 of 41 items passed
         fail pending/*: nothing fails under the pending row scmp_top:clocks: remove the row
         port_skew/func/SS/core_clk pass 0.025331 ns (at most 0.0444); 0 of 896 port registers over
         slew/func/TT pass 53.317 ps (at most 60); 0 of 8475 pins over
   OPEN  slack        hold/func/FF: -0.002658 ns, g_channel[3].u_link.reference_request_tile[7]
                      to the channel-3 signature SRAM's addr_in[4]; 5 of 20160 endpoints miss,
                      by 0.007178 ns in all (the same in shift); setup passes (+1.5 ps at SS)
   OPEN  electrical   slew/func/SS: 33 pins over; worst wire13213/A 0.3646 ns (at most 0.32),
                      wire11516/A 0.3345 ns; 1 pin at TT and at FF (wire13213/A)
   PASS  ir           VSS 1.9119 %, VDD 1.4839 % (at most 2.5)
   PASS  power        165.2 mW on the run test=workload at TT
   PASS  mutants      28 of 30 caught; drc, lvs, routing, gatesim, rtl, equiv, goals pass

Every clock item passes, so the ``scmp_top:clocks`` row of ``signoff/pending`` is taken
out: the tree stage's SRAM clock buffers and the moves out of the SRAM channels took the
port-register skew from 61.9 to 25.3 ps and the worst clock pin at TT from 96.8 to
53.3 ps. The 33 slew pins at SS are the scan enable of channel 2's signature-table
registers (fanout buffers BUFx2, 0.321 to 0.332 ns), the AND inputs that one fanout
buffer drives (0.321 to 0.329 ns), and three nets that cross u_channel1 (0.331 to
0.365 ns): BUFx3 wire buffers, already SLVT, at x 162 to 165 um on either side of the
partition row, driving 87 um over the partition (which blocks M1 to M6) between the
rows below it and channel 1's pixel synchronizers in the north strip.

Own checks on top-final-9 (``scripts/own_checks.sh --lanes``, 11:11 on; stopped at
12:34 before the lane-window pair, because the next final stage was about to
overwrite the top's final files that they read): flat timing fails on the same hold
(-2.7 ps at FF at the top; setup +1.5 ps at the top and +8.5 ps in every partition,
hold +3.9 ps in the partitions) and the flat clock tree fails on the core clock at
SS; scan flush, four-state, both floorplan checks, standby power (4.08%) and SLVT
share (6.49%) pass, with their broken twins failing as they should.

.. code-block:: text

   build/checks/timing/flat/clock_tree/flat_func_slow/report.txt
   clock core_clk: 30551 sinks, late arrivals 478.3 to 609.6
     latest   609.6  u_memory_path.g_channel[3].u_signature_table.u_sram.held_data[4]
              593.4  u_channel2/u_tile_crc.column_crc[8][28] (and its neighbours)
     earliest 478.3  g_channel[3].u_link.side_credit_in, then channel 3's link_side_data
   flat core clock at SS: insertion 609.6 ps, skew 131.3 ps (top-final-8: 629.9, 124.2)
   flat core clock at FF: insertion 396.9 ps, skew 88.3 ps (top-final-8: 419.2, 93.6)
   pixel clocks 0 to 3 at SS: 264.6 to 265.2 ps, skew 20.9 to 21.1 ps

The flat insertion over 600 ps now comes from one top register, 16 ps after the
partitions' latest leaves; the skew from channel 3's link registers, 115 ps before
those leaves. Not yet read: the clock paths of those two groups.

top-final-10: a metal-free ECO round
------------------------------------

The misses left by routing are of a size that a cell's threshold voltage covers, and
the platform's LVT, RVT and SLVT twins of a cell have the same outline, pins and
blockages (their LEF differs only in the implant layers; compared for BUFx3). So the
top's ECO stage now swaps twins and nothing else (``flow/top/eco_swap.tcl``,
``TOP_ECO_KIND = swap``, the default of ``make top-eco``): drivers of pins within 5% of
the slew limit take a faster twin, and on paths within 5 ps of hold at FF the cell with
the most setup slack takes a slower twin, undone if its pins then hold less than
10 ps of setup. The round stops if a cell moved or a wire changed; its bad input
(``tests/cases/eco_swap_broken.tcl``, ``make top-eco-broken``) moves one cell and must
stop it. The round that routes every net again stays as ``TOP_ECO_KIND = reroute``.

The first versions of the script stopped on their own faults, each seen in the log:
a port among the slew violators (STA-0100), stale timing paths read after a swap or a
slack query (a crash in the timer, so every path's cells are now read before any
swap), and a wire check that compared pointers (FLW-0967 on every net; it now compares
each wire's record and entry count).

``make top-final`` from the routed top-final-9 (12:25 to 12:39, twelve threads):

.. code-block:: text

   5_4_eco.log (3 min 10 s)
   ECO swap before slow: worst setup 1.471934 ps, worst hold 19.689751 ps
   ECO swap before fast: worst setup 162.410751 ps, worst hold -2.658179 ps
   ECO swap before: 33 slew violations
   slew round 1, 21 drivers of pins over 304 ps, 18 swapped to a faster twin
   slew round 2, 11 drivers, 4 swapped; round 3, 8 drivers, 0 swapped
   hold round 1, 6 paths under 5 ps, 6 cells swapped to a slower twin
   hold round 2, 3 paths, 3 swapped; round 3, 0 paths
   22 cells to a faster twin, 9 to a slower one, 0 swaps undone;
     no cell moved, no wire changed
   ECO swap after fast: worst setup 162.410751 ps, worst hold 5.531464 ps
   ECO swap after: 6 slew violations
   final report: setup +1.5 ps, hold +3.1 ps, 6 slew pins (flow's corners)

The 6 slew pins left are the three loads across u_channel1 above and three output ports, whose
drivers are SLVT already.

Whole sign-off run of top-final-10 with ``--record`` (12:39 to 13:49, ``-j 10`` on
cores 0 to 9): **SIGNOFF OPEN**, 28 passed; open electrical only.

.. code-block:: text

   OPEN  electrical   slew/func/SS: 3 pins over; worst wire13213/A 0.3646 ns (at most 0.32),
                      wire11516/A 0.3345 ns, wire10817/A 0.3310 ns; slew/func/TT and FF:
                      1 pin over (wire13213/A 0.3425 and 0.3307 ns); the same in shift
   PASS  slack        42 of 42; setup +1.5 ps at SS, hold +5.5 ps at FF (crc_valid into the
                      channel-3 signature SRAM's ce_in), +19.7 ps at SS, +12.9 ps at TT
   PASS  clocks       40 of 40; port-register skew 25.3 ps at SS (limit 44.4), clock pins
                      at most 53.3 ps at TT (limit 60)
   PASS  ir           VSS 1.912 %, VDD 1.484 % (at most 2.5)
   PASS  power        165.2 mW on the run test=workload at TT
   PASS  drc (258 rules), lvs, routing, macros, gatesim, rtl, equiv, mutants (28 of 30),
         goals (1,998 pixels per 1,000 cycles; die 97,260 um2), levels

Own checks on top-final-10 (``scripts/own_checks.sh --lanes`` from 12:39): flat timing
passes (setup +1.5 ps at the top and +8.5 ps in the partitions at SS, hold +4.5 ps at
the top and +3.9 ps in the partitions at FF), standby power (4.08%) and SLVT share
(6.50%) pass, scan flush, four-state and both floorplan checks pass, each broken twin
failing as it should. The timing lane ended later (own checks: 18 passed, 1 failed):
the lane window passes flat (-43.2 to +39.6 ps at SS, -26.9 to +20.4 ps at FF) with
its broken twin failing, and the flat clock tree fails as on top-final-9 (core clock
609.6 ps insertion and 131.3 ps skew at SS; 396.9 ps and 88.3 ps at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - top-final-8
     - top-final-9 (routing stage)
     - top-final-10 (swap ECO)
   * - setup / hold (sign-off)
     - -6.7 ps (1) / -10.6 ps (1)
     - +1.5 ps / -2.7 ps (5 endpoints)
     - +1.5 ps / +5.5 ps
   * - slew pins over 0.32 ns at SS
     - 8 (worst 0.7611 ns)
     - 33 (worst 0.3646 ns)
     - 3 (worst 0.3646 ns)
   * - port-register skew at SS (limit 44.4)
     - 61.9 ps, 1 of 896 over
     - 25.3 ps
     - 25.3 ps
   * - clock pins over 60 ps at TT
     - 22 (worst 96.8 ps)
     - 0 (worst 53.3 ps)
     - 0 (worst 53.3 ps)
   * - flat core clock insertion / skew at SS
     - 629.9 / 124.2 ps
     - 609.6 / 131.3 ps
     - 609.6 / 131.3 ps
   * - flat timing, top / partitions (setup at SS, hold at FF)
     - -16.9 / -8.9 ps, -3.8 / +3.9 ps
     - +1.5 / +8.5 ps, -2.7 / +3.9 ps
     - +1.5 / +8.5 ps, +4.5 / +3.9 ps
   * - sign-off verdict
     - SIGNOFF OPEN, 26 pass
     - SIGNOFF FAIL, 26 pass (a stale pending row)
     - SIGNOFF OPEN, 28 pass

What is left at the top: the three slew pins on nets across u_channel1, which need a
stronger driver before routing, since no cell can stand over the partition (the tree
stage's repair buffers wires from 100 um, and these are 87 um), and the flat core
clock. Neither was tried in a run.

Next fix, in the flow and not yet routed: the three slew pins are on nets that cross
u_channel1 between the rows below the partitions and channel 1's pixel synchronizers,
which the tree stage moves into the north strip (a probe of top-final-9's routed
database: BUFx3 drivers at (163.6, 217.6), (164.2, 131.0) and (161.7, 129.6), loads on
the other side of the row). No cell can stand over a partition, so the tree stage now
gives every net with a pin on each side of the row, over a partition's span, a
BUFx12f driver after its repair (``flow/top/gap_buffers.tcl``). A trial tree stage
from top-final-9's placement (ten threads, scratch work folder, 23 min) found 15 such
nets, swapped 9 BUFx2 and BUFx3 drivers and buffered 5 other drivers; a BUFx16f that
it swapped down is now left as it is. It ran to its end with the same balance (316
buffers) and hold repair (7,520 buffers) as the stage it came from. Not run: routing
and sign-off with it (top-final-11).

The flat core clock's latest sink (held_data[4] of channel 3's signature SRAM at
609.6 ps) is a register that placement put in an SRAM pin channel at (376, 48): the
tree stage's slew step gave its leaf a buffer of its own there (``Clock net
clknet_leaf_102_shared_clock_regs: 1 loads up to 79.0 ps, buffer at 376.0 48.5``),
one stage more than its neighbours. Keeping registers out of the SRAM channels is the
next thing to try for the insertion; the 26 early link registers of channel 3 hang
on one leaf, ``clkbuf_leaf_3_g_channel[3].u_control.clock_regs``, behind a slew buffer
at (384.0, 127.7).

Core clock trim in the ECO round (1a0c915)
------------------------------------------

Diagnosis, from a flat session on top-final-10's final netlists and extractions (the
own check's own session, with a dump of every core-clock sink and the clock path to
each leaf; SS, 30,551 sinks): the top's 7,683 sinks ran from 478.3 to 609.6 ps and the
partitions' 22,868 from 508.4 to 593.4 ps. The four partitions' pins were not level:
channel 3's leaves ran 508.4 to 559.1 ps, channel 1's 524.1 to 574.8, channel 0's
540.6 to 591.3 and channel 2's 542.7 to 593.4. Below 497 ps there were only 15 sinks,
all on ``clkbuf_leaf_3_g_channel[3].u_control.clock_regs``; above 594 ps one, the
SRAM-channel register behind ``clkslew_buf_19859`` (91 ps in that one stage). Every
buffer of the core tree is LVT (BUFx24, BUFx12f) apart from three SLVT wire buffers, so
each has a slower (RVT) and a faster (SLVT) twin of the same outline.

A manual trial of nine twins in that session (SLVT on the late SRAM register's leaf
and slew buffer, on channel 2's three balance buffers and on channel 0's two top
buffers; RVT on the early leaf and its slew buffer): 498.9 to 593.7 ps at SS (94.8 ps
skew), 312.9 to 390.8 ps at FF, flat setup unchanged (+1.5 ps at the top, +8.5 ps in
the partitions).

The ECO round now trims the tree ahead of its data swaps (``flow/top/clock_trim.tcl``,
``TOP_CLOCK_TRIM``): it reads each sink's late arrival at the slow corner, takes a
partition's pin as its arrival plus the slow view's insertion range plus an offset,
and swaps, one at a time, the deepest buffer on the latest sink's branch to its faster
twin or on the earliest sink's branch to its slower twin, keeping a swap only when the
excess over the targets falls, setup at SS and hold at FF are no worse than before or
than zero, and no clock pin's slew rises over the tree's worst. Three trial rounds ran
on top-final-9's routed database (three threads, scratch work folders, about five
minutes each, the data swaps after them as in top-final-10):

.. list-table::
   :header-rows: 1

   * - trial
     - targets (insertion, skew, partition offset)
     - clock swaps
     - the round's own estimate at SS
     - setup at SS / hold at FF after the trim (round's timing)
     - flat own-check session, SS / FF
   * - t1
     - 585, 85, none
     - 9 (1 undone on hold)
     - 497.4 to 582.3 ps
     - +0.3 ps / -1.0 ps
     - 593.4 ps and 94.6 ps / 387.2 ps and 74.4 ps; flat setup +0.3 ps at the top
   * - t2
     - 575, 80, none
     - 11 (1 undone on hold, 1 on setup)
     - 497.4 to 574.8 ps
     - +0.4 ps / -0.4 ps
     - not run
   * - t3 (kept)
     - 590, 90, 25 ps
     - 8 (1 undone on hold)
     - 498.7 to 588.0 ps
     - +1.4 ps / -0.5 ps; after the data swaps +1.4 ps / +5.1 ps
     - 591.3 ps and 92.5 ps / 389.0 ps and 76.2 ps; flat setup +1.4 ps, hold +4.5 ps
       (top) and +3.9 ps (partitions)

Without an offset the round reads a partition's leaves early: t1 left channel 2 at
593.4 ps flat where the round put every sink at or under 582.3 ps, and t2's further
swaps went to the top's shared registers, which were no longer the latest. Channel
2's latest leaf was 16 to 28 ps after its pin's arrival (between the top driver's
output at 310.2 ps and the partition's first buffer at 322.4 ps) plus the view's late
insertion (254.8 ps); how much of that is the clock's slew at the pin was not measured
apart. With 25 ps, t3 swapped channel 2's two top buffers to SLVT and channel 3's link
registers' leaf and two of its parents to RVT. The flat session of t3 applied its 8
clock swaps to top-final-10's final netlist (whose 31 data swaps differ from t3's by
one hold swap); it is not a run of the flow's final stage or of sign-off. The trim goes
into the ECO round of top-final-11.

top-final-11 (flow of d2bead1)
------------------------------

The tree stage of e6b49d2 (strong drivers for nets across the partition row) from
top-final-9's placement, then the routing stage (12 threads on cores 0 to 11):
global routing and its repair 16:03 to 17:23 (0 overflow; ``repair_design`` found 168
slew and 313 fanout violations and inserted 650 buffers in 459 nets), detailed
routing 17:23 to 19:46 (2 h 17 min, 17,211 -> 2,255 -> 1,757 -> 61 -> 4 -> 4 -> 0
violations in seven passes).

Its routed database read setup -10.8 ps at SS in the ECO round's own timing (channel
2's ``reference_response_crc`` registers and the intake CRC's ``data_term``), which the
round could not mend: a first ECO run of this routing (with the trim left out, since
the make that was running had read the makefile before the trim's settings were in
it) ended at -10.8 ps and was stopped. The round got a setup pass (d2bead1): on every
path under 3 ps at SS, the data cell with the longest stage takes its faster twin where
5 ps of hold stays, once before the trim and once after it. The round on
top-final-11's routing:

.. code-block:: text

   ECO swap before slow: worst setup -10.791368 ps, worst hold 20.172863 ps
   ECO swap before fast: worst setup 156.452408 ps, worst hold -2.268685 ps
   ECO swap before: 31 slew violations
   setup first round 1, 9 paths under 3 ps, 9 cells swapped to a faster twin
   ECO swap setup slow: worst setup 4.253931 ps
   Clock trim: flat core clock 478.4 to 631.6 ps at the slow corner before (targets
     590.0 and 90.0 ps), setup floor 0.0, hold floor -2.3, clock pin slew ceiling 69.5 ps
   Clock trim: 12 swaps; flat core clock 492.4 to 589.0 ps at the slow corner after
   ECO swap trimmed slow: worst setup 0.287215 ps; fast: worst hold 1.339429 ps
   setup second round 1, 2 paths under 3 ps, 2 cells swapped to a faster twin
   slew round 1, 30 drivers, 28 swapped; round 2, 13 drivers, 7 swapped; round 3, 0
   hold round 1, 4 paths under 5 ps, 4 swapped; round 2, 2 paths, 2 swapped; round 3, 0
   12 clock cells trimmed, 11 cells to a faster twin for setup (0 undone), 35 for slew,
     6 to a slower one, 0 swaps undone; no cell moved, no wire changed
   ECO swap after slow: worst setup 6.62892 ps; fast: worst hold 7.102818 ps
   ECO swap after: 5 slew violations

The trim stopped short of its skew target (96.6 ps in its own estimate, whose
partition range takes the view's early insertion): two swaps on the shared registers'
branch were undone on setup (-0.1 and -0.5 ps), and the earliest sink's branch had no
buffer left whose sinks stayed clear of the latest end. top-final-11's tree runs later
than top-final-9's (631.6 ps in the round's estimate before the trim, 609.6 ps flat on
top-final-10), so the trim had 42 ps to take off where it had 20 on top-final-9.

Two slew pins are left at SS on nets across u_channel1 again. The tree stage gave the
crossing nets BUFx12f drivers (``FLW-0951`` lines in its log), but the routing stage's
``repair_design`` then split two of them with wire buffers of its own: wire13211, a
BUFx3 in the north strip at (163.4, 216.8), drives wire13210/A at (162.5, 130.1)
across the partition, and wire13166 (BUFx3, (163.3, 217.6)) drives wire13165/A at
(160.7, 130.7) (a probe of the routed database). Both BUFx3 are SLVT already.
wire13211's input comes from load_slew13212 (a BUFx4f of the same repair, at (164.8,
217.4)), and wire13166's from ``u_reset_control.g_pixel[1].u_restart_sync.data_out``
(DFFHQNx1 at (163.3, 217.9)), whose net _05792_ is not among the 14 nets that the
tree stage's partition-row step treated (``_05791_``, the same synchronizer's first
stage, is). Reading ``flow/top/gap_buffers.tcl`` gives a likely reason: the step
counts a load as across only when the driver and the load both lie within one
partition's x span, so a net from the north strip over u_channel1 to a load south of
the row and outside that span (or in a gap) is passed over, though its wire crosses
the partition; the load's place at the tree stage was not read, so this is not
shown. The next fix: count a load across when the driver or the load lies within a
span, and run the step again after the routing stage's repair (or keep that repair off
the crossing nets); not done, since either needs a routing run (about 3 h 45 min
here).

The final stage from the round's database took 9 minutes (20:11 to 20:20).

Whole sign-off run of top-final-11 with ``--record`` (20:26 to 21:36, ``-j 10`` on
cores 0 to 9): **SIGNOFF FAIL**, 27 passed; failed: clocks; open: electrical.

.. code-block:: text

   FAIL  clocks       38 of 40; slew/func/TT and slew/shift/TT: 62.318 ps (at most 60),
                      u_memory_path.g_channel[2].u_signature_table.u_sram.held_data[71]/CLK;
                      6 of 8475 pins over; port-register skew 32.4 ps at SS (limit 44.4)
   OPEN  electrical   slew/func/SS: 2 pins over; worst wire13210/A 0.3956 ns (at most 0.32),
                      wire13165/A 0.3401 ns; TT and FF: 1 pin over (wire13210/A 0.3698 and
                      0.3559 ns); the same in shift
   PASS  slack        42 of 42; setup +8.5 ps at SS (intake phase into the CRC's
                      data_term[7]), hold +6.2 ps at FF (axi_awready into the writer's
                      axi_awvalid), output setup +13.1 ps, output hold +40.6 ps
   PASS  ir           VSS 1.8827 %, VDD 1.4596 % (at most 2.5)
   PASS  power        165.3 mW on the run test=workload at TT
   PASS  drc, lvs, routing, macros, gatesim, rtl, equiv, mutants (28 of 30), goals
         (1,998 pixels per 1,000 cycles; die 97,260 um2), levels

The six clock pins over 60 ps at TT are registers of channel 2's signature SRAM
under one core-clock leaf: held_data[71], [67], [25], [104], [57] and [113] (62.3,
62.2, 62.1, 61.5, 60.7 and 60.3 ps in the run's TT timing). The ring_clk pins of
u_channel3, u_channel0 and u_channel1 read 64.3, 63.6 and 61.9 ps there too; the check
counts register pins only (8,475) and not these partition pins. A TT session on the
final netlist and extraction (the platform's TT libraries, the partition's typical
view, ``constraints/top/func.sdc``) read 63.2 ps at held_data[71] with the ECO round's
12 clock swaps undone (62.3 with them) and the same ring_clk pins: these come from
top-final-11's tree stage, and top-final-10's had no register pin over (53.3 ps at
worst). The ECO
round times SS and FF only, and its clock-pin slew guard reads SS; nothing in it
judges the TT limit. The row ``scmp_top:clocks`` of ``signoff/pending`` now lists them.
A second whole sign-off run of top-final-11 with ``--record`` and that row (22:05 to
23:15, ``-j 10``): **SIGNOFF OPEN**, 27 passed; open: clocks, electrical, with the
same figures.

Own checks on top-final-11 (``scripts/own_checks.sh --lanes`` from 20:26): flat timing
passes (setup +8.5 ps at the top and in the partitions at SS, hold +6.2 ps at the top
and +3.9 ps in the partitions at FF), and so does the flat clock tree: core clock 492.4
to 589.7 ps at SS (97.3 ps of skew; the latest sinks are channel 0's tile CRC
registers, the earliest two registers of channel 2's signature SRAM) and 311.2 to 404.4
ps at FF (93.2 ps), pixel clocks at most 21.2 ps of skew at SS and 10.3 ps at FF. Standby
power 4.08%, SLVT share 6.51%, scan flush, four-state and both floorplan checks pass,
each broken twin failing as it should.

.. list-table::
   :header-rows: 1

   * - figure
     - top-final-10
     - top-final-11
   * - setup / hold (sign-off)
     - +1.5 ps / +5.5 ps
     - +8.5 ps / +6.2 ps
   * - slew pins over 0.32 ns at SS
     - 3 (worst 0.3646 ns)
     - 2 (worst 0.3956 ns)
   * - clock pins over 60 ps at TT
     - 0 (worst 53.3 ps)
     - 6 (worst 62.3 ps)
   * - port-register skew at SS (limit 44.4)
     - 25.3 ps
     - 32.4 ps
   * - flat core clock insertion / skew at SS
     - 609.6 / 131.3 ps (miss)
     - 589.7 / 97.3 ps (pass)
   * - flat core clock insertion / skew at FF
     - 396.9 / 88.3 ps
     - 404.4 / 93.2 ps
   * - flat timing, top / partitions (setup at SS, hold at FF)
     - +1.5 / +8.5 ps, +4.5 / +3.9 ps
     - +8.5 / +8.5 ps, +6.2 / +3.9 ps
   * - IR drop VSS / VDD
     - 1.912 / 1.484 %
     - 1.883 / 1.460 %
   * - sign-off verdict
     - SIGNOFF OPEN, 28 pass
     - SIGNOFF OPEN, 27 pass (open: clocks, electrical); FAIL in the first run, before the clocks row

The lane window passes flat (-43.2 to +39.7 ps at SS, -26.9 to +20.4 ps at FF), with
its broken twin failing; own checks: 19 passed, 0 failed.

The three ring_clk partition pins are driven by the tree stage's partition gap buffers
(clkgap_buf_09856, _19857 and _29858, BUFx24 LVT, the strongest buffer). In the same TT
session their SLVT twins took the pins from 64.3, 63.6 and 61.9 ps to 64.1, 63.0 and
61.3 ps only: the slew is the wire's from the gap buffer to the partition's pin, so a
swap cannot mend it and the gap buffers must stand nearer the pins (or be doubled) in
the tree stage.

What is left at the top: the two slew pins (the partition-row step has to follow the
routing stage's repair too) and the six TT clock pins under the signature SRAM's
leaf (a tree stage, or an ECO step timed at TT, that keeps them under 60 ps; the
partitions' ring_clk pins want gap buffers nearer them as well). Both need runs that
were not made.
