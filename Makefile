# Saury-SCMP build: flow stages of both levels, bench, models and sign-off
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test ci bench model model-test vectors signoff signoff-channel signoff-top own-checks views

all: views

include flow/channel/channel.mk
include flow/top/top.mk
include flow/views.mk

# the project's own checks of what sign-off does not measure
include $(sort $(wildcard scripts/*.mk))

# reference model and its vectors
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

vectors:
	$(PYTHON) model/make_vectors.py

# Murphi models of the buffer handover, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	bash model/murphi/run.sh

# local bench build and runs
bench:
	bash tb/run_local.sh

# the continuous-integration set, as .ci/run calls it
ci test:
	bash scripts/ci.sh

# Whole sign-off of both levels from the committed files (scripts/signoff_all.sh):
# the partition's flow, its sign-off beside the top's flow, then the top's
# sign-off beside the own checks; wall times in build/signoff_all/wall_times.txt.
signoff:
	bash scripts/signoff_all.sh

own-checks:
	bash scripts/own_checks.sh --lanes

signoff-channel: channel-abstract
	$(SIGNOFF) run signoff/scmp_channel.toml

signoff-top: top-final
	$(SIGNOFF) run signoff/scmp_top.toml
