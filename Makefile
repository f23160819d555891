# -----------------------------------------------------------------------------
# Makefile
# Kippen-CBC build, flow and sign-off entry points
# -----------------------------------------------------------------------------
ROOT  := $(abspath .)
BUILD := build

# Installed kit and flow, where the environment does not name them
export FLOW_HOME  ?= /opt/orfs/flow
export PDK_ROOT   ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: all test model sim flow signoff clean check
all: flow

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/slice.mk
-include flow/top.mk
-include tb/checks.mk
-include tb/unit.mk
-include tb/phase.mk
-include flow/flat.mk
-include flow/profile.mk
-include flow/measure.mk
-include eco/eco.mk
-include eco/layout.mk
-include flow/handoff.mk
-include flow/release.mk
-include flow/signoff_checks.mk

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
check:
	scripts/check.sh

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level of both steppings is built first, then signed off slice first,
# stepping A before stepping B, one run at a time. The project's own checks
# of both steppings (flow/signoff_checks.mk) and the drop with the
# specification's SRAM power (ir-sram) follow. Every run goes on after
# another has failed, and the target fails if any failed. A verdict of
# SIGNOFF OPEN, whose misses all stand in signoff/pending, does not fail it.
SIGNOFF_THREADS ?= 8
SIGNOFF_LEVELS  := cbc_slice cbc_top cbc_slice_b cbc_top_b

signoff: flow
	@failed=""; \
	 for level in $(SIGNOFF_LEVELS); do \
	   echo "signoff: $$level"; \
	   signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/$$level \
	     || failed="$$failed $$level"; \
	 done; \
	 echo "signoff: project checks"; \
	 $(MAKE) --no-print-directory project-checks || failed="$$failed project-checks"; \
	 echo "signoff: drop with 1.2 mW a SRAM"; \
	 $(MAKE) --no-print-directory ir-sram || failed="$$failed ir-sram"; \
	 if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	 echo "signoff: every level and project check passed or is open in signoff/pending"

# Power and static drop of stepping A with the specification's 1.2 mW for
# every SRAM (signoff/*_sram.toml). The top reads the slice's sign-off report,
# so this runs after the slice's whole run.
.PHONY: ir-sram
ir-sram:
	signoff run signoff/cbc_slice_sram.toml --only power,ir -j $(SIGNOFF_THREADS) -D build=$(BUILD) \
	    --out $(BUILD)/signoff/cbc_slice_sram
	signoff run signoff/cbc_top_sram.toml --only power,ir -j $(SIGNOFF_THREADS) -D build=$(BUILD) \
	    --out $(BUILD)/signoff/cbc_top_sram

# The same for stepping B, run on its own and not by make signoff, which it
# would lengthen by about 40 minutes
.PHONY: ir-sram-b
ir-sram-b:
	signoff run signoff/cbc_slice_b_sram.toml --only power,ir -j $(SIGNOFF_THREADS) -D build=$(BUILD) \
	    --out $(BUILD)/signoff/cbc_slice_b_sram
	signoff run signoff/cbc_top_b_sram.toml --only power,ir -j $(SIGNOFF_THREADS) -D build=$(BUILD) \
	    --out $(BUILD)/signoff/cbc_top_b_sram
