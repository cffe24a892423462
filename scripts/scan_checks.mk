# Scan flush and four-state checks, included by the root Makefile
SCAN_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD ?= $(SCAN_CHECKS_ROOT)/build/checks/scan
FOUR_STATE_BUILD ?= $(SCAN_CHECKS_ROOT)/build/checks/four_state

# one pinned core by default
SCAN_CHECKS_CPUS ?= 14
SCAN_CHECKS_PIN = $(if $(SCAN_CHECKS_CPUS),taskset -c $(SCAN_CHECKS_CPUS))

# SCAN_TOP_STAGE=place flushes the placed top instead of the final one.
SCAN_TOP_STAGE ?= final
SCAN_CHANNEL_NETLIST ?= $(CHANNEL_BUILD)/final/6_final.v
SCAN_TOP_NETLIST ?= $(if $(filter place,$(SCAN_TOP_STAGE)),$(SCAN_BUILD)/netlists/top_place.v,$(TOP_BUILD)/final/6_final.v)
SCAN_CHANNEL_SYNCHRONIZERS ?= $(CHANNEL_BUILD)/synth/synchronizers.txt
SCAN_TOP_SYNCHRONIZERS ?= $(TOP_BUILD)/orfs/results/asap7/scmp_top/base/synchronizers.txt
FOUR_STATE_TOP_NETLIST ?= $(TOP_BUILD)/synth/1_synth.v
FOUR_STATE_CHANNEL_NETLIST ?= $(CHANNEL_BUILD)/synth/1_synth.v

SCAN_FLUSH = $(SCAN_CHECKS_PIN) $(PYTHON_EXE) $(SCAN_CHECKS_ROOT)/scripts/scan_flush.py --flow-home $(FLOW_HOME)
FOUR_STATE = $(SCAN_CHECKS_PIN) $(PYTHON_EXE) $(SCAN_CHECKS_ROOT)/scripts/four_state.py --flow-home $(FLOW_HOME)

.PHONY: check-scan-flush-channel check-scan-flush-top check-scan-flush-broken check-four-state \
  check-four-state-broken scan-check-tools four-state-tools

scan-check-tools:
	command -v verilator >/dev/null || { apt-get update -q && apt-get install -y -q verilator; }

four-state-tools:
	command -v iverilog >/dev/null || { apt-get update -q && apt-get install -y -q iverilog; }

check-scan-flush-channel: scan-check-tools
	$(SCAN_FLUSH) --level channel --netlist $(SCAN_CHANNEL_NETLIST) \
	  --synchronizers $(SCAN_CHANNEL_SYNCHRONIZERS) --work $(SCAN_BUILD)/channel

# The top's chains run on through the partition's netlist. The placed top's
# netlist is written here, since its flow writes none, and never through the
# flow's targets, so that the check starts no flow stage.
SCAN_TOP_PLACED_ODB ?= $(TOP_BUILD)/place/3_place.odb
check-scan-flush-top: scan-check-tools
ifeq ($(SCAN_TOP_STAGE),place)
	rm -f $(SCAN_TOP_NETLIST)
	mkdir -p $(dir $(SCAN_TOP_NETLIST))
	NETLIST_ODB=$(SCAN_TOP_PLACED_ODB) NETLIST_OUT=$(SCAN_TOP_NETLIST) $(SCAN_CHECKS_PIN) openroad -exit -no_splash \
	  -threads 1 $(SCAN_CHECKS_ROOT)/tests/sim/scan/write_netlist.tcl
endif
	$(SCAN_FLUSH) --level top --netlist $(SCAN_TOP_NETLIST) --channel-netlist $(SCAN_CHANNEL_NETLIST) \
	  --synchronizers $(SCAN_TOP_SYNCHRONIZERS) --channel-synchronizers $(SCAN_CHANNEL_SYNCHRONIZERS) \
	  --work $(SCAN_BUILD)/top

# The flush must fail on broken copies of the partition's netlist, each for the
# fault that was put in (exit code 1; 2 would mean that it could not run).
SCAN_BROKEN = $(SCAN_BUILD)/broken
check-scan-flush-broken: scan-check-tools
	$(SCAN_CHECKS_PIN) $(PYTHON_EXE) $(SCAN_CHECKS_ROOT)/tests/cases/scan_chain_broken.py $(SCAN_CHANNEL_NETLIST) \
	  $(FLOW_HOME) $(SCAN_BROKEN)
	for variant in traced simulated; do \
	  status=0; \
	  $(SCAN_FLUSH) --level channel --netlist $(SCAN_BROKEN)/$$variant.v \
	    --synchronizers $(SCAN_CHANNEL_SYNCHRONIZERS) --work $(SCAN_BROKEN)/$$variant \
	    > $(SCAN_BROKEN)/$$variant.log 2>&1 || status=$$?; \
	  cat $(SCAN_BROKEN)/$$variant.log; \
	  test $$status -eq 1 || { echo "scan flush on $$variant.v: exit $$status, expected 1"; exit 1; }; \
	done
	grep -q '^FAIL chain 0 is cut' $(SCAN_BROKEN)/traced.log
	grep -q '^FAIL chain 2 forks' $(SCAN_BROKEN)/traced.log
	grep -Eq '^ +0 .* FAIL [0-9]+ shifts, traced [0-9]+$$' $(SCAN_BROKEN)/simulated.log
	grep -Eq '^ +1 .* FAIL inverted, expected true$$' $(SCAN_BROKEN)/simulated.log
	grep -Eq '^ +2 .* FAIL ' $(SCAN_BROKEN)/simulated.log
	@echo "check-scan-flush-broken: the flush failed on every broken chain"

check-four-state: four-state-tools
	$(FOUR_STATE) --top-netlist $(FOUR_STATE_TOP_NETLIST) --channel-netlist $(FOUR_STATE_CHANNEL_NETLIST) \
	  --work $(FOUR_STATE_BUILD)/netlist

# The run must fail with the top's clock gates closed through reset.
FOUR_STATE_BROKEN = $(FOUR_STATE_BUILD)/broken
check-four-state-broken: four-state-tools
	mkdir -p $(FOUR_STATE_BROKEN)
	$(SCAN_CHECKS_PIN) $(PYTHON_EXE) $(SCAN_CHECKS_ROOT)/tests/cases/four_state_closed_gates.py $(FOUR_STATE_TOP_NETLIST) \
	  $(FOUR_STATE_BROKEN)/1_synth.v
	status=0; \
	$(FOUR_STATE) --skip-rtl --top-netlist $(FOUR_STATE_BROKEN)/1_synth.v \
	  --channel-netlist $(FOUR_STATE_CHANNEL_NETLIST) --work $(FOUR_STATE_BROKEN) \
	  > $(FOUR_STATE_BROKEN)/run.log 2>&1 || status=$$?; \
	cat $(FOUR_STATE_BROKEN)/run.log; \
	test $$status -eq 1 || { echo "four-state on the closed gates: exit $$status, expected 1"; exit 1; }
	grep -Eq '^  axi_awvalid +[1-9][0-9]* of' $(FOUR_STATE_BROKEN)/run.log
	@echo "check-four-state-broken: the run failed with the gates closed"
