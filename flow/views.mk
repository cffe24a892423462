# Hand-off views of both levels, written from their final databases into build/views
VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(VIEWS_ROOT)/build/views

# The final databases come from each level's own targets. VIEWS_UPSTREAM=
# (empty) writes the views from the databases as they stand.
VIEWS_UPSTREAM ?= channel-abstract top-final

# one thread a session, at most three sessions, on three pinned cores
VIEWS_CPUS ?= 12-14
VIEWS_OPENROAD = $(if $(VIEWS_CPUS),taskset -c $(VIEWS_CPUS)) openroad -exit -no_splash -threads 1

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,scmp_channel.lef scmp_channel_slow.lib scmp_channel_fast.lib \
  scmp_channel_typical.lib scmp_channel.gds scmp_channel.v scmp_channel_physical.v scmp_channel.spef \
  scmp_channel_func.sdc scmp_channel_shift.sdc scmp_top.gds scmp_top.lef scmp_top.v scmp_top_physical.v \
  scmp_top.spef scmp_top_func.sdc scmp_top_shift.sdc)

views_final = $(if $(filter top,$(1)),$(TOP_BUILD),$(CHANNEL_BUILD))/final

# One session: settings, script, log. It ends its lane, with its log's tail,
# when it fails.
views_session = $(1) $(VIEWS_OPENROAD) $(VIEWS_ROOT)/flow/views/$(2).tcl > $(VIEWS_DIR)/logs/$(3).log 2>&1 \
  || { tail -20 $(VIEWS_DIR)/logs/$(3).log; echo "views: $(3) failed"; exit 1; }

# Constraint sessions read both corners' libraries as the flows do: the top
# also reads its SRAMs and the partition's timing views.
VIEWS_SRAM_LIBS = $(foreach master,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(CHANNEL_LIB_DIR)/$(master).lib)
views_libs = $(call channel_corner_libs,$(2)) \
  $(if $(filter top,$(1)),$(VIEWS_SRAM_LIBS) $(CHANNEL_BUILD)/abstract/scmp_channel_$(3).lib)
views_sdc = $(call views_session,VIEWS_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_ROOT=$(VIEWS_ROOT) \
  VIEWS_SLOW_LIBS="$(call views_libs,$(1),SS,slow)" VIEWS_FAST_LIBS="$(call views_libs,$(1),FF,fast)" \
  VIEWS_ODB=$(call views_final,$(1))/6_final.odb VIEWS_SPEF=$(call views_final,$(1))/6_final.spef \
  VIEWS_OUT=$(VIEWS_DIR)/scmp_$(1)_$(2).sdc,sdc,scmp_$(1)_$(2)_sdc)
views_netlist = $(call views_session,VIEWS_ODB=$(call views_final,$(1))/6_final.odb VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_DESIGN=scmp_$(1),netlist,scmp_$(1)_netlist)

# The partition's abstract and Liberty are its flow's own (channel-abstract,
# one session a corner). GDS and SPEF are the flows' final ones: ASAP7 has one
# set of extraction rules, so one SPEF a level serves every corner.
views: $(VIEWS_UPSTREAM)
	rm -rf $(VIEWS_FILES) $(VIEWS_DIR)/logs
	mkdir -p $(VIEWS_DIR)/logs
	@echo "views: eight sessions on the final databases, logs in $(VIEWS_DIR)/logs"
	@( set -e; $(call views_sdc,top,func); $(call views_sdc,top,shift) ) & top=$$!; \
	( set -e; $(call views_sdc,channel,func); $(call views_sdc,channel,shift) ) & channel=$$!; \
	( set -e; \
	  cp $(CHANNEL_BUILD)/abstract/scmp_channel.lef $(CHANNEL_BUILD)/abstract/scmp_channel_slow.lib \
	    $(CHANNEL_BUILD)/abstract/scmp_channel_fast.lib $(CHANNEL_BUILD)/abstract/scmp_channel_typical.lib $(VIEWS_DIR)/; \
	  cp $(CHANNEL_BUILD)/final/6_final.gds $(VIEWS_DIR)/scmp_channel.gds; \
	  cp $(CHANNEL_BUILD)/final/6_final.spef $(VIEWS_DIR)/scmp_channel.spef; \
	  cp $(TOP_BUILD)/final/6_final.gds $(VIEWS_DIR)/scmp_top.gds; \
	  cp $(TOP_BUILD)/final/6_final.spef $(VIEWS_DIR)/scmp_top.spef; \
	  $(call views_netlist,channel); \
	  $(call views_netlist,top); \
	  $(call views_session,VIEWS_ODB=$(TOP_BUILD)/final/6_final.odb VIEWS_OUT=$(VIEWS_DIR)/scmp_top.lef,lef,scmp_top_lef) ); \
	layout=$$?; wait $$top; top=$$?; wait $$channel; channel=$$?; \
	test $$layout = 0 -a $$top = 0 -a $$channel = 0
	@for view in $(VIEWS_FILES); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)"
