Second full pass: partition ECO in the chain, top rebuilt from its floorplan
===========================================================================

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

The same whole run again without ``--record`` and without that row (05:10 to 05:37,
``-j 5``), so that the record check compares the figures just written:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.001404 hold_slack_ns=0.002507 power_mw=8.0115 cell_area_um2=5078
   SIGNOFF PASS scmp_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The partition is signed off: channel-final-5, flow of 46d2ead, RTL of 65522db.
