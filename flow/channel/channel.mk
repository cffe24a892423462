# Channel partition targets, included by the root Makefile
CHANNEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHANNEL_BUILD ?= $(CHANNEL_ROOT)/build/channel
CHANNEL_CONFIG := $(CHANNEL_ROOT)/flow/channel/config.mk
CHANNEL_RESULTS = $(CHANNEL_BUILD)/orfs/results/asap7/scmp_channel/base
CHANNEL_REPORTS = $(CHANNEL_BUILD)/orfs/reports/asap7/scmp_channel/base
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
CHANNEL_RTL ?= $(sort $(wildcard $(CHANNEL_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(CHANNEL_ROOT)/rtl/channel/*.sv))

# eight threads, pinned when CHANNEL_CPUS names the cores (taskset list)
CHANNEL_THREADS ?= 8
CHANNEL_CPUS ?=
CHANNEL_PIN = $(if $(CHANNEL_CPUS),taskset -c $(CHANNEL_CPUS))

# floorplan target, in percent of the core, and the frozen core height in rows
# (die 100.17 x 83.43 um since the RTL freeze)
CHANNEL_UTILIZATION := 58
CHANNEL_CORE_ROWS := 301

# The platform sets DONT_USE_CELLS itself, so it is given on make's command line.
# DFFHQx4 has no scan twin.
CHANNEL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

CHANNEL_ORFS = $(CHANNEL_PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CHANNEL_CONFIG) WORK_HOME=$(CHANNEL_BUILD)/orfs NUM_CORES=$(CHANNEL_THREADS) \
  CHANNEL_RTL="$(CHANNEL_RTL)" DONT_USE_CELLS="$(CHANNEL_DONT_USE)"

# Stage keys
# A key holds the hashes of a stage's inputs and settings, chained to the key
# of the stage before. It is rewritten only when its content changes, so a
# stage runs again on changed content and never on a touched date.
CHANNEL_KEYS = $(CHANNEL_BUILD)/keys
CHANNEL_SETTINGS = $(CHANNEL_RTL) $(CHANNEL_DONT_USE) $(CHANNEL_UTILIZATION) $(CHANNEL_CORE_ROWS)

channel_synth_inputs = $(CHANNEL_RTL) $(CHANNEL_CONFIG) \
  $(wildcard $(CHANNEL_ROOT)/constraints/channel/*.sdc) $(CHANNEL_ROOT)/flow/common/synth.tcl
channel_floorplan_inputs = $(CHANNEL_ROOT)/flow/channel/floorplan.py \
  $(CHANNEL_ROOT)/flow/channel/pins.tcl $(CHANNEL_ROOT)/flow/channel/post_floorplan.tcl \
  $(CHANNEL_ROOT)/flow/common/scan_swap.tcl $(CHANNEL_ROOT)/flow/channel/pdn.tcl \
  $(CHANNEL_ROOT)/flow/channel/parasitics.tcl
channel_place_inputs = $(CHANNEL_ROOT)/flow/common/scan_stitch.tcl $(CHANNEL_ROOT)/flow/common/scan_chains.tcl $(CHANNEL_ROOT)/flow/common/supply_connect.tcl
channel_cts_inputs = $(CHANNEL_ROOT)/flow/channel/post_cts.tcl $(CHANNEL_ROOT)/flow/common/scan_reorder.tcl $(CHANNEL_ROOT)/flow/channel/lane_match.tcl $(CHANNEL_ROOT)/flow/common/supply_connect.tcl
channel_route_inputs = $(CHANNEL_ROOT)/flow/common/pre_global_route.tcl
channel_eco_inputs = $(CHANNEL_ROOT)/flow/common/eco.tcl $(CHANNEL_ROOT)/flow/common/supply_connect.tcl \
  $(CHANNEL_ROOT)/constraints/channel/func.sdc $(CHANNEL_ROOT)/flow/channel/eco_pre.tcl
channel_final_inputs =
channel_abstract_inputs = $(CHANNEL_ROOT)/flow/channel/abstract.tcl $(CHANNEL_ROOT)/flow/channel/clock_arc.py $(channel_abstract_odb)

define channel_key
$(CHANNEL_KEYS)/$(1).sha: FORCE $(if $(2),$(CHANNEL_KEYS)/$(2).sha)
	@mkdir -p $$(@D)
	@{ $(if $(2),cat $(CHANNEL_KEYS)/$(2).sha;) echo '$$(CHANNEL_SETTINGS)$$(if $$(channel_$(1)_settings), $$(channel_$(1)_settings))'; \
	  sha256sum $$(channel_$(1)_inputs) /dev/null; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "channel: $(1) inputs changed"; fi
endef
$(eval $(call channel_key,synth,))
$(eval $(call channel_key,floorplan,synth))
$(eval $(call channel_key,place,floorplan))
$(eval $(call channel_key,cts,place))
$(eval $(call channel_key,route,cts))
$(eval $(call channel_key,eco,route))
$(eval $(call channel_key,final,eco))
$(eval $(call channel_key,abstract,final))

.PHONY: FORCE channel-synth channel-floorplan channel-place channel-cts channel-route \
  channel-eco channel-final channel-abstract channel-check-floorplan channel-check-floorplan-broken
FORCE:

channel-synth: $(CHANNEL_BUILD)/synth/1_synth.odb
channel-floorplan: $(CHANNEL_BUILD)/floorplan.odb
channel-place: $(CHANNEL_BUILD)/placed.odb
channel-cts: $(CHANNEL_BUILD)/cts.odb
channel-route: $(CHANNEL_BUILD)/routed.odb
channel-eco: $(CHANNEL_BUILD)/eco/5_route.odb
channel-final: $(CHANNEL_BUILD)/final/6_final.odb
channel-abstract: $(CHANNEL_BUILD)/abstract/scmp_channel.lef

# synthesis
$(CHANNEL_BUILD)/synth/1_synth.odb: $(CHANNEL_KEYS)/synth.sha
	$(CHANNEL_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(@D)
	cp $(CHANNEL_RESULTS)/1_2_yosys.v $(@D)/1_synth.v
	cp $(CHANNEL_RESULTS)/synchronizers.txt $(CHANNEL_REPORTS)/synth_stat.txt $(@D)/
	cp $(CHANNEL_RESULTS)/1_synth.odb $@

# Floorplan: the frozen outline, checked against the synthesized area and its scan flops.
$(CHANNEL_BUILD)/floorplan.odb: $(CHANNEL_KEYS)/floorplan.sha | $(CHANNEL_BUILD)/synth/1_synth.odb
	$(PYTHON_EXE) $(CHANNEL_ROOT)/flow/channel/floorplan.py \
	  --stat $(CHANNEL_BUILD)/synth/synth_stat.txt \
	  --synchronizers $(CHANNEL_BUILD)/synth/synchronizers.txt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --utilization $(CHANNEL_UTILIZATION) --rows $(CHANNEL_CORE_ROWS) --out $(CHANNEL_BUILD)/floorplan.txt
	$(CHANNEL_ORFS) do-floorplan "DIE_AREA=$$(sed -n 1p $(CHANNEL_BUILD)/floorplan.txt)" \
	  "CORE_AREA=$$(sed -n 2p $(CHANNEL_BUILD)/floorplan.txt)"
	cp $(CHANNEL_RESULTS)/2_floorplan.odb $@

# placement, scan chains stitched after global placement
$(CHANNEL_BUILD)/placed.odb: $(CHANNEL_KEYS)/place.sha | $(CHANNEL_BUILD)/floorplan.odb
	$(CHANNEL_ORFS) do-place
	cp $(CHANNEL_RESULTS)/3_place.odb $@

# clock tree, then the fwd_clk delay cells matched to the lane at each corner,
# both corners evaluated side by side, one session each
CHANNEL_LANE = $(CHANNEL_BUILD)/lane
channel_lane_match = CHANNEL_ROOT=$(CHANNEL_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  LANE_ODB=$(CHANNEL_RESULTS)/4_cts.odb $(CHANNEL_PIN) openroad -exit -no_splash -threads 1 \
  $(CHANNEL_ROOT)/flow/channel/lane_match.tcl
$(CHANNEL_BUILD)/cts.odb: $(CHANNEL_KEYS)/cts.sha | $(CHANNEL_BUILD)/placed.odb
	$(CHANNEL_ORFS) do-cts
	mkdir -p $(CHANNEL_LANE)
	LANE_MODE=evaluate LANE_LIBS="$(call channel_corner_libs,SS)" LANE_TABLE=$(CHANNEL_LANE)/slow.txt \
	  $(channel_lane_match) > $(CHANNEL_LANE)/slow.log 2>&1 & slow=$$!; \
	LANE_MODE=evaluate LANE_LIBS="$(call channel_corner_libs,FF)" LANE_TABLE=$(CHANNEL_LANE)/fast.txt \
	  $(channel_lane_match) > $(CHANNEL_LANE)/fast.log 2>&1 & fast=$$!; \
	wait $$slow || { tail -20 $(CHANNEL_LANE)/slow.log; exit 1; }; \
	wait $$fast || { tail -20 $(CHANNEL_LANE)/fast.log; exit 1; }
	LANE_MODE=apply LANE_TABLES="$(CHANNEL_LANE)/slow.txt $(CHANNEL_LANE)/fast.txt" LANE_OUT=$(CHANNEL_RESULTS)/4_cts.odb \
	  $(channel_lane_match) > $(CHANNEL_LANE)/apply.log 2>&1 || { tail -20 $(CHANNEL_LANE)/apply.log; exit 1; }
	grep FLW-0963 $(CHANNEL_LANE)/apply.log
	cp $(CHANNEL_RESULTS)/4_cts.odb $@

$(CHANNEL_BUILD)/routed.odb: $(CHANNEL_KEYS)/route.sha | $(CHANNEL_BUILD)/cts.odb
	$(CHANNEL_ORFS) PRE_GLOBAL_ROUTE_TCL=$(CHANNEL_ROOT)/flow/common/pre_global_route.tcl do-route
	cp $(CHANNEL_RESULTS)/5_route.odb $@

# ECO round on the routed partition (flow/common/eco.tcl, flow variant 'eco'):
# both corners timed on the database's own extraction, written in a session of
# its own, and slew and capacitance repaired with a tenth of margin. The
# estimate that the repair after global routing reads let one net of 32 loads
# reach 0.325 ns at SS on routed wire (channel-final-4).
# Setup is repaired to 5 ps and hold to 10 ps on the routed wire as well:
# channel-final-6 missed setup by 1.97 ps on one endpoint behind a BUFx2 of 32
# loads, and its hold, repaired to 12 ps before routing, read +3.6 ps routed.
CHANNEL_ECO_RESULTS = $(CHANNEL_BUILD)/orfs/results/asap7/scmp_channel/eco
CHANNEL_ECO_SETTINGS = ECO_REPAIR="design setup hold" ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10
channel_eco_settings = $(CHANNEL_ECO_SETTINGS)
$(CHANNEL_BUILD)/eco/5_route.odb: $(CHANNEL_KEYS)/eco.sha | $(CHANNEL_BUILD)/routed.odb
	mkdir -p $(CHANNEL_ECO_RESULTS)
	rm -f $(CHANNEL_ECO_RESULTS)/5_route.odb $(CHANNEL_ECO_RESULTS)/eco_before.spef
	$(CHANNEL_ORFS) FLOW_VARIANT=eco ECO_EXTRACT=$(CHANNEL_BUILD)/routed.odb ECO_SPEF=$(CHANNEL_ECO_RESULTS)/eco_before.spef \
	  RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_extract run
	$(CHANNEL_ORFS) FLOW_VARIANT=eco ECO_ROOT=$(CHANNEL_ROOT) ECO_SPEF=$(CHANNEL_ECO_RESULTS)/eco_before.spef \
	  ECO_ODB=$(CHANNEL_BUILD)/routed.odb ECO_SDC=$(CHANNEL_ROOT)/constraints/channel/func.sdc \
	  ECO_PRE_TCL=$(CHANNEL_ROOT)/flow/channel/eco_pre.tcl $(CHANNEL_ECO_SETTINGS) \
	  RUN_SCRIPT=$(CHANNEL_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(CHANNEL_ECO_RESULTS)/5_route.odb
	mkdir -p $(@D)
	cp $(CHANNEL_ECO_RESULTS)/5_route.odb $@

# final database from the ECO round's routed partition
$(CHANNEL_BUILD)/final/6_final.odb: $(CHANNEL_KEYS)/final.sha | $(CHANNEL_BUILD)/eco/5_route.odb
	rm -f $(CHANNEL_ECO_RESULTS)/6_*
	$(CHANNEL_ORFS) FLOW_VARIANT=eco do-finish do-gds
	mkdir -p $(@D)
	cp $(CHANNEL_ECO_RESULTS)/6_final.gds $(CHANNEL_ECO_RESULTS)/6_final.v $(CHANNEL_ECO_RESULTS)/6_final.sdc \
	  $(CHANNEL_ECO_RESULTS)/6_final.spef $(@D)/
	cp $(CHANNEL_ECO_RESULTS)/6_final.odb $@

# floorplan and scan targets of the placed partition
channel-check-floorplan: $(CHANNEL_BUILD)/placed.odb
	$(PYTHON_EXE) $(CHANNEL_ROOT)/scripts/check_floorplan.py --level channel

# the same check on a partition one row taller, which must fail on its outline
channel-check-floorplan-broken: $(CHANNEL_BUILD)/placed.odb
	openroad -python -exit $(CHANNEL_ROOT)/tests/cases/channel_floorplan_broken.py $< $(CHANNEL_BUILD)/broken_placed.odb
	! $(PYTHON_EXE) $(CHANNEL_ROOT)/scripts/check_floorplan.py --level channel \
	  --placed $(CHANNEL_BUILD)/broken_placed.odb > $(CHANNEL_BUILD)/broken_floorplan.txt
	cat $(CHANNEL_BUILD)/broken_floorplan.txt
	grep -q '^FAIL outline' $(CHANNEL_BUILD)/broken_floorplan.txt

# Partition views: LEF and one Liberty a corner, each corner in a session of its
# own. CHANNEL_ABSTRACT_SOURCE picks the stage; the top is placed on views of the
# placed partition until the routed one exists.
CHANNEL_ABSTRACT_SOURCE ?= final
channel_abstract_odb = $(if $(filter placed,$(CHANNEL_ABSTRACT_SOURCE)),$(CHANNEL_BUILD)/placed.odb,$(CHANNEL_BUILD)/final/6_final.odb)
channel_abstract_spef = $(CHANNEL_BUILD)/final/6_final.spef
CHANNEL_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# the platform's files, one a group (a second RVT FF SIMPLE file is left out)
channel_corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120,\
  $(CHANNEL_LIB_DIR)/asap7sc7p5t_$(firstword $(subst _, ,$(group)))_$(vt)_$(1)_nldm_$(lastword $(subst _, ,$(group))).lib.gz) \
  $(CHANNEL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

$(CHANNEL_BUILD)/abstract/scmp_channel.lef: $(CHANNEL_KEYS)/abstract.sha | $(channel_abstract_odb)
	mkdir -p $(@D)
	for pair in slow:SS fast:FF typical:TT; do \
	  corner=$${pair%%:*}; kit=$${pair##*:}; \
	  case $$kit in SS) libs="$(call channel_corner_libs,SS)";; FF) libs="$(call channel_corner_libs,FF)";; *) libs="$(call channel_corner_libs,TT)";; esac; \
	  ABSTRACT_LIBS="$$libs" ABSTRACT_ODB=$(channel_abstract_odb) ABSTRACT_SPEF=$(channel_abstract_spef) \
	  ABSTRACT_PROPAGATED=$(if $(filter placed,$(CHANNEL_ABSTRACT_SOURCE)),0,1) \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(@D) CHANNEL_ROOT=$(CHANNEL_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_splash -threads $(CHANNEL_THREADS) $(CHANNEL_ROOT)/flow/channel/abstract.tcl \
	    > $(@D)/abstract_$$corner.log 2>&1 || { tail -20 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
