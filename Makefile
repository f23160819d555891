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
-include flow/flat.mk
-include flow/measure.mk
-include eco/eco.mk
-include eco/layout.mk
-include flow/handoff.mk

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
check:
	scripts/check.sh

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level of both steppings is built first, then signed off slice first,
# stepping A before stepping B, one run at a time.
SIGNOFF_THREADS ?= 8

signoff: flow
	signoff run signoff/cbc_slice.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/cbc_slice
	signoff run signoff/cbc_top.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/cbc_top
	signoff run signoff/cbc_slice_b.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/cbc_slice_b
	signoff run signoff/cbc_top_b.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/cbc_top_b
