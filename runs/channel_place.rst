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
