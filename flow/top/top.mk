# Top-level flow targets, included by the root Makefile

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/top
TOP_CONFIG = $(TOP_ROOT)/flow/top/config.mk
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/scmp_top/base
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# twelve threads on twelve pinned cores by default; the stage keys hold the count
TOP_THREADS ?= 12
TOP_CPUS ?= 0-11
TOP_PIN = $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))

# The platform sets DONT_USE_CELLS itself, so it is given here on the command line.
# DFFHQx4 has no scan twin, and the scan flop replaces DFFHQN later.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(TOP_PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs TOP_BUILD=$(TOP_BUILD) \
	NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)'

# partition views, as config.mk finds them, and the layout merged into the top's GDS
TOP_CHANNEL_GDS = $(TOP_ROOT)/build/channel/final/6_final.gds
TOP_CHANNEL_VIEWS = $(wildcard $(TOP_ROOT)/build/channel/abstract/scmp_channel*)
TOP_STANDIN_LEF = $(TOP_BUILD)/partition/scmp_channel.lef
TOP_PACKAGES = $(TOP_ROOT)/rtl/common/scmp_pkg.sv $(TOP_ROOT)/rtl/channel/scmp_channel_pkg.sv

TOP_SOURCES ?= $(TOP_ROOT)/rtl/top
TOP_RTL = $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv $(TOP_SOURCES)/*.sv))
TOP_SDC = $(sort $(wildcard $(TOP_ROOT)/constraints/top/*.sdc))
TOP_FLOORPLAN_HOOKS = $(addprefix $(TOP_ROOT)/flow/top/,floorplan.py keepouts.tcl pdn.tcl bumps.tcl io_placement.tcl parasitics.tcl) \
  $(TOP_ROOT)/flow/common/scan_swap.tcl $(wildcard $(TOP_ROOT)/build/channel/abstract/scmp_channel.lef)
TOP_CTS_HOOKS = $(addprefix $(TOP_ROOT)/flow/,top/pre_cts.tcl top/post_cts.tcl top/clock_slew.tcl top/clock_balance.tcl top/sram_channels.tcl top/gap_buffers.tcl common/scan_reorder.tcl common/scan_chains.tcl \
  common/supply_connect.tcl)

# Stage keys
# Each stage keeps its database under build/top and runs again only when the content of
# its inputs changes, never on a touched date. Its .inputs file holds the hashes of its
# files and the flow's settings, and is rewritten only when one of them differs.
TOP_SETTINGS = $(TOP_DONT_USE) | $(TOP_THREADS) | $(TOP_SOURCES)
define top_hash
	@mkdir -p $(dir $(1))
	@{ echo '$(TOP_SETTINGS)$(if $(3), | $(3))'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

.PHONY: top-partition-views top-synth top-floorplan top-global-place top-place top-cts top-route top-eco top-eco-broken top-final top-check-floorplan top-check-floorplan-broken top-picture top-place-report top-clean FORCE
FORCE:

# The partition's ports for the top's synthesis, and a stand-in abstract until its
# flow writes the real one.
top-partition-views: $(TOP_STANDIN_LEF)
$(TOP_BUILD)/partition.inputs: FORCE
	$(call top_hash,$@,$(TOP_ROOT)/flow/top/floorplan.py $(TOP_ROOT)/rtl/channel/scmp_channel.sv $(TOP_PACKAGES))
$(TOP_STANDIN_LEF): $(TOP_BUILD)/partition.inputs
	$(PYTHON_EXE) $(TOP_ROOT)/flow/top/floorplan.py standin $(TOP_ROOT)/rtl/channel/scmp_channel.sv $(TOP_PACKAGES) $(@D)

# synthesis
top-synth: $(TOP_BUILD)/synth/1_synth.odb
$(TOP_BUILD)/synth.inputs: $(TOP_STANDIN_LEF) FORCE
	$(call top_hash,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_ROOT)/flow/common/synth.tcl $(TOP_STANDIN_LEF))
$(TOP_BUILD)/synth/1_synth.odb: $(TOP_BUILD)/synth.inputs
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/1_2_yosys.v $(@D)/1_synth.v
	cp $(TOP_BUILD)/orfs/reports/asap7/scmp_top/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(TOP_RESULTS)/1_synth.odb $@

# floorplan: outline, macros and pin sides from the netlist, then the flow's floorplan,
# taps and power grid
top-floorplan: $(TOP_BUILD)/floorplan/2_floorplan.odb
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth/1_synth.odb FORCE
	$(call top_hash,$@,$< $(TOP_FLOORPLAN_HOOKS) $(TOP_SDC) $(TOP_CONFIG))

# The flow's floorplan takes its masters from the synthesis database, which holds
# the partition as it was read at synthesis: the stand-in when the partition had
# no abstract yet. top-final-4 was so laid out on the stand-in (83.70 um high
# against the abstract's 83.43, pins 0.144 um off) and failed lvs and macros. So
# the database is written again here from the netlist with the partition's
# abstract, and the floorplan stops when there is no abstract, unless
# TOP_ALLOW_STANDIN=1 asks for a trial on the stand-in.
TOP_ALLOW_STANDIN ?=
$(TOP_BUILD)/floorplan/2_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	@test -f $(TOP_ROOT)/build/channel/abstract/scmp_channel.lef -o -n "$(TOP_ALLOW_STANDIN)" || \
	  { echo "top floorplan: no partition abstract in build/channel/abstract (make channel-abstract first, or TOP_ALLOW_STANDIN=1)"; exit 1; }
	rm -f $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-1_synth
	$(TOP_PIN) openroad -python -exit $(TOP_ROOT)/flow/top/floorplan.py plan $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)
	$(TOP_ORFS) do-floorplan
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# global placement, then legal placement
top-global-place: $(TOP_BUILD)/place/3_3_place_gp.odb
$(TOP_BUILD)/global_place.inputs: $(TOP_BUILD)/floorplan/2_floorplan.odb FORCE
	$(call top_hash,$@,$< $(TOP_BUILD)/pin_placement.tcl $(addprefix $(TOP_ROOT)/flow/,top/port_buffers.tcl top/post_global_place.tcl common/scan_stitch.tcl common/scan_chains.tcl) $(TOP_SDC) $(TOP_CONFIG))
$(TOP_BUILD)/place/3_3_place_gp.odb: $(TOP_BUILD)/global_place.inputs
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/3_3_place_gp.odb $@

top-place: $(TOP_BUILD)/place/3_place.odb
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/place/3_3_place_gp.odb FORCE
	$(call top_hash,$@,$< $(TOP_SDC) $(TOP_CONFIG))
$(TOP_BUILD)/place/3_place.odb: $(TOP_BUILD)/place.inputs
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@

# clock tree, routing and the final database, as sign-off reads them
top-cts: $(TOP_BUILD)/cts/4_cts.odb
$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place/3_place.odb FORCE
	$(call top_hash,$@,$< $(TOP_SDC) $(TOP_CONFIG) $(TOP_CTS_HOOKS) $(TOP_CHANNEL_VIEWS))
$(TOP_BUILD)/cts/4_cts.odb: $(TOP_BUILD)/cts.inputs
	$(TOP_ORFS) PRE_CTS_TCL=$(TOP_ROOT)/flow/top/pre_cts.tcl do-cts
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/4_cts.odb $@

# global routing's layer capacity, for routing and the ECO round (flow/top/fastroute.tcl):
# the flow reads FASTROUTE_TCL only at its floorplan, so the routing stage sources it
# in its own pre-global-route hook (flow/top/pre_global_route.tcl)
TOP_FASTROUTE = $(TOP_ROOT)/flow/top/fastroute.tcl
# Ahead of detailed routing, slew is repaired TOP_SLEW_MARGIN percent inside the
# limit on the placement's estimate, and the top-level nets of port paths under
# TOP_WIRES_TARGET ps of setup at SS are routed again globally on TOP_WIRES_LAYERS
# (flow/top/pre_detail_route.tcl).
TOP_WIRES = TOP_SLEW_MARGIN=5 TOP_WIRES_TARGET=10 TOP_WIRES_LAYERS=M5-M7
top-route: $(TOP_BUILD)/route/5_route.odb
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/cts/4_cts.odb FORCE
	$(call top_hash,$@,$< $(TOP_SDC) $(TOP_CONFIG) $(TOP_ROOT)/flow/common/pre_global_route.tcl $(TOP_ROOT)/flow/top/pre_global_route.tcl $(TOP_FASTROUTE) $(TOP_ROOT)/flow/top/pre_detail_route.tcl $(TOP_ROOT)/flow/common/supply_connect.tcl,$(TOP_WIRES))
$(TOP_BUILD)/route/5_route.odb: $(TOP_BUILD)/route.inputs
	$(TOP_ORFS) PRE_GLOBAL_ROUTE_TCL=$(TOP_ROOT)/flow/top/pre_global_route.tcl FASTROUTE_TCL=$(TOP_FASTROUTE) \
	  PRE_DETAIL_ROUTE_TCL=$(TOP_ROOT)/flow/top/pre_detail_route.tcl $(TOP_WIRES) do-route
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/5_route.odb $@

# ECO round on the routed top, timed on its own extraction (flow/common/eco.tcl
# with ECO_EXTRACT), in the flow variant 'eco', and saved as a stage of its own:
# the final database comes from it unless TOP_FINAL_SOURCE=route.
#
# TOP_ECO_KIND = swap (the default): threshold-voltage swaps only
# (flow/top/eco_swap.tcl), which move no cell and change no wire: drivers of pins
# within 5% of the slew limit take a faster twin, cells on paths under 3 ps of
# setup at SS a faster one where 5 ps of hold stays (top-final-11's routing read
# -10.8 ps), and cells on paths within 5 ps of hold at FF a slower one where 10 ps
# of setup stays. top-final-9's routed
# database missed sign-off by hold -2.7 ps on 5 endpoints and 33 slew pins (worst
# 0.3646 ns), and a round that reroutes costs more than two hours on this machine.
#
# TOP_ECO_KIND = reroute: the earlier round (flow/common/eco.tcl). The drivers of
# the extraction's slew violators are upsized (flow/top/eco_slew.tcl), then slew
# is repaired with a tenth of margin, setup with 20 ps and hold with 25 ps, and
# every net is routed again (flow/top/eco_reroute.tcl), so the slack moves with the
# new wires: on top-final-8 the round left every endpoint 10 ps clear and
# sign-off then read setup -6.7 ps (a shift of at least 17 ps) and hold -10.6 ps
# at FF (at least 21 ps).
TOP_ECO_KIND ?= swap
# Core clock trim ahead of the swaps (flow/top/clock_trim.tcl): clock buffers take
# a twin until the flat core clock at SS is within 590 ps of insertion and 90 ps
# of skew (the specification's 600 and 100, less 10 ps), at most 40 swaps, with a
# partition's leaves taken 25 ps after its pin's arrival plus its view's insertion
# (flat timing on top-final-10 read 16 to 28 ps).
TOP_CLOCK_TRIM ?= 590 90 40 25
top-eco: $(TOP_BUILD)/eco/5_route.odb
TOP_ECO_RESULTS = $(TOP_BUILD)/orfs/results/asap7/scmp_top/eco
TOP_ECO_HOOKS = $(addprefix $(TOP_ROOT)/flow/,common/eco.tcl top/eco_pre.tcl top/fastroute.tcl \
	$(if $(filter swap,$(TOP_ECO_KIND)),top/eco_swap.tcl top/clock_trim.tcl,common/supply_connect.tcl top/eco_reroute.tcl top/eco_slew.tcl top/eco_reroute_pins.txt))
TOP_ECO_SETTINGS = $(if $(filter swap,$(TOP_ECO_KIND)),\
	TOP_ECO_KIND=swap ECO_SLEW_MARGIN=5 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_SETUP_TARGET=3 ECO_CLOCK_TRIM="$(TOP_CLOCK_TRIM)",\
	TOP_ECO_KIND=reroute ECO_REPAIR="design setup hold" ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=25 \
	ECO_EDITS_TCL=$(TOP_ROOT)/flow/top/eco_reroute.tcl \
	ECO_REROUTE_PINS=$(TOP_ROOT)/flow/top/eco_reroute_pins.txt)
TOP_ECO_SCRIPT = $(TOP_ROOT)/flow/$(if $(filter swap,$(TOP_ECO_KIND)),top/eco_swap.tcl,common/eco.tcl)
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/route/5_route.odb FORCE
	$(call top_hash,$@,$< $(TOP_SDC) $(TOP_CONFIG) $(TOP_ECO_HOOKS) $(TOP_CHANNEL_VIEWS),$(TOP_ECO_SETTINGS))
$(TOP_BUILD)/eco/5_route.odb: $(TOP_BUILD)/eco.inputs
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/eco_before.spef
	$(TOP_ORFS) FLOW_VARIANT=eco ECO_EXTRACT=$(TOP_BUILD)/route/5_route.odb ECO_SPEF=$(TOP_ECO_RESULTS)/eco_before.spef \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_extract run
	$(TOP_ORFS) FLOW_VARIANT=eco ECO_ROOT=$(TOP_ROOT) ECO_SPEF=$(TOP_ECO_RESULTS)/eco_before.spef \
	  ECO_ODB=$(TOP_BUILD)/route/5_route.odb ECO_SDC=$(TOP_ROOT)/constraints/top/func.sdc \
	  ECO_PRE_TCL=$(TOP_ROOT)/flow/top/eco_pre.tcl FASTROUTE_TCL=$(TOP_FASTROUTE) $(TOP_ECO_SETTINGS) \
	  RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(TOP_ECO_RESULTS)/5_route.odb
	mkdir -p $(@D)
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(@D)/
	cp $(TOP_ECO_RESULTS)/5_route.odb $@

# The round's own check must stop it on a moved cell (tests/cases/eco_swap_broken.tcl);
# it runs in a flow variant of its own on the routed database.
top-eco-broken: $(TOP_BUILD)/route/5_route.odb
	mkdir -p $(TOP_BUILD)/orfs/results/asap7/scmp_top/eco_broken
	$(TOP_ORFS) FLOW_VARIANT=eco_broken ECO_EXTRACT=$(TOP_BUILD)/route/5_route.odb \
	  ECO_SPEF=$(TOP_BUILD)/orfs/results/asap7/scmp_top/eco_broken/eco_before.spef \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_extract run
	! $(TOP_ORFS) FLOW_VARIANT=eco_broken ECO_ROOT=$(TOP_ROOT) \
	  ECO_SPEF=$(TOP_BUILD)/orfs/results/asap7/scmp_top/eco_broken/eco_before.spef \
	  ECO_ODB=$(TOP_BUILD)/route/5_route.odb ECO_SDC=$(TOP_ROOT)/constraints/top/func.sdc \
	  ECO_PRE_TCL=$(TOP_ROOT)/flow/top/eco_pre.tcl ECO_SLEW_MARGIN=5 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_SETUP_TARGET=3 \
	  RUN_SCRIPT=$(TOP_ROOT)/tests/cases/eco_swap_broken.tcl RUN_LOG_NAME_STEM=5_4_eco run \
	  > $(TOP_BUILD)/orfs/results/asap7/scmp_top/eco_broken/eco.log 2>&1
	grep -q 'FLW-0966' $(TOP_BUILD)/orfs/results/asap7/scmp_top/eco_broken/eco.log
	@echo "top-eco-broken: the round stopped on the moved cell (FLW-0966)"

# Final database, as sign-off reads it: the flow's final stage with the
# partition's layout merged, on the ECO round's database (TOP_FINAL_SOURCE = eco)
# or on the routed top (route).
TOP_FINAL_SOURCE ?= eco
top_final_odb = $(if $(filter eco,$(TOP_FINAL_SOURCE)),$(TOP_BUILD)/eco/5_route.odb,$(TOP_BUILD)/route/5_route.odb)
top_final_variant = $(if $(filter eco,$(TOP_FINAL_SOURCE)),eco,base)
top_final_results = $(TOP_BUILD)/orfs/results/asap7/scmp_top/$(top_final_variant)
top-final: $(TOP_BUILD)/final/6_final.odb
$(TOP_BUILD)/final.inputs: $(top_final_odb) FORCE
	$(call top_hash,$@,$< $(TOP_SDC) $(TOP_CONFIG) $(TOP_ROOT)/flow/top/pre_final_report.tcl $(TOP_CHANNEL_GDS),$(TOP_FINAL_SOURCE))
$(TOP_BUILD)/final/6_final.odb: $(TOP_BUILD)/final.inputs
	rm -f $(top_final_results)/6_*
	$(TOP_ORFS) FLOW_VARIANT=$(top_final_variant) PRE_FINAL_REPORT_TCL=$(TOP_ROOT)/flow/top/pre_final_report.tcl \
	  ADDITIONAL_GDS=$(TOP_CHANNEL_GDS) do-finish do-gds
	mkdir -p $(@D)
	cp $(top_final_results)/6_final.gds $(top_final_results)/6_final.v $(top_final_results)/6_final.sdc \
	  $(top_final_results)/6_final.spef $(@D)/
	cp $(top_final_results)/6_final.odb $@

# the project's own check of the placed floorplan
top-check-floorplan: $(TOP_BUILD)/place/3_place.odb
	openroad -python -exit $(TOP_ROOT)/scripts/check_top_floorplan.py $< $(TOP_CONFIG)

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/synth $(TOP_BUILD)/floorplan $(TOP_BUILD)/place $(TOP_BUILD)/cts \
	  $(TOP_BUILD)/route $(TOP_BUILD)/eco $(TOP_BUILD)/final $(TOP_BUILD)/*.inputs

# layout picture of the placed top
top-picture: $(TOP_BUILD)/place/3_3_place_gp.odb
	openroad -python -exit $(TOP_ROOT)/flow/top/picture.py dump $< $(TOP_BUILD)/place/shapes.txt
	$(PYTHON_EXE) $(TOP_ROOT)/flow/top/picture.py draw $(TOP_BUILD)/place/shapes.txt $(TOP_BUILD)/place/picture.png

# The check must fail on a placement broken on purpose.
top-check-floorplan-broken: $(TOP_BUILD)/place/3_place.odb
	openroad -python -exit $(TOP_ROOT)/tests/cases/top_floorplan_broken.py $< $(TOP_BUILD)/place/broken.odb
	! openroad -python -exit $(TOP_ROOT)/scripts/check_top_floorplan.py $(TOP_BUILD)/place/broken.odb $(TOP_CONFIG)

# slow-corner timing and congestion of the legal placement
top-place-report: $(TOP_BUILD)/place/3_place.odb
	$(TOP_ORFS) TOP_REPORT_ODB=$< TOP_REPORT_DIR=$(TOP_BUILD)/place/report \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/top/report_place.tcl run
