Fifth pass: the mended RTL
==========================

This pass lays out the RTL with the six mends that the plan lists (RTL freeze) at both
levels. The machine was replaced before it, and its build folder came back empty, so
both levels start from synthesis. The new machine's cores run at 2.6 GHz (the last one's
at 2.0). Times are of 2026-12-26.

What the mends change in the layout
-----------------------------------

The partition gains two ports on ``core_clk``: ``link_bg_epoch`` (the take's epoch with
each background word) and ``link_blank_epoch`` (the synchronized blanking toggle). They
join the link's pin rows on the south edge (``flow/channel/pins.tcl``, and the top's
stand-in in ``flow/top/floorplan.py``) and the link's port budget
(``constraints/channel/ports.sdc``). The pixel FIFO's entries grow from 61 to 62 bits.
At the top, ECC_COUNT and BUFFERS cross into ``ring_clk`` through eight 16-bit
handshakes, and ``core_rst_n`` gets a synchronizer into ``ring_clk``. The top's
synthesis read 35,953 cells (34,848 at the frozen RTL).

Flow changes for the top's open rows
------------------------------------

Both come from top-final-11's sign-off (runs/fourth_pass.rst) and act in the tree stage.

- Electrical: the partition-row step (``flow/top/gap_buffers.tcl``) counted a load as
  across only when the driver and the load both lay within one partition's span, so it
  passed over the net from the pixel-1 restart synchronizer, and the routing stage's
  repair later split two strong-driven nets with BUFx3 wire buffers in the north strip.
  A load now counts when the driver or the load lies over a partition, and every net
  that the step treats, or finds already strong, is set dont-touch, so later repair
  leaves it on its strong driver.
- Clocks: the tree stage's slew step buffers clock loads from 45 ps at the slow corner
  in its estimate (was 50), since six registers of one leaf read up to 62.3 ps at TT
  after routing while their estimate lay under 50 ps. This is a margin on the estimate,
  not a measured cure: whether it keeps that leaf under 60 ps at TT shows only after
  routing.

A scratch tree stage on the frozen RTL (a worktree of dddd1f0 with these two files, the
partition's views from its placed database, three threads) ran both steps: 11 nets got
a strong driver (9 swapped, 2 buffered beside a driver over a partition), and the slew
step placed 26 clock buffers, 3 of them for loads between 45 and 50 ps. Its hold repair
then stopped at the buffer limit (RSZ-0060, -457 ps on ``scan_out[9]``), as expected on
views of an unrouted partition without clock propagation; the stage is not judged by it.

channel-final-10
----------------

``make channel-abstract CHANNEL_THREADS=11 CHANNEL_CPUS=0-10`` from 12:05, the flow
of this commit on the mended RTL. Results are added below as the stages end.
