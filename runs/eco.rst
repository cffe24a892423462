ECO rounds on the routed databases
==================================

An ECO round (flow/common/eco.tcl) reads a level's routed database, times both
corners on its own extraction, makes the level's edits and repairs, legalizes only
the cells it added, resized or moved, routes again the nets whose pins changed,
and hands the result to the flow's final stage in the flow variant ``eco``. The
extraction runs in a session of its own (see channel-eco-1 below). Its first
figures equal sign-off's on the same database, which is what the round is for:

.. code-block:: text

   top-final-1, sign-off            setup -0.018013 ns at SS, hold -10.6 ps at FF, 39 pins over the slew limit
   [INFO FLW-0990] ECO before slow: worst setup -18.012592 ps, worst hold 6.440182 ps
   [INFO FLW-0990] ECO before fast: worst setup 134.960648 ps, worst hold -10.593443 ps
   [INFO FLW-0991] ECO before: 39 slew and 0 capacitance violations

   channel-final-4, sign-off        9 pins over, worst _39482_/B 0.3248 ns
   ECO before slow                  _39482_/B  320.00  324.76  -4.76 (VIOLATED), 9 slew violations

channel-eco-1, a trial on channel-final-4 (not kept)
----------------------------------------------------

Flow of this commit's working tree (eco.tcl with slew repair only), eight threads on
eight pinned cores, 22:56 to 23:33.

- The first attempt extracted in the same session as the routing. The detailed
  router then reported ``checkConnectivity break`` on most nets and stopped with a
  segmentation fault after a 0th pass with 1,040,097 violations: extraction rewrites
  the wires it reads. Extraction now runs in a session of its own and writes the
  SPEF that the round reads for both corners.
- The second attempt repaired the one slow net of channel-final-4 and two more
  (``RSZ-0038 Inserted 7 buffers in 3 nets``, 10 nets to route again), and routed to
  0 violations (607, 522, 522, 0) with no antenna violation. The router, though,
  took every net (track assignment of 133,646 vertical and 98,570 horizontal wires,
  as in the first routing), so the partition's wires changed everywhere and its
  views moved by up to 1 ps (the slow view's first arc 120.70 to 121.03 ps).
- The top's tree is balanced to those views, and its stage key holds them, so
  taking this partition would have rebuilt the top from its tree. It was set aside
  for this pass: the partition stays channel-final-4, whose one slow net stays a
  pending row, and its ECO goes first in the next pass that rebuilds the top's tree.

top-final-2, an ECO round on top-final-1
----------------------------------------

The reads behind the top's edits, each on top-final-1's database with sign-off's SPEF
at SS in a session of our own:

- Port-register skew (76 ps against 44.4). Grouping core_clk's 7,667 register clock
  pins by their leaf net shows eleven leaves of ``shared_clock_regs``, at x 243 to 282
  and y 67 to 95, clocked 50 to 78 ps after the mean of 528 ps (latest
  ``clknet_leaf_77``, 601 to 606 ps); every other leaf lies within 55 ps. Their
  driver, ``clkbuf_4_13__f_shared_clock_regs``, stands at (285, 32), 50 um south of
  them, on 115 um of M4 and M5 with 41.6 fF: its leaf buffers see 170 ps of input
  slew, and ``clkbuf_leaf_77`` then takes 93 ps to drive 16.5 fF (47 ps for a leaf
  with a near driver).
- Clock-pin slew (199.8 ps at TT on 18 pins). ``clkbuf_1_1__f_pix_clk1_regs`` drives
  the pixel reset synchronizers of channel 1 over 175 um of wire with five loads; the
  other pins over the limit are the ring clock pin of u_channel3 (231 ps), a few
  SRAM clock pins hung on register leaves and registers at the far ends of leaves.
- IR drop (3.21% against the top's 2.5% share). Every cell over 2.5% of drop stands
  in one row, y = 86.13 um, x = 300 to 314 um, the first row above the signature
  table's SRAM of channel 2 (top edge 85.10 um). The standard-cell grid's M5 straps
  start at 86.65 um, so that row's VDD rail is fed only where it leaves the SRAM's
  span, 33 um apart. Three clock buffers drew 69 of the row's 76 uW
  (``delaybuf_46_core_clk`` 36.0, ``clkbuf_leaf_10_shared_clock`` 18.7,
  ``delaybuf_45_core_clk`` 14.6).
- Setup (-18.0 ps). ``u_memory_path.u_intake.phase[0]`` fans out through an
  inverter and two BUFx2 of 32 loads (164 ps and 130 ps of slew) into the intake's CRC
  terms, which sit on the late leaves above: the late clock was hiding part of the
  path, so making those leaves earlier costs setup there.

The round (flow of de43e96, ten threads on ten pinned cores, from 00:13):

.. code-block:: text

   [INFO FLW-0995] 37 clock buffers for 91 loads over 55 ps.
   [INFO FLW-0997] 17 clock cells moved off the rows above SRAMs.
   [INFO RSZ-0038] Inserted 43 buffers in 44 nets.
   WNS before setup repair -53.587 ps, after +7.708 ps (11 endpoints; new nets without parasitics)
   Found 532 endpoints with hold violations, WNS -20.894 ps; final +8.015 ps
   [INFO RSZ-0032] Inserted 564 hold buffers.
   [INFO FLW-0992] ECO: 645 cells added, 1305 nets to route again.

The first run of the round (from 23:00) stopped in the router's 2nd pass with
DRT-1231 on ``u_memory_path.u_refetch.u_scheduler.position_tile[32]/D``, a pin whose
net the round had not touched. That pin is now listed in
flow/top/eco_reroute_pins.txt, whose nets lose their wires before routing, and the
round routes again, net by net, after any further DRT-1231. In the second run the
router also took every net (0th pass 3,945 violations, 1st 1,043), and stopped once
more on ``u_ring_station.u_node.write_data[20]/SE``; the round took that net's wires
off and routed again.

The round ended at 01:47 and the flow's final stage wrote top-final-2's GDS at 01:56,
but the router had not converged. Its first attempt in that run read 3,945 and 1,043
violations and stopped on DRT-1231; the second read 4,972, 2,061 and 2,015, then
1,021 and 1,020 in every pass to the 64th, with no antenna violation. Its report
(eco_route_drc.rpt) reads:

.. code-block:: text

   Metal Spacing           841   (703 of them against VDD or VSS, on M1 and M2, at the
                                  pins of clock nets such as delaynet_19_ring_clk and
                                  clknet_0__29012_; 745 in the logic band)
   Short                    96   (60 in the SRAM band, on M2, between SRAM write data
                                  and the round's new hold-buffer nets)
   Lef58EolKeepOut          51, Lef58CutSpacingTable 17, Lef58SpacingEndOfLine 12, Cut Short 3

.. image:: pictures/top_final_2.png
   :width: 70%

Sign-off's timing, clock, electrical and drop checks on top-final-2
(``signoff run --only slack,clocks,electrical,ir -j10`` with its files in a folder of
their own, 02:17 to 02:40) show what the edits did, router misses aside:

.. code-block:: text

   PASS  ir           VDD 1.3291 % (at most 2.5), 9.3 mV at clkbuf_leaf_78_shared_clock_regs (265.032, 86.13)
                      VSS 1.4411 %, 10.1 mV at clkbuf_4_13__f_shared_clock_regs (284.31, 31.86)
   FAIL  clocks       slew/func/TT: 62.583 ps (at most 60), ...g_channel[0].u_signature_table.pending_last/CLK; 1 of 8475 pins over
                      port_skew/func/SS/core_clk: 0.06923 ns (at most 0.0444), ...u_reader.beat_data[218]/CLK at 0.6006, mean 0.5314; 66 of 897 over
   FAIL  slack        setup/func/SS: -0.003549 ns, g_channel[3].u_link.line[1] to g_channel[3].u_link.bg_credits[2]; 1 of 20544 endpoints
                      hold/func/FF: -0.045678 ns, u_ring_station.u_node.out_data[0] to u_channel0/ring_in_data[0]; 12 of 20160 endpoints
   FAIL  electrical   slew/func/SS: 3 pins over; worst place8213/A 0.3785 ns, output902/Y 0.3239 ns

- The drop falls from 3.21% to 1.33% on VDD: the supply diagnosis holds.
- Clock-pin slew falls from 18 pins to 1 (62.6 ps).
- Port-register skew moves only from 76 to 69 ps: the buffers under
  ``clkbuf_4_13__f`` add a stage of their own, and the late leaves stay late. Their
  driver's place, not the leaves' slew, is what to change.
- The new hold misses are the ring's paths into u_channel0: the round's buffer at the
  partitions' ``ring_clk`` pins (231 ps of slew before) delays the partition's ring
  clock. The round timed the nets it added without parasitics (``EST-0027 no
  estimated parasitics``), so its hold repair saw less of that delay; why these
  paths were left is not yet read further.
- ``place8213/A`` (a long wire buffered by the routing stage) was not repaired by the
  round's slew repair; the reason is not yet read.

A layout with shorts is no step towards sign-off, so top-final-2 is not kept: the
top's final stage reads the routed database again (top-final-1), and ``top-eco``
stays a stage of its own outside that chain until its routing is clean. What the
round did read and what it left:

- The router retook every net in each attempt, as in the partition's trial, and an
  attempt costs 50 minutes at ten threads; two of the three stopped on DRT-1231 at
  pins of nets the round had not touched.
- The spacing misses against the rails are at the pins of clock nets, which carry
  the tree's non-default rule (``CTS_NDR_101``, ``_97`` and ``_9`` on the three
  read), and sign-off's routing check holds such nets to the LEF's spacing, not to
  the rule's (its note on top-final-1), so those may not be deck misses; the shorts
  are, and the deck was not run on top-final-2; the first routing of the same nets ended clean. The
  shorts are where the round's 564 hold buffers went into the SRAM pin channels: the
  clock buffers of the round had raised the hold misses from 41 endpoints (sign-off)
  to 532 in its own timing.
- Next pass: hold repair limited to what the clock edits do not move (the edits
  first, in the tree stage, where the tree's own repair and routing take them), the
  clock nets' rule taken off before an ECO's routing, and the grid's straps carried
  to the first row above each SRAM, in place of moving clock cells off it.
