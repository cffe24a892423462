Runs
====

Each row is one flow run that decided something. Timing is at the slow corner in the
``func`` mode, with placement parasitics and ideal clocks before the tree. Records of the
runs are in this folder, and their pictures in ``runs/pictures``.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - channel-place-1
     - working tree before 8a4a653, ``BLEND_LANES`` 2
     - detailed placement
     - -41.1
     - -82.5
     - not read
     - not run
     - not run
     - 5,471 (die 100.17 x 99.09 um)
   * - channel-place-2
     - 5c9c477, ``BLEND_LANES`` 1
     - detailed placement
     - +13.1
     - 0
     - +4.3
     - not run
     - not run
     - 4,150 at synthesis (die 100.17 x 83.70 um)
   * - channel-route-1
     - 8a4a653 RTL, 5c9c477 flow
     - GDS (stock tree and repair settings)
     - +24.9 (extracted)
     - 0
     - -81.9 (lane window), -29.6 at FF
     - 0
     - 0 router violations
     - die 100.17 x 83.70 um
   * - channel-final-2
     - d1d80a0 flow, 4981e5c RTL
     - GDS and a whole sign-off run (SIGNOFF FAIL, 19 checks pass)
     - +11.0 (sign-off, every corner and mode)
     - 0
     - +0.5 (sign-off, lane window included)
     - 0
     - 0 router violations, DRC deck clean (36 of 99 windows)
     - 5,018.7 (die 100.17 x 83.70 um)
   * - top-place-1
     - working tree before 4930b3a, partitions as 100 x 57 um stand-ins
     - detailed placement, trial global route
     - -62.3
     - -975.6
     - +6.5
     - 528 after 5 rip-up rounds
     - not run
     - 35,123 cells at synthesis (die 440.69 x 220.59 um)
   * - top-place-2
     - 42ac8dc, partition abstract and Liberty of its routed run
     - detailed placement, trial global route
     - -125.8
     - -17,431.6
     - +9.0
     - 0 after 11 rip-up rounds
     - not run
     - 34,692 cells at synthesis (die 440.91 x 220.59 um)
   * - top-place-3
     - RTL 42ac8dc, ``scan_en`` budget of the top's func SDC set to 0
     - detailed placement, trial global route
     - +16.7 (core), -93.2 (lane window, not judged)
     - -17,197.1 (lane endpoints)
     - +9.0
     - 0
     - not run
     - die 440.91 x 220.59 um
   * - channel-final-3
     - 4664653 flow and bench, 4981e5c RTL
     - GDS, sign-off checks of the layout (channel_final.rst)
     - +4.1 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 0
     - 0 router violations
     - die 100.17 x 83.16 um
   * - channel-final-4
     - 65522db RTL (freeze), 2d0535e flow, e380223 views
     - GDS, views and two whole sign-off runs (SIGNOFF OPEN, 26 pass)
     - +0.8 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0 router violations, DRC deck clean (36 of 99 windows)
     - 5,077.1 (die 100.17 x 83.43 um)
   * - top-route-0
     - 2d0535e flow, channel-final-3 views (discovery, stopped in routing)
     - global route (top_route.rst)
     - -149.8 (scan_en, flow); -84 on core paths at the tree (own session)
     - -11,007 (flow)
     - +5.0 (flow)
     - 0 after 11 extra iterations
     - not run
     - die 440.91 x 220.59 um
   * - top-final-1
     - 65522db RTL, e3c7fe7 flow, channel-final-4
     - GDS (top_route.rst); sign-off running at landing
     - -18.0 (flow's final report, both corners)
     - -54.2 (flow)
     - +5.0 (flow, after global route)
     - 0 after 12 extra iterations
     - 0 router violations
     - 34,848 cells at synthesis (die 440.91 x 220.59 um)
   * - channel-eco-1
     - de43e96 flow (ECO round, slew repair only) on channel-final-4 (not kept)
     - GDS (eco.rst)
     - not read (two-corner session)
     - not read
     - not read
     - not run
     - 0 router violations; every net rerouted, views moved by up to 1 ps
     - 7 buffers added
   * - top-final-2
     - de43e96 flow (ECO round) on top-final-1 (not kept)
     - GDS (eco.rst); sign-off slack, clocks, electrical and ir only
     - -3.5 (sign-off)
     - not read
     - -45.7 at FF (sign-off, ring into u_channel0)
     - not read
     - 1,020 router violations (96 shorts)
     - 645 cells added; IR 1.33% (sign-off)
   * - channel-final-5
     - 46d2ead flow (ECO stage in the chain) on channel-final-4's routing, 65522db RTL
     - GDS, views and two whole sign-off runs (second_pass.rst): SIGNOFF PASS, 27 pass
     - +1.4 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - 0 router violations, DRC deck clean (36 of 99 windows)
     - 5,078 (die 100.17 x 83.43 um)
   * - channel-final-6
     - 26f139e flow (hold margin 12 ps) with the ECO round of 975b204, 65522db RTL, from synthesis on a new machine
     - GDS, views and a whole sign-off run (second_pass.rst): SIGNOFF FAIL, 24 pass
     - -1.97 (sign-off, 1 endpoint)
     - -2.0
     - +3.6 (sign-off)
     - 0
     - 0 router violations, DRC deck clean (36 of 99 windows)
     - 5,112.7 (die 100.17 x 83.43 um)
   * - channel-final-7
     - 5a72cc7 and 6c5e847 flow (synthesis with -nofsm, setup and hold in the ECO round), 65522db RTL, in a second checkout
     - GDS, views and two whole sign-off runs (second_pass.rst): SIGNOFF PASS, 26 pass
     - +5.0 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0 router violations, DRC deck clean
     - 5,125.7 (die 100.17 x 83.70 um, one row over the frozen outline)
   * - top-final-4
     - 46d2ead and 540275b flow, 65522db RTL, on channel-final-6's views, but laid out on the partition's stand-in abstract (second_pass.rst)
     - GDS and a whole sign-off run: SIGNOFF FAIL, 21 pass (macros, lvs, drc from the stand-in)
     - -68.0 (sign-off, 4 endpoints)
     - -162.8
     - +0.5 (sign-off)
     - 0
     - 0 router violations; DRC deck: 50 markers on the partitions' south edge (207 of 1,035 windows)
     - 7,288.3 (die 440.91 x 220.59 um)
   * - top-final-5
     - 5a72cc7 flow (synthesis database written again with the abstract), 65522db RTL, on channel-final-6's views, eight threads
     - GDS; whole sign-off run cut off by a machine stop (second_pass.rst): lvs 7 of 7 passed, slack and electrical open, the rest not printed
     - -15.5 (sign-off, 2 endpoints)
     - not printed
     - not printed
     - 0
     - 0 router violations; DRC deck not printed
     - not printed (die 440.91 x 220.59 um)
   * - channel-final-8
     - 84d5a33 flow (the frozen outline held), 65522db RTL, from synthesis on a new machine, eleven threads
     - GDS, views and a whole sign-off run (second_pass.rst): SIGNOFF PASS, 26 pass
     - +8.5 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0 router violations, DRC deck clean
     - 5,118.2 (die 100.17 x 83.43 um)
   * - top-final-6
     - 84d5a33 flow with the gap buffers at the partitions' clock pins (2cdd0dd), 65522db RTL, on channel-final-8's views, twelve threads
     - GDS and a whole sign-off run (second_pass.rst): SIGNOFF FAIL, 25 pass (levels only on its stale row; slack, clocks, electrical open)
     - +0.4 (sign-off)
     - 0
     - -6.2 (sign-off, 3 endpoints at FF)
     - 0
     - 0 router violations; DRC deck clean (207 of 1,035 windows)
     - 7,250.9 (die 440.91 x 220.59 um)
   * - top-cts-trial-1
     - 6bd9ab9 tree stage (balance only) on top-final-6's placement, eight threads, scratch work folder
     - tree stage and its repair (third_pass.rst)
     - -9.0 (repair's own, 139 endpoints to the 15 ps margin)
     - not read
     - repaired to 15 (6,262 hold buffers)
     - not run
     - not run
     - not read
   * - top-cts-trial-2
     - as trial 1, with the pixel registers moved and wires buffered at 100 um
     - tree stage and its repair (third_pass.rst)
     - -6.5 (repair's own, fault_underflow[3])
     - not read
     - repaired to 15 (6,381 hold buffers)
     - not run
     - not run
     - not read
   * - top-cts-trial-3
     - as top-final-7's tree stage, with every branch point of the core tree padded (not committed), eight threads
     - tree stage and its repair (third_pass.rst)
     - not read (11 endpoints to the margin)
     - not read
     - repaired to 15 (7,707 hold buffers)
     - not run
     - not run
     - not read
   * - top-final-7
     - 41bbd83 flow (tree stage balancing the flat sinks), 65522db RTL, on channel-final-8's views, twelve threads
     - GDS from the route (ECO not run) and a whole sign-off run (third_pass.rst): SIGNOFF OPEN, 26 pass
     - -23.4 (sign-off, 23 endpoints)
     - not read
     - -15.9 (sign-off, 12 endpoints at FF)
     - 0
     - 0 router violations; DRC deck clean
     - die 440.91 x 220.59 um
   * - top-final-8
     - 4029542 flow (tree levels split from 90 ps, every branch point balanced), 65522db RTL, on channel-final-8's views, twelve threads, with the chain's ECO round
     - GDS and a whole sign-off run (third_pass.rst): SIGNOFF OPEN, 26 pass
     - -6.7 (sign-off, 1 endpoint)
     - -6.7
     - -10.6 (sign-off, 1 endpoint at FF)
     - 0
     - 0 router violations; DRC deck clean
     - 7,661.6 (die 440.91 x 220.59 um)
   * - channel-final-9
     - 7c6f701, the partition's part of the first whole ``make signoff`` (clean checkout, empty build folder, new machine), eleven threads
     - GDS, views and a whole sign-off run (fourth_pass.rst): SIGNOFF PASS, 28 pass; the same router passes and figures as channel-final-8
     - +8.5 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0 router violations, DRC deck clean
     - 5,118.2 (die 100.17 x 83.43 um)
   * - top-final-9
     - 7c6f701 flow (cells out of the SRAM pin channels), 65522db RTL, on channel-final-9's views, twelve threads; routing stage with flow/top/pre_global_route.tcl (d492ce8), run again on 2026-12-25 at b2fb807, final stage from the routing stage (``TOP_FINAL_SOURCE=route``, no ECO round)
     - GDS (fourth_pass.rst); global routing stopped with GRT-0116 in the first start (22% adjustment not applied); SIGNOFF FAIL, 26 pass: hold -2.7 ps at FF on 5 endpoints, 33 slew pins, and the stale clocks row of signoff/pending (fourth_pass.rst)
     - +1.5 (sign-off)
     - 0
     - -2.7 (sign-off, 5 endpoints at FF)
     - 3 in the first start, 0 since
     - 0 router violations
     - 7,592.5 (die 440.91 x 220.59 um)
   * - top-final-10
     - 7b90fe4 flow (metal-free ECO round, flow/top/eco_swap.tcl) on top-final-9's routed database, twelve threads
     - GDS and a whole sign-off run (fourth_pass.rst): SIGNOFF OPEN, 28 pass; electrical open on 3 slew pins
     - +1.5 (sign-off)
     - 0
     - +5.5 (sign-off, at FF)
     - 0
     - 0 router violations; DRC deck clean
     - 7,592.5 (die 440.91 x 220.59 um)
   * - top-final-11
     - d2bead1 flow (tree stage of e6b49d2 with strong drivers for nets across the partition row, its own routing, the metal-free ECO round with the core clock trim and setup passes), 65522db RTL, on channel-final-9's views, twelve threads
     - GDS and two whole sign-off runs (fourth_pass.rst): SIGNOFF OPEN, 27 pass, open clocks (6 clock pins over 60 ps at TT) and electrical (2 slew pins); the first run read FAIL before the clocks row was pending; own checks 19 of 19 pass, the flat core clock among them (589.7 ps, 97.3 ps at SS)
     - +8.5 (sign-off; -10.8 before the ECO round)
     - 0
     - +6.2 (sign-off, at FF)
     - 0
     - 0 router violations; DRC deck clean
     - 7,589.6 (die 440.91 x 220.59 um)
   * - top-cts-trial-4
     - dddd1f0 RTL and flow with the partition-row and clock-slew changes of the fifth pass, on views of the placed partition, three threads, scratch worktree
     - tree stage, stopped in hold repair (RSZ-0060 at 11,062 buffers) on the unpropagated partition views (fifth_pass.rst)
     - not read
     - not read
     - -457.1 (at the buffer limit)
     - not run
     - not run
     - not read
   * - channel-final-10
     - 6eb50d6 (the mended RTL and its flow), eleven threads
     - GDS and sign-off (fifth_pass.rst): SIGNOFF PASS, 27 checks, with --record; the run before failed only record (figures moved from channel-final-9's)
     - +8.97 (sign-off, output fault_crc)
     - 0
     - +5.64 (sign-off)
     - 0
     - 0 router violations; DRC deck clean
     - 5,126.1 (die 100.17 x 83.43 um)
   * - top-final-12
     - 6eb50d6 (the mended RTL and its flow), on channel-final-10's views, twelve threads
     - global routing, stopped with GRT-0116 (fifth_pass.rst)
     - -16.8 (tree stage's estimate, fault_crc[3])
     - not read
     - not read
     - 170 (M6 71, M7 40, M4 31), all in the pocket above channel 2's icon SRAM
     - not run
     - not read
   * - top-final-13
     - f685eb8 (soft blockages over the pockets above the icon SRAMs, scan walk 16 deep), on channel-final-10's views, twelve threads, scratch worktree
     - GDS; sign-off of slack, electrical and clocks only (fifth_pass.rst): electrical and clocks pass, slack misses output fault_crc[3] by 4.9 ps
     - -4.9 (sign-off, output fault_crc[3]; +7.0 inside; -12.0 before the ECO round)
     - -4.9
     - +4.4 (sign-off, at FF)
     - 0
     - 0 router violations; DRC not run
     - not read
   * - top-final-14
     - f685eb8's global route, then the routing stage's hook of 1da76f3 (port paths' nets on M5 to M7), on channel-final-10's views, twelve threads, main build
     - GDS; sign-off of slack, electrical and clocks only (fifth_pass.rst): slack and clocks pass, electrical fails on 11 pins of one 32-load net (0.3253 ns)
     - +9.8 (sign-off; every output at least +27.0; -7.8 before the ECO round)
     - 0
     - +5.2 (sign-off, at FF)
     - 0
     - 0 router violations; DRC not run
     - not read
   * - top-final-15
     - the same global route, then the routing stage's hook of c7cdf01 (slew repair, then the port paths' nets on M5 to M7), on channel-final-10's views, twelve threads, main build
     - GDS and sign-off (fifth_pass.rst): SIGNOFF PASS, 29 checks, with --record (after one run that failed crossings on a merged register's name)
     - +2.3 (sign-off, axi_wready to a clock gate's enable; -10.2 before the ECO round)
     - 0
     - +4.9 (sign-off, at FF)
     - 0
     - 0 router violations; DRC deck clean
     - 7,810.8 (die 97,260 um2)
