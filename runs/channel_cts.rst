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
