# -----------------------------------------------------------------------------
# Makefile
# Kippen-CBC build, flow and sign-off entry points
# -----------------------------------------------------------------------------
ROOT  := $(abspath .)
BUILD := build

.PHONY: all test model sim flow signoff clean check
all: flow

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/slice.mk
-include flow/top.mk

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------
check:
	scripts/check.sh
