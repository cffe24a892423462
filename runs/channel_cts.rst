Partition clock tree
====================

channel-cts-1
-------------

The first tree of the partition with the port budgets read again after it (RTL
d1d80a0's parent, 06:0x) stopped in timing repair:

.. code-block:: text

   [INFO RSZ-0046] Found 5520 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6013 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A session of our own on the tree, before repair, counted the endpoints under the
flow's 15 ps hold margin at the fast corner: 3,992 scan inputs and 1,457 data inputs,
793 and 330 of them below 0. The core tree spreads its registers from 242 to 283 ps
at the slow corner (gated 242 to 283, ungated 248 to 263), and the chains, stitched by
location before the tree, hop between leaves in any order, so every hop from an early
leaf to a late one misses hold. At the fast corner the flop's clock-to-output leaves
about 15 ps over hold and uncertainty with no skew at all, so the 15 ps margin put
almost every hop under it.

The same session showed why the lane missed hold in channel-route-1: the stock tree
had given the forwarded clock's gate a branch of its own with seven delay buffers, so
the gate's clock pin arrived at 273 ps against 141 ps at the lane flops.

Fixes, all in the next run:

- After the tree, each chain is walked again from its latest leaf to its earliest
  (flow/common/scan_reorder.tcl), so every hop reaches a flop clocked no later than
  the one before. On the same tree the fast-corner scan inputs below 0 fell from 793
  to 269.
- The hold margin went from 15 to 5 ps. The sign-off hold uncertainty of 8 ps is in
  the SDC on top of it.
- The gate of ``fwd_clk`` moves onto the leaf net that clocks most lane flops, and the
  two delay cells after it are sized by flow/channel/lane_match.tcl, which times 144
  candidates at each corner in a session of its own.

channel-cts-2
-------------

With those fixes repair inserted 1,190 hold buffers (+1.8% area) for 490 endpoints,
and the lane match chose HB1xp67 (SLVT) and HB3xp67 (LVT):

.. code-block:: text

   [INFO FLW-0983] Scan chain 0: 0 flops at the head, 5699 over 503 leaves, latest first.
   [INFO FLW-0983] Scan chain 1: 64 flops at the head, 76 over 10 leaves, latest first.
   [INFO FLW-0983] Scan chain 2: 0 flops at the head, 807 over 47 leaves, latest first.
   [INFO RSZ-0046] Found 490 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1190 hold buffers.
   [INFO FLW-0963] fwd_clk delay cells HB1xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L,
                   worst lane slack 11.0 ps over both corners.

The flow's own repair session reports the lane at -125 ps of setup and -83 ps of hold,
because with both corners loaded the forwarded clock's latency takes the slow
corner's delays at the fast one. The lane cells are kept out of that repair, and the
single-corner sessions of the lane match give +11.0 ps at the slow corner and +29 ps
at the fast one.

channel-final-2 and its sign-off run
------------------------------------

The same database went through global and detailed routing (0 violations after the
router's last iteration, 0 antenna violations), fill and GDS at 07:56, and the
partition's views were written from it with its extracted SPEF, one corner a session.
The fast view's ``fwd_clk`` now has a rising-edge arc from ``pix_clk`` (237 ps at the
smallest load in the slow view) in place of the arc to itself of the earlier views.

.. image:: pictures/channel_final_2.png
   :width: 50%

The whole ``signoff run signoff/scmp_channel.toml`` on it (RTL and flow of d1d80a0
with the ring station fix of 4981e5c, bench of a5179aa) gave SIGNOFF FAIL, with 19
checks passing:

.. code-block:: text

   PASS  slack        30 of 30 items passed   setup +11.0 ps, hold +0.5 ps, lane window included
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed     (36 of 99 windows)
   PASS  lvs, routing, grid, placement, crossings, structure, size, parasitics, corners,
         constrained, exceptions, coverage, bench, mutants, design, lock
   FAIL  gatesim      0 of 24 items passed    fault_crc is 0011 in core reset, from random starts
   FAIL  equiv        1 of 6699 registers differ: u_station.u_node.read_hold[14]
   FAIL  rtl          1432 of 6661 registers' next states differ from the RTL
   ERROR power, ir    the workload fails on the final netlist (a ring read-back bit)
   FAIL  electrical   24 scan-enable pins over the 0.32 ns slew limit
   FAIL  sdc          no func driver and load entry (lost from signoff/scmp_channel.toml, restored after)
   ERROR record       runs/signoff.csv has no row

Setup and hold now meet at every corner in both modes, and the lane window at the
partition's pins meets, where channel-route-1 missed hold by 81.9 ps. The equivalence
miss and the failing read-back on the final netlist point at one register of the ring
node. The scan reorder took a chain's end from any buffer that led to ``scan_out``,
including one that also fed logic, which would rewire that logic; the reorder now takes
only a buffer that feeds nothing else. That fix, the gate-simulation reset fault and
the scan-enable slew are not yet tried on a new run. The figures: die 8,330.1 um2,
cell area 5,018.7 um2, wire 171.5 mm, 28,741 cells at synthesis.
