# -----------------------------------------------------------------------------
# phase.mk
# Bench runs of both steppings across core periods
# -----------------------------------------------------------------------------
# Stepping A's bench and stepping B's are built once each, then every run of
# each stepping's own run list is run at every period of PHASE_PERIODS from
# every starting state of PHASE_STARTS. The target fails if any run fails or
# cannot run. It is not part of CI.
PHASE_DIR     := $(BUILD)/phase
PHASE_PERIODS ?= 1.100 1.105 1.108 1.111 1.114 1.117 1.120 1.130 1.150 1.200 1.250
PHASE_JOBS    ?= 8
PHASE_TIMEOUT ?= 900

PHASE_B_BENCH  = $(STEPPING_B)/build/tb/obj/bench

# Starting states of the registers, as the netlist runs of sign-off draw
# them: the simulator's default, all ones, and one random start
PHASE_STARTS         ?= _default _ones _random
PHASE_START__default :=
PHASE_START__ones    := +verilator+rand+reset+1
PHASE_START__random  := +verilator+rand+reset+2 +verilator+seed+5

.PHONY: phase-runs

phase-runs:
	$(MAKE) --no-print-directory tb-build
	$(MAKE) --no-print-directory stepping-b-sources
	$(MAKE) --no-print-directory -C $(STEPPING_B) -f tb/tb.mk BUILD=build tb-build
	scripts/phase_runs.sh $(PHASE_DIR) $(PHASE_JOBS) $(PHASE_TIMEOUT) "$(PHASE_PERIODS)" -- \
	    $(foreach start,$(PHASE_STARTS), \
	      'A$(start):$(TB_BIN):$(TB_RUNS):$(PHASE_START_$(start))' \
	      'B$(start):$(PHASE_B_BENCH):$(STEPPING_B)/tests/cases/runs.txt:$(PHASE_START_$(start))')
