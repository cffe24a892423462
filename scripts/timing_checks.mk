# Flat timing, clock tree and lane window, the project's own timing checks

TIMING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TIMING_BUILD ?= $(TIMING_ROOT)/build/checks/timing
TIMING_PYTHON ?= python3

# one pinned core, one thread a session
TIMING_CPU ?= 11

# flat reads both levels' final netlists; channel times the partition alone
TIMING_SCOPE ?= flat

# limits of the specification, in ps
TIMING_LIMITS := LIMIT_SETUP_PS=0 LIMIT_HOLD_PS=0 LIMIT_INSERTION_PS=600 LIMIT_SKEW_PS=100

# The lane window is +/-75 ps at the top's pins, and the partition keeps
# +/-60 ps of it at its own.
TIMING_LIMITS += LIMIT_WINDOW_PS=$(if $(filter channel,$(TIMING_SCOPE)),60,75)

TIMING_RUN = $(TIMING_LIMITS) CHANNEL_BUILD=$(CHANNEL_BUILD) TOP_BUILD=$(TOP_BUILD) FLOW_HOME=$(FLOW_HOME) \
  TIMING_BUILD=$(TIMING_BUILD) TIMING_CPU=$(TIMING_CPU) \
  $(TIMING_PYTHON) $(TIMING_ROOT)/scripts/timing_checks.py

# Broken inputs: the partition's netlist with one cell slowed down
TIMING_BROKEN = $(TIMING_BUILD)/broken
timing_broken_netlist = $(TIMING_PYTHON) $(TIMING_ROOT)/tests/cases/timing_broken_netlist.py \
  $(1) $(CHANNEL_BUILD)/final/6_final.v $(TIMING_BROKEN)/$(1).v

.PHONY: check-flat-timing check-clock-tree check-lane-window check-flat-timing-broken \
  check-clock-tree-broken check-lane-window-broken

check-flat-timing:
	$(TIMING_RUN) paths --scope $(TIMING_SCOPE) --out $(TIMING_BUILD)/$(TIMING_SCOPE)/paths

check-clock-tree:
	$(TIMING_RUN) clock_tree --scope $(TIMING_SCOPE) --out $(TIMING_BUILD)/$(TIMING_SCOPE)/clock_tree

check-lane-window:
	$(TIMING_RUN) lane_window --scope $(TIMING_SCOPE) --out $(TIMING_BUILD)/$(TIMING_SCOPE)/lane_window

# Each broken run passes only when its check misses on the slowed cell.
# Lane bit 7's pin buffer leaves it late, so its setup check against the
# forwarded clock misses.
check-flat-timing-broken:
	$(call timing_broken_netlist,lane)
	$(TIMING_RUN) paths --scope $(TIMING_SCOPE) --only func/slow --channel-netlist $(TIMING_BROKEN)/lane.v \
	  --out $(TIMING_BROKEN)/$(TIMING_SCOPE)/paths --watch '^lane\d?_pixel\[7\]$$' \
	  --expect 'figure \S+ setup_wns .*MISS[\s\S]*watch setup lane\d?_pixel\[7\] -\d'

# The leaf buffer above lane flop 7 clocks its sinks late.
check-clock-tree-broken:
	$(call timing_broken_netlist,clock)
	$(TIMING_RUN) clock_tree --scope $(TIMING_SCOPE) --only func/slow --channel-netlist $(TIMING_BROKEN)/clock.v \
	  --out $(TIMING_BROKEN)/$(TIMING_SCOPE)/clock_tree --expect 'figure \S+ skew/pix_clk\d? .*MISS[\s\S]*latest sinks \(late arrival\):\n\s+\S+\s+\S*u_lane\.pixel_q'

# Lane bit 7's pin buffer makes it leave late.
check-lane-window-broken:
	$(call timing_broken_netlist,lane)
	$(TIMING_RUN) lane_window --scope $(TIMING_SCOPE) --only func/slow --channel-netlist $(TIMING_BROKEN)/lane.v \
	  --out $(TIMING_BROKEN)/$(TIMING_SCOPE)/lane_window --expect 'figure \S+ window_late/fwd_clk\d? .*MISS[\s\S]*window_late/fwd_clk\d? at lane\d?_pixel\[7\]'
