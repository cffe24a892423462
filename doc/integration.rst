Saury-SCMP integration notes
============================

Saury-SCMP is delivered to the SoC as one hard block, ``scmp_top``, of 440.91 x 220.59 um
in ASAP7. It holds the top level's own logic, the sixteen SRAMs along its south edge and
four copies of the channel partition ``scmp_channel`` (100.17 x 83.43 um) in a row along
its north edge, channel 0 in the west. The SoC's compositor and memory NoC connect on the
south edge, the four display bridges on the north edge above their partitions, and the
register ring, the faults and scan on the west edge. The east edge has no pins.

These notes are for the engineer who places the block in the SoC. Port behaviour is
specified in the interface document (Saury-SCMP interface), and the reasons behind the
floorplan and the budgets are in the plan (Saury-SCMP plan).

The block is not signed off yet. Every measured figure below comes from the current
runs, top-final-8 for the top and channel-final-8 for the partition, and names its run
where it was read. Rows that still name top-final-6 were read on that run and not
again on top-final-8 (the floorplan and pins are the same).
The clock, lane, power, standby and timing figures stand in tables with a ``run`` column,
so that they can be brought up to date from the final sign-off run. Figures that rest on
the kit's abstract SRAM models or on the partition's timing abstract are marked as
estimates.

Hand-off views
--------------

``make views`` builds every view from the final databases of both levels into
``build/views``. It builds the databases first through each level's own targets
(``channel-abstract``, ``top-final``), and ``make views VIEWS_UPSTREAM=`` writes the views
from the databases as they stand. The scripts are in ``flow/views``, and each session's
log is kept in ``build/views/logs``.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - content
   * - ``scmp_top.gds``
     - top
     - layout, with the partition's layout merged in (the flow's final GDS)
   * - ``scmp_top.lef``
     - top
     - abstract with the pins, and every layer that the block uses obstructed over the outline
   * - ``scmp_top.v``
     - top
     - final netlist without fill, tap and decap cells
   * - ``scmp_top_physical.v``
     - top
     - final netlist with every cell and its supply pins, for LVS
   * - ``scmp_top.spef``
     - top
     - parasitics of the top's own nets (the partitions as instances)
   * - ``scmp_top_func.sdc``, ``scmp_top_shift.sdc``
     - top
     - constraints of the ``func`` and ``shift`` modes with the tree built
   * - ``scmp_channel.gds``
     - partition
     - layout
   * - ``scmp_channel.lef``
     - partition
     - abstract, as the top was built on
   * - ``scmp_channel_slow.lib``, ``scmp_channel_fast.lib``, ``scmp_channel_typical.lib``
     - partition
     - timing views at SS, FF and TT, each written in a session with that corner alone
   * - ``scmp_channel.v``
     - partition
     - final netlist without fill, tap and decap cells
   * - ``scmp_channel_physical.v``
     - partition
     - final netlist with every cell and its supply pins
   * - ``scmp_channel.spef``
     - partition
     - parasitics of the partition, read once for each copy (``read_spef -path u_channelN``)
   * - ``scmp_channel_func.sdc``, ``scmp_channel_shift.sdc``
     - partition
     - constraints of the ``func`` and ``shift`` modes with the tree built

ASAP7 has one set of extraction rules, so each level has one SPEF, and it serves the
slow, fast and typical corners alike. The SDC views are the project's constraints
(``constraints/top`` and ``constraints/channel``) as the flow reads them once the clock
tree is built, with propagated clocks, written by the timer. The timer drops comments, so
the written reason for each exception is found in the source files. In the ``func`` view
``scan_en`` is held at 0 by case analysis, as sign-off holds it.

The SRAM cells in the GDS are empty. The kit's SRAMs (``fakeram7_256x256``,
``fakeram_256x128``, ``fakeram_256x64``) come with an abstract, a typical-only Liberty
and no layout, so the SoC's stream-out must put a real memory's layout in their place.

Pins
----

Every signal pin sits on the die's edge. The pin sides follow from the floorplan script
(``flow/top/floorplan.py``), and the flow's pin placer chose the tracks and layers. The
table is read from the final database of top-final-6, and the exact positions are in
``scmp_top.lef``. Coordinates are in um from the die's lower left
corner, x along the south and north edges and y along the west edge.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - side
     - layers
     - span
   * - ``core_clk``
     - 1
     - south
     - M5
     - x 219.52
   * - ``core_rst_n``
     - 1
     - south
     - M5
     - x 204.25
   * - compositor stream ``cmp_``
     - 262
     - south
     - M5 (167), M7 (95)
     - x 188.80 to 271.74
   * - AXI write address, data, response (``axi_aw``, ``axi_w``, ``axi_b``)
     - 358
     - south
     - M5, M7
     - x 102.40 to 278.99
   * - AXI read address and data (``axi_ar``, ``axi_r``)
     - 324
     - south
     - M5, M7
     - x 103.45 to 317.01
   * - lane 0 (``lane0_``, 63 pins), ``fwd_clk0``, ``pix_clk0``, ``pix_rst_n0``
     - 66
     - north
     - M5, M7
     - x 42.19 to 74.36
   * - lane 1, ``fwd_clk1``, ``pix_clk1``, ``pix_rst_n1``
     - 66
     - north
     - M5, M7
     - x 150.48 to 181.69
   * - lane 2, ``fwd_clk2``, ``pix_clk2``, ``pix_rst_n2``
     - 66
     - north
     - M5, M7
     - x 257.74 to 289.88
   * - lane 3, ``fwd_clk3``, ``pix_clk3``, ``pix_rst_n3``
     - 66
     - north
     - M5, M7
     - x 365.90 to 398.08
   * - ring ``ring_in_``, ``ring_ready``, ``ring_rst_n``
     - 12
     - west
     - M6
     - y 98.26 to 114.90
   * - ring ``ring_out_``, ``ring_clk``
     - 11
     - west
     - M4
     - y 127.16 to 130.62
   * - faults ``fault_``
     - 20
     - west
     - M4 (18), M6 (2)
     - y 119.89 to 130.14
   * - scan ``scan_en``, ``scan_in``, ``scan_out``
     - 21
     - west
     - M4
     - y 127.26 to 131.29
   * - supplies ``VDD``, ``VSS``
     - 36, 32
     - top face
     - M9
     - see Power

The north pins of each channel lie above its partition, with ``pix_clkN`` and
``fwd_clkN`` side by side near the middle of the group (``pix_clk0`` at x 59.00,
``fwd_clk0`` at x 57.66). The west pins lie level with the band of top-level logic
between the SRAMs (y 1.10 to 85.10) and the partitions (y 132.34 to 215.77).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
     - setup / hold uncertainty
   * - ``core_clk``
     - south, x 219.52
     - 0.888 ns (1.126 GHz)
     - 10 ns
     - 27 / 8 ps
   * - ``pix_clk0`` to ``pix_clk3``
     - north, above each partition
     - 3.367 ns (297 MHz)
     - 10 ns
     - 100 / 8 ps
   * - ``fwd_clk0`` to ``fwd_clk3``
     - north, output
     - generated from ``pix_clkN``
     - generated from ``pix_clkN``
     - 8 / 8 ps
   * - ``ring_clk``
     - west, y 127.16
     - 10 ns (100 MHz)
     - 10 ns
     - 300 / 8 ps

All clocks are asynchronous to each other. The constraints have no clock groups. Each
crossing is bounded instead by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, of at most the shorter period (700 ps on Gray-coded pointers).
Inside the block ``core_clk`` passes five clock gates near its root (one for each channel
and one for the shared units), and each ``pix_clkN`` a gate beside its pin. ``ring_clk`` is
never gated.

The insertion below is counted flat, from the clock pin to every flop and SRAM of both
levels. The limit is 600 ps of insertion and 100 ps of skew for the core and pixel clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion SS
     - skew SS
     - insertion FF
     - skew FF
     - run
   * - ``core_clk``
     - 629.9 ps (miss)
     - 124.2 ps (miss)
     - 419.2 ps
     - 93.6 ps
     - flat clock check, top-final-8 and channel-final-8
   * - ``pix_clk0``
     - 265.3 ps
     - 20.9 ps
     - 156.6 ps
     - 10.3 ps
     - same
   * - ``pix_clk1``
     - 265.0 ps
     - 20.9 ps
     - 156.5 ps
     - 10.3 ps
     - same
   * - ``pix_clk2``
     - 265.1 ps
     - 21.0 ps
     - 156.6 ps
     - 10.3 ps
     - same
   * - ``pix_clk3``
     - 264.7 ps
     - 21.1 ps
     - 156.3 ps
     - 10.3 ps
     - same
   * - ``ring_clk``
     - 599.8 ps
     - 183.1 ps
     - 430.0 ps
     - 161.6 ps
     - same (no limit)

The port budgets count from the mean clock arrival at the block's registers, not from
the clock pin (see Timing views). For ``core_clk`` that mean is 516.6 ps at SS at the top's
port registers (sign-off of top-final-8), and the partition's own core clock arrives at
its registers 250.8 ps after its pin at SS (sign-off of channel-final-8).

Display lanes
-------------

Each lane carries two 10:10:10 pixels (``laneN_pixel``, 60 bits), ``laneN_de``,
``laneN_hs`` and ``laneN_vs``. The lane and ``fwd_clkN`` are launched on the same rising
edge of ``pix_clkN``. The lane flops and the gate of ``fwd_clkN`` hang on one leaf of the
pixel tree inside the partition, and ``fwd_clkN`` then passes delay cells matched to the
flops' clock-to-output and the same pin buffer type as the data. The specification
requires every lane pin to sit within +/-75 ps of the rising edge of ``fwd_clkN`` at the
block's pins, at the slow and the fast corner. The bridge samples the lane on the falling
edge of ``fwd_clkN``, half a pixel period later.

The constraints state the window directly. ``fwd_clkN`` is a generated clock on its output
pin, each lane pin has an output delay of -75 ps (max) and +75 ps (min) against it, and
``set_multicycle_path 0 -setup`` with ``set_multicycle_path -1 -hold`` from ``pix_clkN`` to
``fwd_clkN`` put both checks on the launching edge. The partition keeps +/-60 ps of the
window at its own pins and leaves 15 ps to the top's wiring.

The window is measured for each lane pin as its arrival against ``fwd_clkN``'s, with the
pessimism of their common clock path given back. A negative value means the pin changes
before the clock edge.

.. list-table::
   :header-rows: 1

   * - lane
     - window SS
     - window FF
     - run
   * - 0
     - -43.0 to +39.6 ps
     - -26.7 to +20.4 ps
     - flat lane check, top-final-8 and channel-final-8
   * - 1
     - -43.1 to +38.4 ps
     - -26.7 to +19.7 ps
     - same
   * - 2
     - -43.2 to +38.6 ps
     - -26.7 to +19.9 ps
     - same
   * - 3
     - -43.3 to +39.2 ps
     - -26.9 to +20.1 ps
     - same

Sign-off of top-final-6 meets the lane's output checks at the top's pins (output setup
+19.5 ps at SS), and sign-off of channel-final-8 meets the partition's +/-60 ps.

From the second ``pix_clkN`` edge after ``pix_rst_nN`` is asserted the lane is low, and from
the third ``fwd_clkN`` is held low. After an
enable or any restart the lane stays blank (DE low) until the channel's first shown frame,
while HS and VS run.

Resets
------

Each clock domain has its own reset, low active. Each is asserted asynchronously and
released through one two-stage synchronizer at the top, which drives the domain's logic
in both levels. Every other flop is reset synchronously, because the kit's scan flop has
no reset pin, so the clocks must run while a reset is asserted. Every clock gate is open
during its domain's reset for the same reason.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - alone, it
   * - ``core_rst_n``
     - ``core_clk``
     - resets the intake, write-back, AXI masters, buffer managers, re-fetch, link and the
       core side of every partition. Enabled channels restart whole and start again at
       their display's next start of vertical blanking.
   * - ``pix_rst_nN``
     - ``pix_clkN``
     - stops channel N as a disable does (drain, then channel reset) and leaves the other
       channels running. The channel starts again at the next start of vertical blanking.
   * - ``ring_rst_n``
     - ``ring_clk``
     - resets the ring stations and clears every channel enable at once, so that running
       channels drain and stop. Each channel's configuration is cleared once it has stopped.

The NoC must be reset together with ``core_rst_n``, because AXI needs both sides of a port
reset together. Channel enables and configuration registers live in the ring domain, so
a core or pixel reset leaves them as they are. The first transfer that each port takes
after its reset, and the rest of the rules, are given in the interface document
(Saury-SCMP interface, Clocks and resets).

The power-on sequence that has been run is the testbench's. Every reset is asserted
together with all clocks running for 16 ring cycles and then released one domain after
another (ring, core, pixel 0 to 3), and the first ring packet is sent once ``ring_ready``
is 1. Since each reset must be held for four edges of its own clock, a pixel clock below
25 MHz needs a longer assertion than those 16 ring cycles. Software then writes a
channel's configuration and icons while the channel is stopped, and sets its enable last.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on one voltage domain. The sign-off
IR limit of 3% a rail (21 mV of 0.7 V) is shared between the levels, because their drops
add. A partition gets 0.5% and the top 2.5%, since the top carries the SRAMs' current and
the partitions'.

The top's grid runs from M1 to M9. M1 and M2 rails follow the rows, and straps run on M5
(0.12 um every 5.4 um), M6 (0.288 um every 5.4 um), M7 (0.544 um every 10.8 um) and M8 and
M9 (1.6 um every 10.8 um) across the whole block. The partition's grid uses M1 to M6,
with its supply pins on M6, and the top joins them from its M7 straps. The SRAMs' supply
pins are M4 stripes, crossed by M5 straps every 2.7 um.

The block is fed through the SoC's bumps, which the top represents as pins on its M9
straps under a 16 um pad. The bumps form two interleaved arrays of 50 um pitch, one for
each rail. The ``VDD`` bumps sit at x = 25 + 50i and y = 25 + 50j um, and the ``VSS`` bumps
25 um further in x and y. That gives 36 ``VDD`` and 32 ``VSS`` bumps inside the outline
(``flow/top/bumps.tcl``). The drop figures below hold for bumps at these positions.

.. list-table::
   :header-rows: 1

   * - figure
     - share or limit
     - value
     - run
   * - static IR drop, partition
     - 0.5%
     - 0.42% on ``VSS``, 0.39% on ``VDD``
     - sign-off of channel-final-8
   * - static IR drop, top
     - 2.5%
     - 1.59% on ``VSS``, 1.30% on ``VDD`` (estimate)
     - sign-off of top-final-8
   * - power of the top in the four-channel workload, as sign-off counts it
     -
     - 165.1 mW (estimate)
     - sign-off of top-final-8
   * - power in the workload, one partition
     -
     - 7.98 mW
     - sign-off of channel-final-8

The SRAM power is the specification's estimate, because the kit's SRAM models carry no
power. It is 6 mW for each ``fakeram7_256x256`` (4), 3.5 mW for each ``fakeram_256x128`` (8) and
2 mW for each ``fakeram_256x64`` (4), 60 mW in all. The top's drop and its power figure
include these estimates, so both are estimates too.

Routing layers and keep-outs
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - grid
     - pins
   * - top
     - M2 to M7
     - M1, M2, M5 to M9
     - M4 and M6 (west), M5 and M7 (south, north), M9 (supplies)
   * - partition
     - M2 to M6
     - M1, M2, M5, M6
     - M4 (west, east), M5 (south, north), M6 (supplies)
   * - SRAM
     - blocks M1 to M4
     - M4 pins
     - M4

The block uses every layer from M1 to M9, and its abstract obstructs each of them over the
whole outline, so the SoC routes nothing across the block. The kit's Pad layer above M9
is left free. Inside the block the top's signals cross the partitions only on M7, and the
SRAMs on M5 to M7.

The keep-outs and halos inside the block are set by the floorplan and grid scripts:

- no row within 1 um of a macro (``MACRO_ROWS_HALO_X`` and ``_Y``)
- the SRAMs' grid halo of 1.0 um beside them and 0.8 um above and below, and the
  partitions' grid halo of 0.5 um
- channels of 8 um between partitions and at the west and east edges (at most 12 um), and a
  core margin of 1.08 um inside the die
- soft placement blockages over the gaps in the SRAM row, which the legalizer may still
  use
- above the partitions, rows only under each channel's lane pins, 4 um to either side
- no pin on a supply strap that reaches the north or south edge

The repository sets no keep-out outside the outline.

Scan and the shift mode
-----------------------

Every flop is a scan flop except those of the synchronizers (reset synchronizers and both
stages of every bit and pointer synchronizer). Those stay outside every chain, 340 at the
top and 52 in each partition. The chains follow the clock domains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - content
     - flops
     - at ``scan_out``
   * - 0 to 3
     - ``core_clk``
     - partition N's core flops
     - 5,695
     - inverted
   * - 4
     - ``core_clk``
     - the top's core flops
     - 7,633
     - inverted
   * - 5 to 8
     - ``pix_clkN``
     - the top's pixel flops of channel N, then partition N's
     - 144
     - true
   * - 9
     - ``ring_clk``
     - the top's ring flops, then partitions 0 to 3
     - 3,714
     - true

The lengths are those of top-final-6 and channel-final-8, as the project's scan flush
traced and shifted them. The kit's scan flop has only an inverted output, so each stage
inverts, and a chain of odd length delivers its data inverted.

In the ``shift`` mode every clock is driven at 10 ns by the tester and ``scan_en`` is 1,
which opens every clock gate through its test enable. The tester takes 4.5 ns of the
period at every port. In the ``func`` mode ``scan_en`` must be held at 0, and the scan
ports carry no data.

Standby
-------

In standby the car is parked and every channel is disabled. Each channel's gates and the
shared units' gate are closed, and only the ring domain runs. The clocks may keep running
at the pins, as they did when the figure below was measured. An icon load or an enable
written while ``core_clk`` is stopped completes once it runs again. The procedure over the
ring:

#. Write 0 to each channel's bit of ``ENABLE`` (top station, address 0x01).
#. Each channel then blanks its lane and stops counting underflows, drains (no AXI burst
   open or outstanding, every CRC store complete, no re-fetch read outstanding), holds
   its core and pixel logic in reset for a few cycles with the clocks running, closes its
   gates and reports itself stopped. The drain waits for the compositor to send the rest
   of any tile of that channel that is being written.
#. Poll ``STATUS`` (top station, address 0x02) until every channel shows stopped and none
   running, with no icon load pending.
#. Once every channel is stopped and the AXI port is idle, the shared gate closes.
   ``cmp_ready`` is then driven from an ungated flop, at the same rate of one beat every
   four cycles, so the compositor's tiles are still accepted and dropped.

A channel's fault pins stay set through a stop and are cleared when it is enabled again.
An icon load opens that channel's core gate while it is pending. To leave standby,
software sets the enables again, and each channel starts at its display's next start of
vertical blanking.

The limit is standard-cell power in standby of at most 15% of the four-channel 4K60 load.
The measurement runs the gate-level netlists of both levels at TT, once idle and once
with tiles offered at the 4K60 rate and dropped, and the higher of the two counts.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - value
     - run
   * - standard-cell power, standby with tiles offered
     -
     - 2.1317 mW
     - standby check, top-final-8 and channel-final-8
   * - standard-cell power, standby idle
     -
     - 2.0242 mW
     - same
   * - standard-cell power, four-channel workload
     -
     - 50.8865 mW
     - same
   * - ratio
     - 0.15
     - 0.0419
     - same

Timing views
------------

The SDC views and every timing figure above assume the following:

- every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF
- 5% on-chip variation, as derates of 0.95 early and 1.05 late on cells and nets, and
  0.90 and 1.10 on the SRAMs, whose Liberty is typical-only
- in ``func``, 400 ps in and out on the compositor stream, 355 ps in and out on AXI and
  490 ps out on the faults (all on ``core_clk``), 4.5 ns in and out on the ring
  (``ring_clk``), and a third of their chain's clock period on the scan ports
- 4.5 ns in and out at every port in ``shift``
- the kit's SS corner (0.63 V, 100 C) for setup, and SS and FF (0.77 V, 0 C) for hold

Each input and output delay is given against a register of the block whose clock
arrives nearest the mean arrival of its clock, at every corner (``-reference_pin`` in the
SDC views). A budget therefore counts from the clock as the block's registers see it,
not from the clock pin. In the ``shift`` view ``scan_en`` is held at 1. OpenSTA then passes
no rising edge through the kit's clock-gate cells, and the registers behind them go
untimed unless the constant is moved from the port to the loads of the ``scan_en`` tree,
as the project's flat timing does.

The partition's Liberty views were written one corner a session, without the port driver
(which would count into every arc), with the clocks propagated and no source latency.
Their ``pix_clk`` to ``fwd_clk`` arc is written as a combinational arc, so that the top
derives ``fwd_clkN`` through it. Sign-off of the top times the partitions by these views,
so its slack leaves out the paths inside them. The project's flat timing reads both
netlists with each copy's SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup, top (sign-off, partitions by their Liberty)
     - -6.7 ps at SS on 1 endpoint, ``axi_wready`` into a root clock gate's enable (estimate)
     - sign-off of top-final-8
   * - hold, top (sign-off, partitions by their Liberty)
     - -10.6 ps at FF on 1 endpoint, ``axi_rdata[211]`` into the re-fetch reader (estimate)
     - sign-off of top-final-8
   * - setup and hold, partition
     - +8.5 ps, +3.9 ps over every corner and mode
     - sign-off of channel-final-8
   * - setup and hold, flat over both levels
     - setup -16.9 ps at SS at the top and -8.9 ps in ``u_channel3``, hold -3.8 ps at FF at the top
     - flat timing, top-final-8 and channel-final-8

Every path into or out of an SRAM rests on the kit's typical-only SRAM model, so its
slack is an estimate, and so are the top's sign-off figures, which also rest on the
partition's timing views.
