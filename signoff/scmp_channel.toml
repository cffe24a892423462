# Channel partition, hardened once and placed four times
include = "signoff/scmp_channel.limits.toml"
design = "designs/scmp_channel.json"

[files]
synth = "build/channel/synth/1_synth.v"
odb = "build/channel/final/6_final.odb"
gds = "build/channel/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel/shift.sdc"]

# the top's SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Port budgets of the partition, derived from the top's in the plan (Port budgets)
[[timing.port]]
name = ["link_*", "channel_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = ["fault_*"]
modes = ["func"]
output_ns = [0.0, 0.710]

[[timing.port]]
name = ["pix_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.122]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["lane*"]
modes = ["func", "shift"]
output_ns = [0.060, -0.060]
against = "pin"

# scan chains outside shift, a third of each chain's clock period
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = ["scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 1.122]
output_ns = [0.0, 1.122]

[[timing.port]]
name = ["scan_in[2]", "scan_out[2]"]
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# fault pins read by the tester through the top in shift
[[timing.port]]
name = ["fault_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# tester I/O in scan shift, 0.5 ns of the top's wiring added
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["pix_rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.333]

# The top's own registers drive and capture the other ports, and take as long
# in shift as in func.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# power at the workload's full four-channel load
[power]
workload = "test=workload"
from_ns = "workload_load_from_ns"
to_ns = "workload_load_to_ns"

# Crossings, by scheme
[[crossing]]
scheme = "synchroniser"
from = ["channel_run"]
to = ["u_run_sync.first_stage"]
reason = "the top's channel enable, a level synchronized into the pixel side"

[[crossing]]
scheme = "synchroniser"
from = ["fault_crc_flag", "fault_region_flag", "fault_underflow_flag", "u_pixel_fifo.read_gray", "u_pixel_fifo.read_pointer[4]", "u_pixel_fifo.read_reset", "u_pixel_fifo.request", "u_pixel_fifo.write_gray", "u_pixel_fifo.write_pointer[4]", "u_station.g_signature[*].u_signature_sync.acknowledge", "u_station.g_signature[*].u_signature_sync.request", "u_station.u_underflow_sync.acknowledge", "u_station.u_underflow_sync.request", "u_stopped_sync.data_out", "u_timing.blank_toggle", "u_timing.stopped", "u_timing.underflow_toggle"]
reason = "levels, toggles, handshake requests and acknowledges, and the pixel FIFO's Gray pointers (whose top bit synthesis shares with the binary pointer's), each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_station.u_underflow_sync.held", "u_station.g_signature[*].u_signature_sync.held"]
reason = "handshake data, held until the synchronized acknowledge returns, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.entries"]
reason = "pixel FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "static"
from = ["u_station.v_active", "u_station.v_blank", "u_station.h_active", "u_station.h_blank", "u_station.region_x_first", "u_station.region_x_last", "u_station.region_y_first", "u_station.region_y_last", "u_station.layer_height", "u_station.layer_width", "u_station.layer_alphas", "u_station.layer_x", "u_station.layer_y", "u_station.layer_colours", "u_station.layer_enable", "u_station.layer_check", "u_station.region_reference"]
reason = "configuration registers of the ring station, written (and cleared after a ring reset) only while the channel's ENABLE bit is 0 and the channel shows stopped (the station refuses writes otherwise), so static whenever the core and pixel sides read them"
