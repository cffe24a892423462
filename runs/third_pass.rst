Third pass: the top's clock tree over the flat sinks, and an ECO that reroutes
=============================================================================

This pass works on the top's misses of top-final-6 (runs/second_pass.rst) class by
class: the core clock's flat insertion and skew and its port-register skew, the skew of
pixel clocks 0 and 1, hold at the scan input of chain 4, slew on an SRAM data net and on
channel 0's scan enable, and an ECO round whose routing did not converge. The partition
stays channel-final-8. Times are of 2026-12-24, on this machine's fifteen cores.

Core clock: where the insertion went
------------------------------------

A probe on top-final-6's final database (slow corner, the flow's SPEF, not committed)
read the clock paths of the latest top register and of the partitions' clock pins:

.. code-block:: text

   core_clk (in)                                   20.9
   clkbuf_0_core_clk, clkbuf_1_1__f_core_clk       104.0
   delaybuf_72, _73, _71                           181.0   three delay buffers
   u_shared_gate GCLK (ICGx2)                      227.1
   delaybuf_68, _69, _70, clkbuf_regs_1            347.3   three more
   H-tree, clkbuf_4_13__f_shared_clock_regs        526.8
   clkslew_buf_139800 (BUFx12f, slew step)         618.2   +91.3
   clkbuf_leaf_86 -> beat_data[236]/CLK            665.4

   u_channel0/core_clk: gate GCLK 132.7, clkslew_buf_19790 +41.0, two tree buffers,
   pin at 261.6 early, 299.2 late; the partition's own insertion is 195 to 255 ps
   (its slow view's clock tree paths)

The tree builder balances each clock gate's register tree against its macro tree
with chains of delay buffers (``delaybuf_*``, 137 of them on the core clock), taking a
partition's pin as a sink with its Liberty insertion. It overshot: the top's registers
came 580 to 665 ps from core_clk, the partitions' 507 to 570 ps, and the flat skew
(158 ps) was mostly that offset plus the slew step's buffer on one branch. The flat
hold miss at the scan input has the same cause: the port budgets count from the mean
clock arrival, which flat includes the partitions' earlier registers. The flat check's
reference register for ``scan_in[4]`` stood at 299.9 ps at FF, the top-only run's at
307.6 ps, and that 7.7 ps is the gap between the flat -14.6 ps and the top's -6.9 ps.

The pixel reset synchronizers of channels 0 and 1 were latest on their pixel clocks
because the pixel-domain registers of each channel stood on both sides of its
partition: two in the north strip beside the pix_clk pin, eight south of the partition
beside the core logic that feeds them (0 to 3 alike), so their tree ran round the
partition (a 77.5 ps wire stage at clkbuf_regs_7_pix_clk1).

Fix (6bd9ab9)
-------------

- ``flow/top/clock_balance.tcl``: after the tree, the delay-buffer chains of the core
  clock come out, and every branch point above them is padded again from the flat
  picture. A register or SRAM counts at its clock pin, a partition at its pin plus the
  middle of its own insertion (195.1 to 254.8 ps in the slow view). Each child of a
  branch point gets BUFx24 stages (about 25 ps each at SS) until the middle of its sinks'
  range is within half a stage of the latest child's. Deepest branch points go first.
- The slew step adds no tree buffers any more (limit 1 ns); leaf loads still get one
  from 50 ps at SS.
- ``flow/top/pre_cts.tcl``: the pixel-domain registers of each channel (ten a channel:
  reset and restart synchronizers, the pixel gate's control registers) are moved into
  the north strip's window beside the partition's pix_clk pin before the tree.
- The five core root gates are ICGx4 instead of ICGx2 (``flow/top/floorplan.py``): the
  partitions' trunks are the latest branches, and the gate stood at 47.7 ps with a
  101 ps output slew at SS.
- Data wires are buffered at 100 um before repair (``repair_design -max_wire_length``)
  for the SRAM data net along the pin edge (241 um, 0.5475 ns) and the scan enables.

Trials of the tree stage on top-final-6's placement (flow variant in a scratch work
folder, eight threads; arrivals read with the placement estimate at SS):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top core registers and SRAMs
     - partition pins (late)
     - pixel registers
     - repair after the tree
   * - top-cts-trial-1
     - balance only
     - 519 to 600 ps over 7,687 sinks at the balance step
     - 321 to 338 ps
     - not moved
     - 139 setup endpoints to the 15 ps margin, 6,262 hold buffers
   * - top-cts-trial-2
     - balance, pixel registers moved, wires at 100 um
     - 521 to 601 ps (1% to 99%: 530 to 587)
     - 321 to 338 ps
     - 246.8 to 247.6 ps, partition pins 106.7 to 107.4 ps
     - 27 setup endpoints (worst fault_underflow[3], -6.5 ps), 3,070 wire buffers, 6,381 hold buffers

With the partitions' own insertion the estimate puts the flat core clock at about 521
to 601 ps, the partitions latest. On top-final-6 the partition pins read 282 to 314 ps
late at sign-off's extraction against 321 to 338 ps in this estimate, so the estimate
runs pessimistic there. The pixel registers now sit within 1 ps of each other and
about 140 ps after the partition's pin, inside the partition's own 115 to 141 ps.

ECO routing
-----------

The failed round on top-final-6 (runs/second_pass.rst) routed only its 80 changed
nets. Its log shows the cause of the restarts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1431.       (M1 spacing 248, M2 spacing 609, 86 M2 shorts)
   [INFO DRT-0199]   Number of violations = 890.
   [ERROR DRT-1231] Pin u_memory_path.g_channel\[1\].u_signature_table.u_sram.held_data\[145\]$_DFF_P_/D does not have access point
   ... the round reroutes that net and starts the router again at its first pass
   [ERROR DRT-1231] Pin g_channel\[1\].u_link.link_side_data\[55\]$_SDFF_PN0_/D does not have access point

Trial: the nets of every cell within 1 um of a changed cell, and every net with a
shape on M1 to M3 over one, were taken off too (3,232 nets at the top for 49 changed
cells, 959 in the partition for 15). In the partition the router went from 2,767 to
598 and 519 violations in three passes, and 166 M1 and 322 M2 spacing violations stayed
through them; at the top the first pass stood at 5,424 violations after 22 minutes on
six threads. Both trials were stopped. With the rest of the routing held around them,
the nets that are routed again meet pin-access shapes that the first routing had
settled together.

Fix (3d4f2c1): the top's round takes every wire off before its repair
(``flow/top/eco_reroute.tcl``), so that the router starts from the guides as the
routing stage did and converges as that did. The partition's round stays as it built
channel-final-8. The round is a stage of the top's chain, and the top's final database
now comes from it.

top-final-7
-----------

The top rebuilt from its floorplan on channel-final-8's views with the flow of 41bbd83,
twelve threads on cores 0-11: ``make top-final TOP_THREADS=12 TOP_CPUS=0-11`` from
07:53 (floorplan) and 07:56 (placement on).
The partition was not rebuilt: its ECO stage's inputs were put back to the content
that built channel-final-8 after the trials above, and ``make channel-abstract`` found
nothing to do.

.. code-block:: text

   tree stage (8 min)
   [INFO FLW-0975] 10 pixel registers of channel 0 moved beside u_channel0/pix_clk.   (and 1 to 3)
   [INFO FLW-0983] 132 delay buffers taken out of 30 chains.
   [INFO FLW-0985] 183 balance buffers added.
   [INFO RSZ-0037] Found 1865 long wires.
   [INFO RSZ-0038] Inserted 3100 buffers in 1952 nets.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.      (top-final-6: 96)
   [INFO RSZ-0032] Inserted 6995 hold buffers.                   (top-final-6: 5,163)

   global routing (2 h 2 min; top-final-6: 37 min)
   [INFO GRT-0018] Total wirelength: 984266 um                   (0 overflow)
   [INFO RSZ-0038] Inserted 846 buffers in 562 nets.             (2,736 s; top-final-6: 2,119 in 1,253 s)
   [INFO RSZ-0094] Found 433 endpoints with setup violations.
   [INFO RSZ-0046] Found 1082 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (-4.1 ps against the 15 ps margin)
   Took 3370 seconds: repair_timing -setup_margin 15 -hold_margin 15

The balance estimate at the tree stage put the top's core registers and SRAMs at 491.9
to 604.7 ps (1% to 99%: 517.0 to 593.0 ps) and the partition pins at 309.9 to 318.7 ps
late, 10 to 20 ps earlier than with ICGx2 root gates. The early registers are the
re-fetch reader's (405 of them near 518 ps): the balance pads only the branch points
above the tree builder's delay chains, so a branch of the H-tree that comes out early
stays early. Their inputs from ``axi_rdata`` then missed hold, and the repair after
global routing spent 56 minutes on them (WNS held at -23.4 ps on
``g_decoder[3].u_decoder.syndrome[3]`` for 1,000 passes before it moved). A trial of
the tree stage that pads every branch point of the core tree (top-cts-trial-3, eight
threads on the same placement, not committed) read 532.5 to 619.0 ps (1% to 99%:
537.3 to 597.0 ps) with the partition pins at 335.2 to 344.2 ps: 87 ps of spread in the
estimate instead of 113, for 15 ps more insertion, and 7,707 hold buffers.

Detailed routing took 61 minutes and ended at 0 violations (19,007 after the first
pass). The chain was stopped before its ECO round for time, and the final database
was built from the route (``make top-final TOP_FINAL_SOURCE=route``, 11:21).

Whole sign-off run of top-final-7 with ``--record`` (11:45 to 12:24, ``-j 10``):
SIGNOFF OPEN, 26 passed; open slack, clocks, electrical. lvs, drc, macros, ir, equiv,
rtl, gatesim, power (163.96 mW), routing, goals (die 97,260 um2) and levels pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top-final-6
     - top-final-7
   * - flat core clock insertion / skew at SS
     - 665.5 / 158.0 ps
     - 699.6 / 226.5 ps
   * - flat core clock skew at FF
     - 112.0 ps
     - 189.9 ps
   * - flat pixel clock skew at SS (0, 1, 2, 3)
     - 108.4, 124.6, 51.4, 30.9 ps
     - 21.0, 20.9, 21.0, 21.1 ps
   * - flat ring clock insertion / skew at SS
     - 503.9 / 83.3 ps
     - 580.3 / 160.1 ps
   * - port-register skew at SS (limit 44.4)
     - 88.0 ps
     - 143.3 ps
   * - setup / hold (sign-off)
     - +0.4 / -6.2 ps
     - -23.4 / -15.9 ps
   * - slew pins over 0.32 ns at SS
     - 18
     - 62

The pixel clocks are closed by the move of their registers. The core clock is worse:
without the slew step's tree buffers, the shared tree's leaf buffers see up to 0.42 ns
of input slew on the routed wires, which the estimate at the tree stage did not show,
and the early H-tree branch of the re-fetch reader stays early. Not yet done: a tree
stage that sizes and spaces its own levels for slew, the balance of every branch
point (top-cts-trial-3), the ECO round on this database, and a whole ``make signoff``
from a clean checkout. Own checks on top-final-7 and channel-final-8 (lanes, 11:45 to
14:30): 17 pass, flat timing and flat clock tree fail; the lane window passes
(-43.0 to +39.7 ps at SS).

Tree levels and the tap net under clkbuf_4_13__f_shared_clock_regs
------------------------------------------------------------------

Every open class of top-final-7's sign-off ends at one tree net. The tree builder's tap
net ``clknet_4_13__leaf_shared_clock_regs`` runs from its BUFx24 at (285, 33) to twelve
leaf buffers 50 to 60 um north of it. Routed, it is 212 um long (85 um on M4, 95 um on
M5, 27 um on M6) with 43 fF of wire, and at about 20 ohm/um on M4 and M5 its far end
is slow (sign-off, SS unless noted):

.. code-block:: text

   max slew    clkbuf_leaf_49_shared_clock_regs/A   0.3931 ns   (limit 0.32)
   hold, FF    clkbuf_4_13__f_shared_clock_regs/Y   12 loads  75.7 fF   0.3085
               clkbuf_leaf_80_shared_clock_regs/Y   +0.1795 -> u_intake.u_crc.data_term[24]/CLK 0.4914
               slack -0.0159 (VIOLATED)
   setup       clkbuf_leaf_86_shared_clock_regs/Y   +0.1921 -> g_channel[2].u_signature_table.u_sram.read_last/CLK
               slack -0.0234 (VIOLATED)

The capture or launch register sits under that tap in each case: the worst hold miss,
the worst setup miss, the latest port registers (port skew 143.3 ps) and the slowest
clock pins (89.6 ps at TT). The tree stage's estimate of the same net read 163 ps of
slew at ``clkbuf_leaf_49``'s input, 2.4 times less than the extraction, and the slew step
then left tree loads alone up to 1 ns.

Fix (4029542): the slew step splits a tree level from 90 ps of estimated slew at SS
(about 0.22 ns once routed, at that ratio), grouping its slow loads by place with a
buffer at each group's centre, and the balance pads every branch point of the core tree
(top-cts-trial-3's code), so that such a buffer is matched on the other branches. On
top-final-7's placement the step made three groups of the tap net (2, 7 and 3 leaf
buffers).

top-final-8
-----------

The top rebuilt from its tree stage on top-final-7's placement with the flow of
4029542, twelve threads on cores 0-11, through the chain's ECO round
(``make top-cts`` from 15:04, ``make top-final`` from 15:24 to 19:29).

.. code-block:: text

   tree stage (10 min)
   [INFO FLW-0995] 30 clock buffers for 87 loads over 50 ps.       (tree levels from 90 ps)
   [INFO FLW-0983] 132 delay buffers taken out of 30 chains.
   [INFO FLW-0985] 297 balance buffers added.                      (top-final-7: 183)
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 7629 hold buffers.                     (top-final-7: 6,995)

   global routing (1 h 34 min; top-final-7: 2 h 2 min)
   [INFO RSZ-0038] Inserted 801 buffers in 532 nets.               (2,163 s, one thread)
   [INFO RSZ-0094] Found 384 endpoints with setup violations.
   [INFO RSZ-0046] Found 1131 endpoints with hold violations.      (worst -34.9 ps, the re-fetch reader)
   [INFO RSZ-0032] Inserted 1392 hold buffers.                     (1,969 s, repaired to the 15 ps margin)

   detailed routing (72 min): 18,202 violations after the first pass, 0 after the seventh

   ECO round (extraction 18:11, round 18:11 to 19:17)
   [INFO FLW-0990] ECO before slow: worst setup -123.887009 ps, worst hold 24.484137 ps
   [INFO FLW-0990] ECO before fast: worst setup 135.318924 ps, worst hold -1.698669 ps
   [INFO FLW-0991] ECO before: 50 slew and 0 capacitance violations
   [INFO FLW-0987] ECO: the wires of 54047 nets are taken off; the router starts from the guides.
   [INFO RSZ-0038] Inserted 47 buffers in 37 nets.
   [INFO RSZ-0094] Found 23 endpoints with setup violations.       (all repaired to the 10 ps margin)
   [INFO RSZ-0032] Inserted 37 hold buffers.
   [INFO FLW-0992] ECO: 85 cells added, 286 nets to route again.
   detailed routing: 18,096 violations after the first pass, 0 at the end

The ECO round converged: its full reroute ended at 0 violations in about an hour, as
the routing stage did. The worst setup path before it (-123.9 ps into the re-fetch
reader's ``beat_data[211]``) ran through ``place9112``, a BUFx2 63 um east of its BUFx6f
driver in the SRAM row, whose net was routed over 360 um on M3 to M7 around the SRAMs.

Whole sign-off run of top-final-8 with ``--record`` (19:31 to 20:20, ``-j 10``):
SIGNOFF OPEN, 26 passed; open slack, clocks, electrical. lvs, drc, macros, ir (1.59% on
VSS), equiv, rtl, gatesim, mutants (28 of 30), power (165.1 mW), routing, goals (die
97,260 um2) and levels pass. Own checks (lanes, 19:31 on): flat timing and the flat
clock tree fail, standby power (0.0419) and SLVT share (6.50%) pass, as do the scan
flush, four-state and floorplan checks.

.. list-table::
   :header-rows: 1

   * - figure
     - top-final-7
     - top-final-8
   * - setup / hold (sign-off)
     - -23.4 ps (23 endpoints) / -15.9 ps (12)
     - -6.7 ps (1) / -10.6 ps (1)
   * - slew pins over 0.32 ns at SS
     - 62 (worst 0.5645 ns)
     - 8 (worst 0.7611 ns, place9112/A)
   * - port-register skew at SS (limit 44.4)
     - 143.3 ps, 63 of 896 over
     - 61.9 ps, 1 of 896 over
   * - clock pins over 60 ps at TT
     - 60 (worst 89.6 ps)
     - 22 (worst 96.8 ps)
   * - flat core clock insertion / skew at SS
     - 699.6 / 226.5 ps
     - 629.9 / 124.2 ps
   * - flat core clock insertion / skew at FF
     - 493.9 / 189.9 ps
     - 419.2 / 93.6 ps
   * - flat pixel clock skew at SS (0 to 3)
     - 21.0 to 21.1 ps
     - 20.9 to 21.1 ps
   * - flat timing, top / partitions (setup at SS, hold at FF)
     - -23.4 / +8.5 ps, -15.9 / +3.9 ps
     - -16.9 / -8.9 ps (u_channel3), -3.8 / +3.9 ps

Every class moved the right way, and the tap net under ``clkbuf_4_13__f`` no longer
carries the worst paths. What is left: one setup and one hold endpoint, both on input
ports (``axi_wready`` into a clock gate's enable, ``axi_rdata[211]`` into the re-fetch
reader), one port register over the skew limit, 22 clock pins still over 60 ps at TT
(the worst again in channel 2's signature table), two long nets over the SRAM row that
the ECO's reroute took round the same way, and the flat core clock 30 ps over its
insertion and 24 ps over its skew at SS. Not run on this database: a second ECO round
and a whole ``make signoff`` from a clean checkout.

The run with ``--release`` on the same database (20:23 to 21:07, ``-j 10``, beside a
CI dry run on cores 10-14): SIGNOFF FAIL, 27 passed (record: 19 of 19 figures within
the record); slack, clocks and electrical fail under the release bars with the figures
above.
