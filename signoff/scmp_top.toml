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

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# power at the workload's full four-channel load
[power]
workload = "test=workload"
from_ns = "workload_load_from_ns"
to_ns = "workload_load_to_ns"
