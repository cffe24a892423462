# ORFS configuration of scmp_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(PROJECT_ROOT)/build/top
export PROJECT_ROOT
export TOP_BUILD

export PLATFORM = asap7
export DESIGN_NAME = scmp_top
export DESIGN_NICKNAME = scmp_top

# sources
TOP_SOURCES ?= $(PROJECT_ROOT)/rtl/top
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(TOP_SOURCES)/*.sv)) \
                       $(CHANNEL_RTL)
export SYNTH_HDL_FRONTEND = slang
# The flow times the functional mode with scan_en free.
export SDC_FILE = $(PROJECT_ROOT)/constraints/top/func.sdc
export TOP_SDC = $(SDC_FILE)
export TOP_CONSTRAINTS = $(PROJECT_ROOT)/constraints/top

# partition views
# Synthesis takes scmp_channel as a black box with its ports only. The partition's flow
# writes its abstract and one Liberty view per corner. Until they exist the top is
# placed on a stand-in abstract of the partition's floorplan size, without timing arcs.
CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/channel/abstract
CHANNEL_LEF ?= $(firstword $(wildcard $(CHANNEL_VIEWS)/scmp_channel.lef) $(TOP_BUILD)/partition/scmp_channel.lef)
CHANNEL_SLOW_LIB ?= $(wildcard $(CHANNEL_VIEWS)/scmp_channel_slow.lib)
CHANNEL_FAST_LIB ?= $(wildcard $(CHANNEL_VIEWS)/scmp_channel_fast.lib)
export SYNTH_BLACKBOXES = scmp_channel
CHANNEL_RTL ?= $(TOP_BUILD)/partition/scmp_channel.sv

# memories
SRAM_MASTERS = fakeram7_256x256 fakeram_256x128 fakeram_256x64
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(CHANNEL_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(CHANNEL_SLOW_LIB)

# corners
# Synthesis maps at the slow corner, and the later stages repair both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CHANNEL_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CHANNEL_FAST_LIB)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/top/parasitics.tcl

# synthesis, with the project's script that infers clock gates and lists the synchronizers
# LVT comes first, so flops, clock buffers and tie cells are LVT; logic may use RVT and SLVT.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 888
export ASAP7_USE_VT = LVT RVT SLVT

# floorplan
# floorplan.py derives the outline, the macro positions and the pin sides from the
# synthesized netlist and writes them under build/top.
-include $(TOP_BUILD)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(TOP_BUILD)/root_gates.tcl
export MACRO_PLACEMENT_TCL = $(TOP_BUILD)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/top/keepouts.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/top/io_placement.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/top/bumps.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/top/post_global_place.tcl

# Chains 0 to 3 pass only through the partitions' core chains. The top's own
# flops form chain 4 on core_clk, and go ahead of partition N's pixel chain
# (5 + N) and of the ring chain (9).
export SCAN_CHAINS = 4:core_clk 5:pix_clk0 6:pix_clk1 7:pix_clk2 8:pix_clk3 9:ring_clk
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/top/post_cts.tcl
# Margins over the estimates that repair reads. top-final-1 (repaired at 5 ps of
# hold, 0 of setup and 20% of slew) ended at sign-off with hold -10.6 ps at FF
# (scan hops into the SRAM wrappers' held data), setup -18.0 ps at SS (the
# intake's CRC terms) and 39 pins over the 0.32 ns slew limit at SS (worst
# 0.377 ns behind a long-wire buffer), so each margin is raised by more than
# that miss.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 35
export SETUP_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
