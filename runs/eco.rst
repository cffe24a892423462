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
