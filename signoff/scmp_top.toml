# Top level with its sixteen SRAMs and four channel partitions
include = "signoff/scmp_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/1_synth.v"
odb = "build/top/final/6_final.odb"
gds = "build/top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "scmp_channel"
lef = "build/channel/abstract/scmp_channel.lef"
gds = "build/channel/final/6_final.gds"
lib = { slow = "build/channel/abstract/scmp_channel_slow.lib", fast = "build/channel/abstract/scmp_channel_fast.lib", typical = "build/channel/abstract/scmp_channel_typical.lib" }
report = "build/signoff/scmp_channel/report.json"

# Scan ports outside shift, a third of each chain's clock period: chains 0 to 4
# core, 5 to 8 pixel, 9 ring
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]"]
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

# held at 0 by the tester outside shift
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 1.122]
output_ns = [0.0, 1.122]

[[timing.port]]
name = ["scan_in[9]", "scan_out[9]"]
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

# scan is stitched in the layout; the partitions' scan inputs, which the top's
# chains rewire, are read only while scan_en is high, so they are held as well
[[inserted]]
hold = { scan_en = 0, "u_channel*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the top's chains rewire the partitions' scan inputs, which the partitions read only in shift mode (scan_en high)"

# power at the workload's full four-channel load
[power]
workload = "test=workload"
from_ns = "workload_load_from_ns"
to_ns = "workload_load_to_ns"

# AXI fields that the interface fixes: one ID each way, 32-byte aligned
# addresses, 32-byte beats, incrementing bursts of 2 or 16 beats, full strobes
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_arid", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awlen[0]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[0]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_wstrb"]
reason = "fixed by the interface: one AWID and one ARID, tiles and segments 64-byte aligned, 256-bit beats, INCR bursts of 2 or 16 beats, every byte written"

# Responses come back in order on one ID, a read burst's end is counted, and
# only the error bit of a response is needed.
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid", "axi_bresp[0]", "axi_rresp[0]", "axi_rlast"]
reason = "one ID each way, so responses return in order and IDs carry nothing; the reader counts a burst's beats; SLVERR and DECERR both have bit 1 set"

# Crossings, by scheme
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n", "core_rst_n", "pix_rst_n*"]
reason = "each domain's reset, asserted at once and released through a two-stage synchronizer in each clock that takes it (core_rst_n also in ring_clk, for the ring station's copies of ECC_COUNT and BUFFERS)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_control.g_pixel[*].u_pix_reset.reset_out_n"]
reason = "a channel's synchronized pixel reset, taken into the core side's restart synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_control.channel_reset", "g_channel[*].u_control.pixel_wake", "g_channel[*].u_control.stopped", "g_channel[*].u_icon.load_ack", "u_clock_control.g_pixel_gate[*].parked", "u_ring_station.channel_enable", "u_ring_station.icon_request", "g_channel[*].u_control.fault_status"]
reason = "levels, requests and acknowledges, and status and fault bits read by the ring station, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.g_counter_sync[*].u_ecc_count_sync.request", "u_ring_station.g_counter_sync[*].u_ecc_count_sync.acknowledge", "u_ring_station.g_counter_sync[*].u_buffer_status_sync.request", "u_ring_station.g_counter_sync[*].u_buffer_status_sync.acknowledge"]
reason = "handshake requests and acknowledges of ECC_COUNT and BUFFERS, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.g_counter_sync[*].u_ecc_count_sync.held", "u_ring_station.g_counter_sync[*].u_buffer_status_sync.held"]
reason = "ECC_COUNT and BUFFERS handshake data, held until the synchronized acknowledge returns, and taken only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_control.channel_run", "g_channel[*].u_control.running"]
to = ["u_ring_station.g_status_sync[*].u_running.first_stage"]
reason = "the channel's run level, read by the ring station (synthesis merges the equal registers channel_run and running, and keeps either name)"

[[crossing]]
scheme = "other"
from = ["g_channel[*].u_control.channel_run", "g_channel[*].u_control.running"]
to = ["u_channel*.channel_run"]
reason = "the run level enters the partition on core_clk and is synchronized there into the pixel side (the partition's own crossing list); synthesis merges the equal registers channel_run and running, and keeps either name"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.icon_data_high", "u_ring_station.icon_data_low", "u_ring_station.icon_pointer"]
reason = "icon words and address, held by the ring station until the synchronized load acknowledge, and written into the icon store only on the synchronized load request"

[[crossing]]
scheme = "static"
from = ["u_ring_station.base0_register", "u_ring_station.base1_register", "u_ring_station.lines_register", "u_ring_station.tiles_register"]
reason = "frame buffer bases and frame sizes, written (and cleared after a ring reset) only while the channel's ENABLE bit is 0 and the channel shows stopped, so static whenever the core side reads them"
