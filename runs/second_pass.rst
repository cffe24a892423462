Second full pass: partition ECO in the chain, top rebuilt from its floorplan
============================================================================

This pass takes what the ECO trials of the first pass (runs/eco.rst) found into the
flows of both levels: the partition's slew repair on its own extraction becomes a
stage of its chain, and the top is built again from its floorplan with its grid, its
tree stage and its repair margins changed. Times are of 2026-12-23.

channel-final-5
---------------

``make channel-abstract`` with the flow of 46d2ead: the new stage ``channel-eco``
(flow/channel/channel.mk) reads the routed partition of channel-final-4 (its
``routed.odb``), extracts it in a session of its own, repairs slew and capacitance
with a tenth of margin on that extraction, routes, and hands its database to the
flow's final stage and to the views. Eight threads on eight pinned cores: ECO 04:06
to 04:38, final stage to 04:40, views (one session a corner) to 04:41.

.. code-block:: text

   [INFO FLW-0991] ECO before: 9 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 3 nets.
   [INFO FLW-0992] ECO: 7 cells added, 10 nets to route again.
   [INFO DRT-0199]   Number of violations = 607.   (then 522, 522, 0)
   [INFO ANT-0002] Found 0 net violations.

The repair and the router's passes repeat channel-eco-1's (runs/eco.rst) figure for
figure. The round's own timing lines before repair (setup -101.2 ps at the slow
corner, hold -100.1 ps at the fast) are the forwarded clocks' lanes timed with both
corners in one session, which mixes them (the top's tree stage holds the lanes out of
repair for that reason); only slew was repaired here, and sign-off times the lanes
one corner at a time.

.. image:: pictures/channel_final_5.png
   :width: 50%

A slip on the way, and what it left: the first start of the stage found every
stage's key file newer than its database (the keys had been restored from a copy
after the first pass's trial, with the same content), so make began the whole chain
again from synthesis. It was stopped in the tree stage, four minutes in. By then it
had rewritten ``build/channel/synth``, ``floorplan.odb`` and ``placed.odb``; the
placement came out at 96,012.9 um of wire against 96,776.5 in the run whose
placement channel-final-4 was built on, so those two files are not channel-final-4's.
The tree and routed databases were untouched, and the ECO reads the routed one. The
keys' content was checked unchanged (``diff`` against the copy), and the databases
were touched newer than their keys. ``build/channel/synth/1_synth.v``, which the
sign-off run reads as ``files.synth``, is the rerun's; it has the same 28,763 cells,
and equiv passed against the final netlist with it (below).

Whole sign-off run of channel-final-5 with ``--record`` (04:44 to 05:10, ``-j 5``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 365 s
           fail pending/*: nothing fails under the pending row scmp_channel:electrical: remove the row
   PASS  slack        30 of 30 items passed, 367 s
   PASS  clocks       22 of 22 items passed, 618 s
   PASS  equiv        5 of 5 items passed, 206 s
   PASS  rtl          6 of 6 items passed, 1308 s
           note: not a full proof: 21 of 20176 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1353 s
   PASS  mutants      2 of 2 items passed, 1544 s
   figures: ... setup_slack_ns=0.001404 hold_slack_ns=0.002507 power_mw=8.0115 cell_area_um2=5078
   SIGNOFF FAIL scmp_channel (not signed off): 25 passed; failed: electrical

The slow net is gone: electrical's only failing item is the pending row that named
it, which is now removed. Setup went from +0.8 to +1.4 ps and hold from +2.4 to
+2.5 ps against channel-final-4.

The same whole run again without ``--record`` and without that row (05:12 to 05:37,
``-j 5``), so that the record check compares the figures just written:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.001404 hold_slack_ns=0.002507 power_mw=8.0115 cell_area_um2=5078
   SIGNOFF PASS scmp_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The partition is signed off: channel-final-5, flow of 46d2ead, RTL of 65522db.

Probes on top-final-1 that set the top's changes
------------------------------------------------

Each read top-final-1's databases in a session of its own (scratch scripts, not
kept), with the slow corner's Liberty and the project's func constraints.

- Grid: the first row above an SRAM (``ROW_315`` at y 86.13 over
  ``g_channel[0].u_prefetch.u_sram.u_macro_high``, top edge 85.104) has its VSS rail
  (86.40) fed by M5 straps, but the standard-cell straps for VDD start at 86.647: the
  via stack to the VDD rail at 86.13 reaches below 86.104, into the SRAM grid's
  halo of 1.0 um, and pdngen leaves it out. With the halo at 0.8 um above and below
  (flow/top/pdn.tcl), the same read on the rebuilt floorplan shows VDD straps from
  86.107 with their stacks (``VIA23``, ``VIA34``, ``VIA45``) on that rail.
- Clock-net slew, the tree stage's estimate (``4_cts.odb``, M5 clock RC) against
  sign-off's SS extraction of the routed database, worst load of each of 1,160
  clock nets: median ratio 1.03, but 88 ps estimated where the extraction read 202 at
  the pixel reset synchronizers. From this the tree stage buffers register loads
  over 50 ps and tree buffers over 100 ps (flow/top/clock_slew.tcl, the ECO round's
  step moved into a file both use).
- Port-register skew, same estimate: 884 port registers on core_clk, mean arrival
  586.0 ps, 64 outside 44.4 ps (sign-off: 66 of 897, 76 ps). The clock-slew step
  alone left 18 outside, the latest still 48 ps after the mean. Two ways of moving
  late port registers to earlier leaves of the same gate were tried and dropped:
  with any clock net as a target, 74 registers moved and the mean itself moved by 58
  ps (778 outside), because some targets were trunk nets; with true leaves only,
  27 moved and the latest registers found no earlier leaf within 30 um. Port skew
  goes into this pass without a fix of its own.

top-final-3
-----------

RTL of 65522db, flow of 46d2ead and 540275b, views of channel-final-5. Synthesis and
floorplan 04:09 to 04:12 and placement to 04:29 (ten threads on seven cores, while
the partition's ECO held the other eight), the tree from 05:42 and routing from
06:27 (ten threads on ten pinned cores). The flow's changes against top-final-1:

- the SRAM grid's halo of 0.8 um in y (above);
- clock-slew buffers and tree-buffer moves in the tree stage, ahead of repair;
- repair margins: hold 15 ps (was 5), setup 15 ps (was 0), slew 35% (was 20).

The tree stage's first start (04:43) also buffered the partitions' ``ring_clk`` pins
(up to 246 ps of estimated slew there). At global routing the ring's data into
u_channel0 then read -162.2 ps of hold (755 endpoints), and hold repair added seven
cells in each pass of about eight minutes. That start was stopped at 05:41. Sign-off
holds register clock pins to the clock-slew limit (its list of sinks in top-final-1's
run holds no SRAM or partition pin), so the step now leaves SRAM and partition pins
(540275b), and the tree stage ran again:

.. code-block:: text

   [INFO FLW-0993] Tree buffer clkbuf_2_1_0__28983_ moves to its loads at 63.3 77.7.
   [INFO FLW-0993] Tree buffer clkbuf_2_3__f__28990_ moves to its loads at 376.3 78.0.
   [INFO FLW-0993] Tree buffer clkbuf_1_0__f_pix_clk0_regs moves to its loads at 63.0 128.6.
   [INFO FLW-0995] 34 clock buffers for 122 loads over 50 ps.
   [INFO RSZ-0032] Inserted 7713 hold buffers.            (tree stage; 4,440 in top-final-1)
   global route: 0 overflow on M2 to M7, 921,087 um
   repair_design: 1,886 buffers in 789 nets
   setup after repair: -56.1 ps at u_channel3/scan_in[0], 2 endpoints (flow's func, scan_en free)
   [INFO RSZ-0032] Inserted 826 hold buffers.            (hold +15.0 ps with the margin)

The final stage ended at 07:33 (flow: setup -8.71 ps, hold -6.97 ps on the ring,
design area 66,241 um2 or 69% of the core, the flow's own drop 2.83%). The
router went from 15,787 violations in its first pass to 0 in 60 minutes.

.. image:: pictures/top_final_3.png
   :width: 70%

Its whole sign-off run with ``--record`` (from 07:39, ``-j 8`` on eight pinned
cores) and the own checks beside it were cut off before 07:57, when the machine was
stopped; the machine that followed holds no build folder, so top-final-3 is gone
and no figure of it is in ``runs/signoff.csv``. What its run had printed by then:

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, parasitics, crossings, corners,
         coverage, lvs, bench (20 of 20)
   PASS  equiv        6 of 6 (the partitions' scan inputs held in func mode, [[inserted]])
   FAIL  electrical   slew/func/SS: 27 pins over; worst wire17795/A 0.4028 ns, _43162_/A1 0.3397 ns
                      slew/func/TT and FF: 1 pin over (wire17795/A, 0.39 ns at TT)
   FAIL  slack        setup/func/SS: -8.71 ps, read_slot[1] to reference_response_crc[22]; 6 of 20,544
                      hold/func/FF and shift/FF: -3.26 ps, u_ring_station.u_node.write_data[28]
                      to base0_register[2][16]; 3 endpoints

Not read before the stop: clocks, ir, drc, rtl, gatesim, power, mutants and the
rest. Of the own checks, the scan flush of every chain at both levels (and its
broken input), the four-state run and both levels' floorplan checks passed; flat
timing had printed a hold miss of -7.9 ps at FF in the func mode inside
u_channel3 when it stopped. The clock-tree check, started beside the flat timing,
failed with "extraction ... failed": both extract into the same cache folder
(build/checks/timing/parasitics), so the own timing checks must run one after the
other. That weakness of the own checks stands in the README.

Against top-final-1: setup from -18.0 to -8.7 ps, hold from -10.6 to -3.3 ps
(41 endpoints to 3), slew misses at SS from 39 pins to 27, equiv from a tool row to
a pass.

Third build: both levels again from synthesis on a new machine
===============================================================

The machine of the second pass was replaced, and its build folder with it, so both
levels were built again from committed files (2026-12-23, from 08:03). One change
went in ahead of the build: the partition's hold repair margin from 5 to 12 ps
(26f139e), because flat timing across both levels had read hold about 10 ps worse
inside u_channel3 than the partition's own sign-off (top-final-3 above). 975b204
followed while the partition was routed: the ECO round keeps the routing when it
changes nothing, and the top's ECO round only repairs (it is not in the top's chain
in this build).

channel-final-6
---------------

``make channel-abstract CHANNEL_CPUS=0-7`` (eight threads on eight pinned cores),
RTL of 65522db, flow of 26f139e and, for the ECO round, 975b204. Synthesis to
placement 08:03 to 08:12 (28,763 cells, HPWL 95,942.8 um after detailed placement),
the tree to 08:16, global routing to 08:42, detailed routing to 10:04, ECO round
10:05 to 10:52, final stage and views (one session a corner) to 10:56.

.. code-block:: text

   [INFO RSZ-0032] Inserted 1696 hold buffers.            (tree stage, 12 ps margin; 1,317 at 5 ps)
   [INFO FLW-0963] fwd_clk delay cells HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL, worst lane slack 14.1 ps over both corners.
   [INFO RSZ-0038] Inserted 505 buffers in 271 nets.      (after global routing)
   [INFO RSZ-0032] Inserted 86 hold buffers.
   detailed routing: 11,558, 1,412, 975, 26, 14, 8, 0 violations (82 minutes)
   [INFO FLW-0991] ECO before: 0 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 4 slew violations.               (with the round's tenth of margin)
   [INFO RSZ-0038] Inserted 9 buffers in 4 nets.
   [INFO FLW-0992] ECO: 9 cells added, 13 nets to route again.
   ECO routing: 636, 530, 527, 12, 0 violations; 0 antenna violations

.. image:: pictures/channel_final_6.png
   :width: 50%

The whole ``signoff run signoff/scmp_channel.toml -j 5 --record`` (11:42 to 12:28,
five pinned cores, while the top was placed):

.. code-block:: text

   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.00197 ns, g_layer[1].u_layer.column_first[0][1]$_DFF_P_/QN to
              g_layer[1].u_layer.colour[7]$_SDFF_PN0_/D; 1 of 13416 endpoints miss
   FAIL  rtl          4 of 5 items passed
         fail registers: 308 of 6698 registers' next states differ from the RTL:
              g_layer[0].u_layer.back_row[0], ...
         note: 4 registers of the final netlist have no partner: g_layer[0].u_layer.load_state[2],
              g_layer[0].u_layer.load_state[3], g_layer[1].u_layer.load_state[2], g_layer[1].u_layer.load_state[3]
   PASS  electrical, clocks, drc, lvs, ir, power, gatesim (24 of 24), equiv, crossings, mutants, ...
   figures: synth_cells=28763 cell_area_um2=5112.7 wire_length_um=1.7957e+05 power_mw=8.0207
            setup_slack_ns=-0.00197 hold_slack_ns=0.003566
   SIGNOFF FAIL scmp_channel (not signed off): 24 passed; failed: rtl, slack

Diagnosis:

- Setup: the path ends through ``fanout4104``, a BUFx2 (SLVT) that fanout repair
  gave 32 loads, at 156 ps of slew. The capture flop's leaf
  (clkbuf_leaf_42) also arrives 35 ps before the launch flop's (clkbuf_leaf_68),
  with 20.5 ps given back as clock reconvergence pessimism. The ECO round of the chain repairs only slew and capacitance, so
  nothing after global routing resizes that buffer. Next: setup repair with a few
  ps of margin in the partition's ECO round.
- rtl: synthesis wrote each layer's two-bit ``load_state`` machine as four one-hot
  bits (``load_state[0]`` to ``[3]`` in build/channel/synth/1_synth.v), and the
  check then cannot pair the back-buffer rows that it decodes. equiv, gatesim and
  the bench pass on the same netlist. channel-final-4's run passed this check with
  the same RTL and synthesis script; why the encoding differs is not yet read.
- Hold rose from +2.5 to +3.6 ps only: the worst hold is a scan hop at FF
  (u_pixel_fifo.entries[6][15] to entries[0][28]/SI), which the flow's session of
  both corners had repaired to its 12 ps margin; why sign-off reads 8 ps less there
  is not yet read. The lane window's output hold is +11.5 ps at SS and +20.8 ps at FF;
  core_clk's port-register skew 23.1 ps (limit 44.4), clock-pin slew 24.1 ps at TT
  (limit 60), drop 0.45% on VDD and 0.41% on VSS (limit 0.5%).

The own checks of the partition alone on channel-final-6 (12:30): the scan flush of
its three chains passes (6,211 shift cycles) and the floorplan check passes (17 of
17).

The partition's signed-off result of the second pass (channel-final-5) is gone with
the old machine; channel-final-6, which replaces it, is not signed off.

top-final-4 (laid out on the stand-in)
--------------------------------------

``make top-final TOP_CPUS=0-9`` (ten threads on ten pinned cores) on channel-final-6's
views, with the top's flow of 46d2ead and 540275b (the same as top-final-3's) and RTL
of 65522db; the top's synthesis ran first (08:04), while the partition was built.
Floorplan and placement 11:42 to 11:54, the tree to 12:04, global routing to 13:25,
detailed routing 13:25 to 15:06, final stage and GDS to 15:17. The previous session's
record had ended at the router's third pass; the run went on to its end.

.. code-block:: text

   [INFO FLW-0995] 27 clock buffers for 91 loads over 50 ps.    (top-final-3: 34 for 122)
   [INFO RSZ-0032] Inserted 7859 hold buffers.                  (tree stage; 7,713)
   global route: 15 extra iterations, then 0 overflow on M2 to M7, 943,627 um (921,087)
   [INFO RSZ-0038] Inserted 2162 buffers in 904 nets.           (after global routing; 1,886 in 789)
   setup after repair: -78.5 ps at u_channel3/scan_in[0], 4 endpoints (-56.1 ps, 2)
   [INFO RSZ-0032] Inserted 1027 hold buffers.                  (826)
   detailed routing: 16,231, 2,067, 1,194, 15, 2, 1, 1, 0 violations (101 minutes)
   [INFO ANT-0002] Found 0 net violations.

.. image:: pictures/top_final_4.png
   :width: 90%

The whole ``signoff run signoff/scmp_top.toml -j 8 --record`` (16:25 to 17:45, eight
pinned cores):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0, u_channel*/scan_in* = 0
         note: nothing fails under the pending row scmp_top:equiv in signoff 1.6d: remove the row if its fault is mended
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 24 pins over; worst hold10905/A 0.4017 ns (at most 0.32), hold10575/A 0.3847 ns
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.068036 ns, cmp_data[95] to u_memory_path.u_intake.beat_data[95]$_DFFE_PP_/D;
              4 of 20544 endpoints miss, by 0.1628 ns in all
   FAIL  lvs          5 of 7 items passed
         fail shorts: 37 shorts: VDD to VSS, g_channel[1].u_link.link_bg_data[157] to ... and 32 more
         fail opens: 376 of 52108 nets open: station_out_valid (u_channel0/ring_in_valid with no placed
              shape does not reach _29085_/Y), ... and 371 more
   OPEN  clocks       39 of 40 items passed
         fail port_skew/func/SS/core_clk: 0.046524 ns (at most 0.0444),
              u_memory_path.u_refetch.u_reader.queue_channel[6]$_DFFE_PP_/CLK at 0.5874, mean 0.5409; 1 of 897
         pass slew/func/TT: 48.465 ps (at most 60)
   FAIL  macros       18 of 19 items passed
         fail lef/scmp_channel: 118 differences from the LEF that the layout was made with: the size,
              the obstructions on M1, ... and 113 more
   FAIL  ir           2 of 3 items passed
         pass drop/VSS: 1.3923 % (at most 2.5); pass drop/VDD: 1.0003 %
         fail pending/*: nothing fails under the pending row scmp_top:ir: remove the row
   PASS  rtl          7 of 7 items passed
         note: nothing fails under the pending row scmp_top:rtl in signoff 1.6d: remove the row if its fault is mended
   PASS  gatesim      24 of 24 items passed
   FAIL  drc          3 of 6 items passed
         fail rule/M6.AUX.3: 47 of 'M6 may not bend' at (176.71, 132.59) in scmp_top, ... ; stock blocks have none
         fail rule/M6.S.2: 2 at (360.85, 132.58); fail rule/V4.S.1-2-3: 1 at (155.58, 132.13)
   PASS  mutants      2 of 2 items passed
   FAIL  levels       0 of 1 items passed (build/signoff/scmp_channel/report.json says FAIL)
   figures: cell_area_um2=7288.3 wire_length_um=8.4925e+05 power_mw=162.76 setup_slack_ns=-0.068036
            hold_slack_ns=0.000476
   SIGNOFF FAIL scmp_top (not signed off): 21 passed; failed: macros, ir, drc, lvs, levels;
                open: slack, clocks, electrical

Diagnosis:

- macros, lvs and drc have one cause: the top was laid out on the stand-in abstract
  of the partition (build/top/partition, 100.17 x 83.70 um, pins 0.144 um off the
  abstract's), not on channel-final-6's (100.17 x 83.43 um). The flow's floorplan
  reads its masters from the synthesis database (1_synth.odb), which the flow writes
  at synthesis with the LEFs it finds then. The top's synthesis ran before the
  partition had an abstract, so the stand-in went into the database and on through
  every stage, although the floorplan's key held the real abstract. The shorts and
  bends sit on the partitions' south edge (y = 132.05 um up), and the opens at their
  pins. Fix (5a72cc7): the top's floorplan stage writes the synthesis database
  again from the netlist with the abstract, and stops when no abstract exists unless
  TOP_ALLOW_STANDIN=1 is given.
- ir passes (1.39% on VSS, 1.00% on VDD against 2.5%): the grid's feed of the first
  row above each SRAM and the tree's own slew buffers took the drop from top-final-1's
  3.21%. equiv and rtl pass in a whole run for the first time, so their tool rows go
  once a run on a correct layout reads the same.
- The four setup misses and 22 of the 24 slew pins are one structure: hold repair
  put chains of BUFx2 hold buffers ahead of the input buffers of cmp_data[76], [85],
  [95] and others; the first (hold16675) drives 38 fF of wire at 316 ps of slew, and
  the next one then takes 197 ps. Hold itself is met (+0.5 ps). The ECO round
  (top-eco, repair of slew, then setup) is the stage built for this.
- The port-register skew on core_clk is 2.1 ps over, on one of 897 registers;
  clock-pin slew at TT is 48.5 ps, within 60 (top-final-1: 199.8).

The figures of this run stand in runs/signoff.csv (its --record). They rest on a
layout made on the wrong partition abstract, and are kept only as this run's record.

channel-final-7
---------------

The partition rebuilt from synthesis with the flow of 5a72cc7 and 6c5e847 (RTL of
65522db), in a second checkout with its own build folder, so that the top could go on
at the same time on channel-final-6's views:
``make channel-abstract CHANNEL_CPUS=8-14 CHANNEL_THREADS=7`` (seven threads on seven
pinned cores), 16:26 to 19:48. Three changes against channel-final-6, each from its
sign-off run:

- synthesis with ``-nofsm``, so that the layers' two-bit ``load_state`` stays two
  bits (the final netlist has ``load_state[0]`` and ``[1]`` only) and the rtl check
  can pair it;
- the ECO round repairs setup to 5 ps and hold to 10 ps as well as slew, for the
  -1.97 ps endpoint behind a BUFx2 of 32 loads;
- the ECO session leaves the lane out of its setup and hold repair
  (flow/channel/eco_pre.tcl): the repair after global routing read -122 ps at
  lane_pixel[10] in its session of both corners, a figure that mixes the corners in
  the forwarded clock's latency. The make was restarted once, at 18:32, after
  detailed routing, so that the ECO stage read this file; the stages before it kept
  their keys and were not run again.

.. code-block:: text

   [INFO RSZ-0032] Inserted 1752 hold buffers.            (tree stage, 12 ps margin; channel-final-6: 1,696)
   [INFO FLW-0963] fwd_clk delay cells HB1xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL, worst lane slack 7.8 ps over both corners.
   [INFO RSZ-0038] Inserted 471 buffers in 270 nets.      (after global routing; 505 in 271)
   [INFO RSZ-0032] Inserted 90 hold buffers.
   [INFO GRT-0018] Total wirelength: 226182 um
   detailed routing: 12,153, 1,435, 1,067, 23, 0 violations (89 minutes)
   [INFO FLW-0990] ECO before slow: worst setup 3.648221 ps, worst hold 24.885038 ps
   [INFO FLW-0990] ECO before fast: worst setup 67.191727 ps, worst hold 3.060968 ps
   [INFO FLW-0991] ECO before: 0 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 31 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0992] ECO: 6 cells added, 14 nets to route again.
   ECO routing: 502, 476, 476, 2, 0 violations

.. image:: pictures/channel_final_7.png
   :width: 50%

The first whole ``signoff run signoff/scmp_channel.toml -j 7 --record`` (20:05 to
20:53, seven pinned cores) ran with the pending rows of channel-final-6 still listed:

.. code-block:: text

   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row scmp_channel:slack: remove the row
   FAIL  rtl          6 of 7 items passed
         fail pending/*: nothing fails under the pending row scmp_channel:rtl: remove the row
         note: not a full proof: 29 of 20182 compare points rest on 20000 random cycles
   PASS  lvs, drc, electrical, clocks, ir, power, gatesim (24 of 24), equiv, crossings, mutants, ...
   figures: synth_cells=28919 cell_area_um2=5125.7 wire_length_um=1.7686e+05 power_mw=7.9454
            setup_slack_ns=0.005009 hold_slack_ns=0.00312 clock_skew_ns=0.040061
            port_skew_ns=0.02212 clock_slew_ps=28.58 ir_drop_pct=0.40486
   SIGNOFF FAIL scmp_channel (not signed off): 24 passed; failed: rtl, slack

Both checks failed only on their stale rows: setup is +5.0 ps at SS func (-1.97 ps
before), and the rtl check pairs every register. Hold is +3.1 ps at FF: the ECO round
could not lift the 31 endpoints under 10 ps to its margin and added only 6 buffers.
The two rows were removed and the whole run started again (below).

The second whole run, with the two rows removed (20:56 to 21:35, seven pinned cores):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       22 of 22 items passed
   PASS  rtl          6 of 6 items passed
         note: not a full proof: 29 of 20182 compare points rest on 20000 random cycles
   PASS  lvs, drc, ir, power, gatesim, equiv, crossings, coverage, bench, mutants, ...
   SIGNOFF PASS scmp_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
                levels, goals, faults, record

Its figures stand in runs/signoff.csv: setup +5.0 ps at SS func, hold +3.1 ps at FF,
core clock insertion 261.0 ps and skew 40.1 ps, port-register skew 22.1 ps, clock-pin
slew 28.6 ps at TT, IR drop 0.40%, 7.95 mW, 5,125.7 um2 of cells, 176,860 um of wire.

One side effect was read afterwards: the partition's floorplan takes its outline from
the synthesized area at 58% (flow/channel/floorplan.py), and the 156 cells that
``-nofsm`` adds (28,919 against 28,763) took the die one row taller, to
100.17 x 83.70 um, against the 100.17 x 83.43 um declared at the RTL freeze. The
top is built on channel-final-6's views (83.43 um), so channel-final-7 is not yet the
partition of a top build. Next: hold the partition's outline at the frozen figure in
the flow, rebuild it, and build the top on its views.

top-final-5
-----------

The top rebuilt from synthesis with the flow of 5a72cc7 (the floorplan writes the
synthesis database again with the partition's abstract) on channel-final-6's views
(100.17 x 83.43 um), with ``TOP_CPUS=0-7 TOP_THREADS=8``, while channel-final-7 was
built in the second checkout. Figures as the flow's logs printed them:

.. code-block:: text

   tree stage: 25 clock buffers for 83 loads; 7,702 hold buffers
   global route: 937,021 um; repair 2,086 buffers in 880 nets, 1,003 hold buffers
   setup after repair: -19.3 ps at u_channel3/scan_in[0] (1 endpoint); hold +15.0 ps
   detailed routing: 15,584, 1,975, 1,239, 26, 5, 4, 4, 0 violations (165 minutes)
   final stage and GDS: 22:23

.. image:: pictures/top_final_5.png
   :width: 90%

Its whole ``signoff run signoff/scmp_top.toml -j 11 --record`` started at 22:23. The
machine was shut down at about 23:00, before the run had ended, and its report, the
databases and the logs went with it; nothing of it reached runs/signoff.csv. What the
run had printed by then:

- lock, placement, size, structure, design, crossings, grid, equiv, parasitics,
  corners and bench passed; **lvs passed 7 of 7** (top-final-4, laid out on the
  stand-in: 37 shorts and 376 opens), so the floorplan's rewrite of the synthesis
  database (5a72cc7) mends the layout's partition. macros and drc had not printed.
- slack OPEN: setup -15.5 ps at SS func on 2 endpoints, from
  ``g_channel[2].u_signature_table.read_phase`` to ``reference_response_crc[29]``.
  top-final-4's four input misses behind hold-buffer chains (-68.0 ps) are gone.
- electrical OPEN: 21 pins over the 0.32 ns slew limit at SS, worst ``place8593/A``
  at 0.5547 ns, a placement repair buffer whose net drives the scan-enable pins of
  channel 2's signature-table ``held_data`` flops.
- clocks, ir, power, gatesim, rtl, drc, macros, mutants and levels had not printed.

The own checks started on the same final netlists at 22:23 in three lanes. The scan
lane ended before the stop: scan flush of the partition and of the top's chains
(748 s), the broken chain, the four-state run and its closed-gates twin, and the top's
floorplan check and its broken twin all passed. The timing lane (flat timing, clock
tree, lane window and their broken twins) and the power lane (standby power, SLVT
share and their broken twins) had not ended, and their results are lost.

What follows: the partition's outline is now held at the frozen figure (84d5a33), so
channel-final-8 is built from synthesis on a new machine, and the top on its views.

channel-final-8
---------------

The partition rebuilt from synthesis on a new machine with the flow of 84d5a33, which
holds its outline at the frozen 301 rows (100.17 x 83.43 um) instead of taking the
height from the synthesized area (RTL of 65522db):
``make channel-abstract CHANNEL_CPUS=0-10 CHANNEL_THREADS=11``, 23:19 to 00:35.
Synthesis gave the 28,919 cells of channel-final-7; on the frozen outline they fill
58.1% of the core (floorplan.py), against 58% on channel-final-7's taller one.

.. code-block:: text

   floorplan: core 98.010 x 81.270 um at 58.1%, die 100.170 x 83.430 um
   [INFO RSZ-0032] Inserted 1653 hold buffers.            (tree stage; channel-final-7: 1,752)
   [INFO FLW-0963] fwd_clk delay cells HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L, worst lane slack 14.0 ps over both corners.
   [INFO GRT-0018] Total wirelength: 225921 um
   [INFO RSZ-0038] Inserted 475 buffers in 262 nets.      (after global routing; 471 in 270)
   [INFO RSZ-0032] Inserted 80 hold buffers.
   detailed routing: 11,364, 1,393, 929, 23, 4, 4, 0 violations (40 minutes, eleven threads)
   [INFO FLW-0990] ECO before slow: worst setup 1.07786 ps, worst hold 25.419792 ps
   [INFO FLW-0990] ECO before fast: worst setup 68.304474 ps, worst hold 2.786438 ps
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   [INFO FLW-0992] ECO: 12 cells added, 32 nets to route again.
   ECO routing: 655, 541, 533, 5, 0 violations

.. image:: pictures/channel_final_8.png
   :width: 50%

The whole ``signoff run signoff/scmp_channel.toml -j 3 --record`` (00:41 to 01:29,
three pinned cores, while the top was built on the other twelve):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
         port_skew/func/SS/core_clk: 0.022727 ns (at most 0.0444); slew/func/TT: 23.886 ps (at most 60)
   PASS  ir           2 of 2 items passed
         drop/VSS: 0.41543 % (at most 0.5); drop/VDD: 0.389 %
   PASS  rtl          6 of 6 items passed
   PASS  lvs, drc, power, gatesim (24 of 24), equiv, crossings, coverage, bench, mutants, ...
   figures: synth_cells=28919 die_area_um2=8357.2 cell_area_um2=5118.2 wire_length_um=1.7648e+05
            power_mw=7.9807 setup_slack_ns=0.008463 hold_slack_ns=0.003907
   SIGNOFF PASS scmp_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
                levels, goals, faults, record

Setup +8.5 ps at SS and hold +3.9 ps at FF over every corner and mode; core clock
arrival 250.8 ps at SS and skew 46.4 ps, port-register skew 22.7 ps, clock-pin slew
23.9 ps at TT; IR drop 0.42%; 7.98 mW; 5,118.2 um2 of cells; 176,479 um of wire. Its
rows stand in runs/signoff.csv. The own floorplan check passes on its placement with
the outline read against the frozen figure (18 of 18), and its broken twin fails on
the outline. This is the partition under top-final-6.

top-final-6
-----------

The top rebuilt from synthesis on channel-final-8's views (flow of 84d5a33, RTL of
65522db), ``make top-final TOP_CPUS=0-11 TOP_THREADS=12``, from 00:41.

First start, stopped in global routing. The tree stage took 28 clock buffers for
118 loads and 5,163 hold buffers. After global routing, repair_design took
1,390 s (2,174 buffers in 930 nets), and hold repair then found 1,080
endpoints, the worst ``u_channel3/ring_in_sop`` at -105.9 ps, and moved it by
0.4 ps in its first 20 rounds (22 buffers, about 15 minutes). The run was stopped
at 01:49. A probe in a session of its own with only the fast corner loaded, on the
tree stage's database (not committed; its reports were read):

.. code-block:: text

   placement estimate:  clkbuf_leaf_0_ring_clk/Y -> u_channel3/ring_clk  slew 267.4 ps, wire 88.7 ps;  hold +50.9 ps
   global routing:      clkbuf_leaf_0_ring_clk/Y -> u_channel3/ring_clk  slew 766.8 ps, wire 254.7 ps; hold -107.7 ps
   u_channel1/ring_clk net clknet_leaf_0_ring_clk driver clkbuf_leaf_0_ring_clk at 217.5 163.6, pin at 116.4 179.3
   u_channel3/ring_clk net clknet_leaf_0_ring_clk driver clkbuf_leaf_0_ring_clk at 217.5 163.6, pin at 332.8 179.3

Diagnosis: the tree builder put one ring_clk leaf in the gap between u_channel1 and
u_channel2 and gave it the ring_clk pins of u_channel1 and u_channel3, which sit on
the partitions' west edges, 115 um away on either side. The partitions block M1 to
M6, and M7 runs north-south, so no wire can cross a partition: the route goes down
the gap, along the rows south of the partition row and up the other gap, while the
tree builder and the placement estimate take the straight line. u_channel3's clock
then came 166 ps later than the tree had balanced it for, against u_channel2's,
whose pin the same leaf reaches through two delay buffers in its own gap, and the
ring's data from u_channel2 into u_channel3 missed hold by about 108 ps.

Fix (2cdd0dd): the tree stage puts a clock buffer at the south mouth of the gap
beside each partition clock pin whose driver stands in another gap
(flow/top/clock_slew.tcl, partition_clock_buffers), ahead of the repair after the
tree, so that the long wire runs where the estimate assumes it does. On the same
database the probe then read the ring's hold at +110.8 ps into u_channel2 and
+41.2 ps into u_channel3 at the placement estimate.

Second start, from the tree stage (01:50):

.. code-block:: text

   [INFO FLW-0996] Partition clock pin u_channel1/ring_clk: driver clkbuf_leaf_0_ring_clk at 218.7 163.8, buffer at the gap's mouth 112.2 129.3.
   [INFO FLW-0996] Partition clock pin u_channel3/ring_clk: driver clkbuf_leaf_0_ring_clk at 218.7 163.8, buffer at the gap's mouth 328.6 129.3.
   [INFO FLW-0995] 30 clock buffers for 120 loads over 50 ps.
   [INFO RSZ-0032] Inserted 5163 hold buffers.
   [INFO GRT-0018] Total wirelength: 938440 um
   [INFO RSZ-0038] Inserted 2119 buffers in 899 nets.      (1,253 s)
   [INFO RSZ-0046] Found 867 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 868 hold buffers.               (547 s for setup and hold)
   global route: worst setup +6.85 ps (margin 15), hold +15.0 ps; 37 minutes

Global routing took 37 minutes, against 80 in top-final-5, and its hold repair no
longer stalls. The slew step also put a buffer ahead of each of the two new gap
buffers, at the same place (two of its 30): harmless, but a buffer's delay that
the next flow change can leave out.

.. code-block:: text

   detailed routing: 15,784, 1,921, 1,404, 37, 2, 2, 0 violations (52 minutes, twelve threads)
   [INFO ANT-0002] Found 0 net violations.
   final stage (flow's own report): worst setup +0.44 ps, 18 slew violations, worst place8252/A 547.55 ps
   final stage and GDS: 03:30

.. image:: pictures/top_final_6.png
   :width: 90%

The whole ``signoff run signoff/scmp_top.toml -j 10 --record`` (03:40 to 04:21, ten
pinned cores), with the partition's report of channel-final-8 (SIGNOFF PASS):

.. code-block:: text

   PASS  lvs          7 of 7 items passed         (0 shorts, 0 of 51540 nets open)
   PASS  drc          3 of 3 items passed         (258 rules on 207 of 1,035 windows)
   PASS  macros       19 of 19 items passed       (lef/scmp_channel: 0 differences from the LEF that the layout was made with)
   PASS  ir           2 of 2 items passed         (drop/VSS 1.5217 %, drop/VDD 1.2353 %, at most 2.5)
   PASS  equiv, rtl, gatesim (24 of 24), power (162.6 mW), crossings, routing, grid, mutants, bench, ...
   OPEN  slack        40 of 42 items passed
         pass setup/func/SS: 0.000444 ns, u_memory_path.u_writer.check_pending[0] to u_memory_path.u_writer.axi_wdata[91]
         fail hold/func/FF: -0.006221 ns, scan_in[4] to u_memory_path.u_intake.u_crc.data_term[18]$_DFF_P_/SI;
              3 of 20160 endpoints miss, by 0.009051 ns in all (shift/FF the same)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 18 pins over; worst place8252/A 0.5475 ns (at most 0.32),
              g_channel[0].u_link.link_bg_data[7]$_DFFE_PP_/SE 0.3274 ns; TT and FF: 1 pin (place8252/A)
   OPEN  clocks       35 of 40 items passed
         fail port_skew/func/SS/core_clk: 0.088026 ns (at most 0.0444), u_memory_path.u_refetch.u_reader.beat_data[236]
              at 0.6221, mean 0.5341; 68 of 897 port registers over (TT 67, FF 67)
         fail slew/func/TT: 107.63 ps (at most 60), u_memory_path.g_channel[2].u_signature_table.pending_tile[1]/CLK;
              16 of 8475 pins over
   FAIL  levels       1 of 2 items passed
         pass scmp_channel: build/signoff/scmp_channel/report.json says PASS
         fail pending/*: nothing fails under the pending row scmp_top:levels: remove the row
   figures: synth_cells=34828 cell_area_um2=7250.9 wire_length_um=8.5029e+05 power_mw=162.63
            setup_slack_ns=0.000444 hold_slack_ns=-0.006221
   SIGNOFF FAIL scmp_top (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical

It is the top's first whole run on a correct layout since top-final-1: lvs, drc and
macros pass on the partition's real abstract, setup is met at every corner and mode
(+0.4 ps; top-final-4: -68.0 ps, top-final-5: -15.5 ps), and levels fails only on its
stale row, since the partition under it is signed off. Its figures stand in
runs/signoff.csv. What stays open, each a pending row:

- hold -6.2 ps at FF on the scan input of chain 4 into the intake's first CRC term
  (an input port path) and two others;
- 18 slew pins: place8252/A at 0.5475 ns, a BUFx3 whose net runs 241 um to the
  write-data pin wd_in[67] of two prefetch SRAMs (g_channel[1] and [2]) and on to
  place8252, at y = 59.6 um along the SRAMs' pin edge; and 17 scan-enable pins of
  channel 0's link registers just over 0.32 ns;
- the core clock's port-register skew (88 ps against 44.4, 68 registers, the
  re-fetch reader's beat_data the latest) and 16 clock pins over 60 ps at TT (the
  signature tables' registers): both worse than top-final-4's 46.5 ps and 48.5 ps.

The top's ECO round (``make top-eco``) was started on this database at 03:48 on four
cores: on its own extraction it read setup +0.44 ps (SS) and hold -1.50 ps (FF), 18
slew pins, and added 43 buffers in 28 nets for slew, resized 3 cells for setup and
put 3 hold buffers in (46 cells, 80 nets to route again). It was stopped in its
routing at 04:15 with the machine's memory at 41 of 47 GB (the router at 26.7 GB
beside the sign-off run and the own checks), so that the sign-off run could end.
It was started again at 04:23 on eleven cores, with the same repair, and its
detailed routing did not converge: 1,431, 890, 2,321 and 1,780 violations in its
first four passes (about 20 minutes a pass), the last mostly metal spacing on M2
(1,200) and M1 (496), with 6 shorts. It was stopped at 05:41, and no database of it
is kept; top-final-6 stays the top's final database. top-final-2's ECO routing had
also ended on spacing misses against the rails (703, at clock nets carrying the
tree's non-default rule) and on shorts in the SRAM pin channels; which nets these
are in this run is not yet read.

A read of the port-register skew on the final database (a probe session with the
slow corner only and the flow's SPEF, not committed): the capture clock of
``u_memory_path.u_refetch.u_reader.beat_data[236]`` runs from
``clkbuf_4_13__f_shared_clock_regs`` through ``clkslew_buf_139800``, a BUFx12f that
the tree stage's slew step put in for nine far leaf buffers, at 77.8 ps (23.1 fF),
and then ``clkbuf_leaf_86_shared_clock_regs``; the register's clock arrives at
578.8 ps at SS, against the port registers' mean of 534 ps. The slew step thus
trades the clock-pin slew of that branch (top-final-1: 170 ps at those leaf
buffers) for 78 ps of delay on it, and the port registers under it miss the skew
limit. The tree stage's slew step is where the next pass starts on the clocks row.

The own checks on top-final-6 and channel-final-8 (final netlists, started 03:40 in
three lanes):

- scan flush of the partition and of the top's chains, the broken chain, the
  four-state run and its closed-gates twin, both floorplan checks and their broken
  twins: pass;
- flat timing: fails. Setup passes flat at every corner and mode (+0.4 ps at the
  top, +5.4 to +8.5 ps in the partitions); hold at FF is -14.6 ps flat at the top
  (scan_in[4] into the intake's data_term[18], as sign-off's -6.2 ps; -6.9 ps for
  the top alone on the partition's views) and +3.9 ps in the partitions. Its broken
  twin fails as it should;
- flat clock tree: fails. Core clock 665.5 ps of insertion at SS (limit 600) and
  158.0 ps of skew (limit 100; the re-fetch reader's decoder registers latest at
  665.5 ps, u_channel1's tile CRC registers earliest at 507.5 ps), 112.0 ps of skew
  at FF; pixel clocks 0 and 1 over the skew limit (108.4 and 124.6 ps at SS, the
  pixel reset synchronizers latest at 353 and 369 ps against the lanes' 245 ps);
  pixel clocks 2 and 3 pass. Its broken twin fails as it should;
- flat lane window: passes, -43.0 to +39.3 ps at SS and -26.8 to +20.3 ps at FF
  (limit 75);
- standby power: passes, 2.0878 mW of standard-cell power in standby against
  48.4943 mW in the workload, 0.0431 (limit 0.15); SLVT share: passes, 6.47% of
  cells (limit 25%); both broken twins fail as they should.
