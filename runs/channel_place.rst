Partition placement
===================

channel-place-1
---------------

The first placement of ``scmp_channel`` at two blend lanes missed the core clock by
41 ps. Only the three fault outputs failed:

.. code-block:: text

   fault_crc        -41.1 ps
   fault_region     -33.3 ps
   fault_underflow   -8.1 ps
   worst internal   +21.2 ps  (g_blend product0/product1, 11 x 10-bit multiply)

Each sticky fault flag also fed its own hold-back logic and the ring station's
synchronizer, so the placer kept it away from its pin, and the path became a
clock-to-output and four buffers against the 150 ps left after the 710 ps output
budget. Moving the flags by placement made it worse (-167 ps). The RTL now gives every
fault pin a register of its own, loaded from the flag, which adds one core cycle to
the fault latency (4 cycles from the tile's last pixel at one or two lanes). The blend
multiply was split into two partial products in the same stage count. The partition
was also 35,503 cells, so ``BLEND_LANES`` went to 1 (trial synthesis record).

channel-place-2
---------------

With one lane and the RTL fixes the partition synthesized to 29,079 cells, the die
came out 100.17 x 83.70 um at 58% utilization, and the placed partition met timing:

.. code-block:: text

   worst slack max 13.14
   tns max 0.00
   worst slack min 4.34

The floorplan check passed 17 of 17 items and the early sign-off run gave SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passing. The
project's supply check first found 3,616 supply pins of repair buffers and lane cells
without a net, because the flow connects supplies only when the grid is built and
``global_connect`` skips ``dont_touch`` cells. A hook after detailed placement and
after the tree now connects them, and the check reads 0 failures on 58,416 pins.

.. image:: pictures/channel_place_2.png
   :width: 60%

Not run here: clock tree, routing, extraction and every sign-off check that needs them.

channel-route-1
---------------

A make of the partition's views ran the stages after placement as well, from the RTL
of 8a4a653 with the flow of 5c9c477, and took the partition through the clock tree,
global and detailed routing, fill and GDS with the stock post-tree settings. This is a
first look for the clock-tree work, not a closure run.

.. code-block:: text

   global route   0 overflow, 26.2% of the resources (M2 49%, M3 38%, M4 26%)
   detailed route 0 violations after the last iteration, 0 antenna violations
   extracted (project's own STA session, rcx rules of the platform)
     SS  setup +24.9 ps  hold -81.9 ps (lane_pixel against fwd_clk)
     FF  setup +86.0 ps  hold -29.6 ps
     core_clk setup skew 161.3 ps (a register at 213.7 ps against a clock gate at 79.3 ps)

Setup holds after routing. The lane outputs miss the hold side of the lane window at
the pins, because the forwarded clock and the lane data are not yet matched by the
tree (the plan's lane leaf and matched delay are clock-tree work). The core tree leaves
its clock gates far earlier than its registers, and two scan-enable paths into the tile
CRC miss hold by 3 ps. The sign-off command was not run on this database.

.. image:: pictures/channel_route_1.png
   :width: 50%
