Partition to GDS, third and fourth runs
=======================================

Gate simulation from random starts
----------------------------------

In channel-final-2 every netlist item of ``gatesim`` failed. We ran the check again on
the synthesized partition (4664653's parent, 14:58) and read the run logs:

.. code-block:: text

   ERROR 2420 faults: fault_crc is 0011 in core reset
   ERROR 2420 faults: fault_region is 0011 in core reset
   ERROR 10920 lane 2: lane not low in pixel reset: fwd_clk 1 DE 0 HS 0 VS 0
   ERROR 176567012 bench: check failed: lane 2 shows clean frames after the core reset

The times are in ps, so the first error is at the third core edge of the first reset.
Two things in the testbench caused it, and neither in the netlist:

- The resets started low at time zero, which gives the simulator no falling edge. From
  a random start the reset synchronizers then cleared only at their first clock edge,
  one edge later than on the die, where the assertion is asynchronous. The later
  lane errors were the same lane's reset error counted again by the checks on clean
  frames. The testbench now drives every reset low at 0.1 ns, before the first clock
  edge, and the display checker counts itself in reset from power-on.
- A stopped channel's control logic runs on its gated clock. Its gate opens on the
  first core edge in reset, the control clears on the second, and the partition on
  the third, so the fault pins can be low only from the fourth edge. The fault
  monitor checked from the third. It now checks from the fourth, and the testbench
  document says so.

After both changes the synthesized partition passed all 12 runs from three random
starts and from ones (``gatesim``, 12 of 13 items, the 13th being the final netlist,
which did not exist yet). The top's bench runs still pass on the RTL (20 of 20).

The rtl check and the flag delay line
-------------------------------------

``rtl`` failed in channel-final-2 with 1,431 of 6,661 registers. The same figure came
from the placed netlist and from the synthesized one, so synthesis, not the back
end, made the difference. The list of unproved points showed why:

.. code-block:: text

   differs registers u_pixel_fifo.u_write_pointer_sync.g_bit[0].u_sync.first_stage
   differs registers u_flag_delay.stage[0]
   only in the RTL: u_flag_delay.stage[2][1]
   only in the final netlist: _49355_

The delay line's unpacked ``stage`` array became a memory in synthesis and was written
out as two 12-bit words (``u_flag_delay.stage[0][0..11]`` and ``stage[1][0..11]``) in
place of eight 3-bit stages, so the check paired its registers by name with the
wrong bits. The flags start the pixel FIFO's write side, and everything fed from
there differed in the random runs. Synthesis with ``opt -keepdc`` (no merged
registers) left the same 1,338 differences, which ruled out merged registers. With
the array packed (65522db) the check passed on the synthesized partition: 6 of 6
items, with 24 of 20,176 points resting on random cycles.

channel-final-3
---------------

Flow and bench of 4664653 with the RTL of 4981e5c, built from an empty build folder
at 14:52 with eight threads, to GDS at 16:25. The scan reorder now moves only a
chain's terminal, and repair aims 20% under the slew limit. The tree took 1,141 hold
buffers, and the lane match chose HB3xp67 (LVT) and HB1xp67 (LVT) at +11.7 ps over
both corners. The router ended with 0 violations and 0 antenna violations.

.. image:: pictures/channel_final_3.png
   :width: 50%

We ran the checks that had failed or that depend on the layout on it
(``--only equiv,electrical,slack,clocks,gatesim,power,ir,structure``):

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 112 s
   PASS  slack        30 of 30 items passed, 339 s
   PASS  power        5 of 5 items passed, 926 s
   PASS  clocks       22 of 22 items passed, 1137 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  gatesim      24 of 24 items passed, 1655 s
   FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: scan_out[2]
   FAIL  electrical   fail slew/func/SS: 20 pins over; worst
                      g_layer[0].u_layer.back_row[56]$_DFFE_PP_/SE 0.333 ns (at most 0.32)
   figures: power_mw=7.8251 period_ns=0.888 setup_slack_ns=0.004136 hold_slack_ns=0.001249

The equivalence and power misses of channel-final-2 are gone with the reorder fix,
and gate simulation passes on the final netlist too.

- ``scan_out[2]``: the ring chain's last flop fed logic through repair buffers, and the
  net between them kept the port's name. The reorder moved the port onto a buffer of
  its own, and the netlist then named the old net after the port as well. The
  reorder now renames that net.
- Scan-enable slew: a BUFx24 drives 108 SE pins over 19 x 7 um and switches in 68 ps,
  but the far pins see 0.333 ns through the thin lower metal. The repair after global
  routing now splits every net over 32 loads (flow/common/pre_global_route.tcl).

Both fixes and the packed delay line went into channel-final-4.

.. list-table::
   :header-rows: 1

   * - item
     - channel-final-2
     - channel-final-3
   * - setup, worst corner and mode
     - +11.0 ps
     - +4.1 ps (SS func)
   * - hold, worst corner and mode
     - +0.5 ps
     - +1.2 ps (FF)
   * - gatesim (netlist items)
     - 0 of 24
     - 24 of 24
   * - equiv registers differing
     - 1
     - 0
   * - power, workload window
     - no figure (workload failed)
     - 7.83 mW, IR drop 0.50%
   * - SE pins over the slew limit
     - 24
     - 20

channel-final-4 and its sign-off run
------------------------------------

RTL of 65522db (the RTL freeze) with the flow of 2d0535e and the views of e380223
(fwd_clk's arc rewritten), built from synthesis at 16:26 with eight threads,
to GDS and views at 18:05. The die grew by one row to 100.17 x 83.43 um, since
synthesis gave 28,763 cells and 4,124 um2. The tree took 1,317 hold buffers, the lane
match chose HB4xp67 and HB1xp67 (both SLVT) at +14.1 ps over both corners, and the
repair after global routing split 229 nets under the fanout limit with 508 buffers.
The router ended with 0 violations.

.. image:: pictures/channel_final_4.png
   :width: 50%

The whole ``signoff run signoff/scmp_channel.toml --record`` (18:10 to 18:38):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 9 pins over; worst _39482_/B 0.3248 ns (at most 0.32)
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 99 windows; --seed draws others
   figures: synth_cells=28763 die_area_um2=8357.2 cell_area_um2=5077.1
            wire_length_um=1.7738e+05 power_mw=8.0113 period_ns=0.888
            setup_slack_ns=0.000755 hold_slack_ns=0.002418
   SIGNOFF FAIL scmp_channel (not signed off): 20 passed; failed: gatesim, equiv,
            rtl, power, ir, record; open: electrical

Every failure but one is a pending row under which nothing failed any more:
gatesim (25 of 25 items), equiv, rtl (21 of 20,176 points on random cycles), power
(8.01 mW over the workload window), ir (0.46%) and record (runs/signoff.csv written by
this run). Those rows were removed. The one open item is electrical: nine gate
inputs at SS on a single net, which the fanout repair gave a BUFx2 for 32 loads over
30 x 19 um. The global-route estimate had it under the flow's 0.256 ns target, so the
estimate's layer RC against sign-off's extraction is the next thing to look at.
Setup slack at the worst corner is +0.8 ps and hold +2.4 ps, so the partition has
no margin left for the flat run's few picoseconds.

.. list-table::
   :header-rows: 1

   * - item
     - channel-final-3
     - channel-final-4
   * - checks passing in the whole run
     - (subset only)
     - 20, and 6 more failing only on removed rows
   * - setup, worst corner and mode
     - +4.1 ps
     - +0.8 ps
   * - hold, worst corner and mode
     - +1.2 ps
     - +2.4 ps
   * - pins over the slew limit at SS
     - 20 (scan enable)
     - 9 (one fanout buffer)
   * - structure
     - scan_out[2] with two drivers
     - pass
   * - rtl
     - 1,431 registers differ
     - pass
   * - core insertion, skew, port skew (sign-off)
     - not read
     - 261 ps, 43 ps, 24 ps

With those rows removed, the same database's whole run (18:44 to 19:10, without
``--record``) gave:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN scmp_channel (not signed off): 26 passed; open: electrical;
         not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
