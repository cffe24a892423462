# Standby power and SLVT share, included by the root Makefile
POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_BUILD ?= $(POWER_ROOT)/build/checks/power
POWER_BROKEN = $(POWER_BUILD)/broken

# one pinned core by default
POWER_CPUS ?= 13
POWER_PIN = $(if $(POWER_CPUS),taskset -c $(POWER_CPUS))

POWER_TOP_NETLIST ?= $(TOP_BUILD)/final/6_final.v
POWER_CHANNEL_NETLIST ?= $(CHANNEL_BUILD)/final/6_final.v

STANDBY_POWER = $(PYTHON_EXE) $(POWER_ROOT)/scripts/standby_power.py --flow-home $(FLOW_HOME) \
  --cpus '$(POWER_CPUS)' --top-netlist $(POWER_TOP_NETLIST) --channel-netlist $(POWER_CHANNEL_NETLIST)
SLVT_SHARE = $(POWER_PIN) $(PYTHON_EXE) $(POWER_ROOT)/scripts/slvt_share.py

.PHONY: check-standby-power check-standby-power-broken check-slvt-share check-slvt-share-broken

check-standby-power:
	$(STANDBY_POWER) --build $(POWER_BUILD)

# The workload's activity, taken as the standby one, must miss the limit. The workload
# run is reused from check-standby-power when its netlists and windows are unchanged.
check-standby-power-broken:
	mkdir -p $(POWER_BROKEN)
	$(STANDBY_POWER) --build $(POWER_BUILD) --workload-only
	$(POWER_PIN) $(PYTHON_EXE) $(POWER_ROOT)/tests/cases/standby_activity_swapped.py \
	  $(POWER_BUILD)/workload_load.corrected.saif $(POWER_BROKEN)/standby.saif
	status=0; \
	$(STANDBY_POWER) --build $(POWER_BUILD) --standby-activity $(POWER_BROKEN)/standby.saif \
	  > $(POWER_BROKEN)/standby_power.log 2>&1 || status=$$?; \
	cat $(POWER_BROKEN)/standby_power.log; \
	test $$status -eq 1 || { echo "standby power on the workload's activity: exit $$status, expected 1"; exit 1; }
	grep -q '^STANDBY POWER FAIL: ratio 1\.0000 ' $(POWER_BROKEN)/standby_power.log
	@echo "check-standby-power-broken: the check failed on the workload's activity as standby"

check-slvt-share:
	$(SLVT_SHARE) --top-netlist $(POWER_TOP_NETLIST) --channel-netlist $(POWER_CHANNEL_NETLIST)

check-slvt-share-broken:
	mkdir -p $(POWER_BROKEN)
	$(POWER_PIN) $(PYTHON_EXE) $(POWER_ROOT)/tests/cases/slvt_swapped.py $(POWER_CHANNEL_NETLIST) \
	  $(POWER_BROKEN)/channel_slvt.v
	status=0; \
	$(SLVT_SHARE) --top-netlist $(POWER_TOP_NETLIST) --channel-netlist $(POWER_BROKEN)/channel_slvt.v \
	  > $(POWER_BROKEN)/slvt_share.log 2>&1 || status=$$?; \
	cat $(POWER_BROKEN)/slvt_share.log; \
	test $$status -eq 1 || { echo "SLVT share on the swapped partition: exit $$status, expected 1"; exit 1; }
	grep -q '^SLVT SHARE FAIL: ' $(POWER_BROKEN)/slvt_share.log
	@echo "check-slvt-share-broken: the check failed on the partition with SLVT swapped in"
