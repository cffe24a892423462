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

# fault pins read by the tester through the top in shift
[[timing.port]]
name = ["fault_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# tester I/O in scan shift, 0.5 ns of the top's wiring added
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
