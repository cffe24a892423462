# ORFS design configuration of the channel partition
CHANNEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CHANNEL_ROOT

export DESIGN_NAME = scmp_channel
export DESIGN_NICKNAME = scmp_channel
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(CHANNEL_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(CHANNEL_ROOT)/flow/common/synth.tcl
# -nofsm keeps each state machine's encoding as the RTL writes it: channel-final-6's
# synthesis recoded the layers' two-bit load_state as four one-hot bits, and the
# sign-off's rtl check could then not pair those registers with the RTL's.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# constraints; the flow times the functional mode with scan_en free
export SDC_FILE = $(CHANNEL_ROOT)/constraints/channel/func.sdc
export CHANNEL_SDC = $(SDC_FILE)
export CHANNEL_CONSTRAINTS = $(CHANNEL_ROOT)/constraints/channel

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(CHANNEL_ROOT)/flow/channel/parasitics.tcl

# floorplan, pins and grid
export FOOTPRINT_TCL = $(CHANNEL_ROOT)/flow/channel/pins.tcl
export POST_FLOORPLAN_TCL = $(CHANNEL_ROOT)/flow/channel/post_floorplan.tcl
export PDN_TCL = $(CHANNEL_ROOT)/flow/channel/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CHANNEL_ROOT)/flow/common/supply_connect.tcl
export SCAN_CLOCKS = core_clk pix_clk ring_clk

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHANNEL_ROOT)/flow/channel/post_cts.tcl
# Hold inside the partition read about 10 ps worse in flat timing across both
# levels than in the partition's own sign-off (top-final-3: -7.9 ps at FF in
# u_channel3 against +2.5), so the flow repairs hold to 12 ps.
export HOLD_SLACK_MARGIN = 12
# Repair aims a fifth under the slew limit: routed wire took scan_en's leaves from
# the estimate to 0.342 ns against 0.32 in the first full run.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1
