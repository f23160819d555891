# -----------------------------------------------------------------------------
# tb.mk
# Testbench build and runs
# -----------------------------------------------------------------------------
TB_BUILD  := $(BUILD)/tb
TB_RUNS   := tests/cases/runs.txt
TB_PERIOD := 1.25
TB_BIN    := $(TB_BUILD)/obj/bench

TB_RTL := rtl/common/cbc_pkg.sv \
          $(filter-out rtl/common/cbc_pkg.sv,$(wildcard rtl/common/*.sv)) \
          $(wildcard rtl/slice/*.sv) \
          $(wildcard rtl/top/*.sv)

TB_MODELS := $(wildcard tb/models/*.sv)

TB_FILES := tb/cbc_tb_pkg.sv \
            tb/cbc_ref_model.sv \
            tb/cbc_axi_slave.sv \
            tb/cbc_stream_source.sv \
            tb/cbc_stream_sink.sv \
            tb/cbc_lookup_driver.sv \
            tb/cbc_ahb_master.sv \
            tb/cbc_port_checker.sv \
            tb/cbc_ready_monitor.sv \
            tb/cbc_tb.sv

# The simulator command lines are set in tools/tools.mk. The two-state
# default below is the one the sign-off bench check uses.
TB_VERILATOR ?= verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 \
                -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

TEST ?= latency

.PHONY: tb-build sim sim-4state

tb-build: $(TB_BIN)

$(TB_BIN): $(TB_RTL) $(TB_MODELS) $(TB_FILES)
	@mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --top-module cbc_tb --Mdir $(TB_BUILD)/obj -o bench $(TB_RTL) $(TB_MODELS) $(TB_FILES) \
	    > $(TB_BUILD)/build.log 2>&1 || { tail -30 $(TB_BUILD)/build.log; exit 1; }

# Every run of runs.txt; a run passes only when its last line is BENCH PASS
test: $(TB_BIN)
	@failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(TB_BUILD)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -E '^(FIGURE |- |\s*$$)' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS  %-22s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-22s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 '^ERROR' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/      /'; \
	done < $(TB_RUNS); \
	exit $$failed

# One run, by test name: make sim TEST=random ARGS=+seed=2
sim: $(TB_BIN)
	$(TB_BIN) +test=$(TEST) $(ARGS) +period_ns=$(TB_PERIOD)

# One run in four states, through the simulate call of tools/tools.mk
SEED ?= 1

sim-4state:
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' --timescale 1ns/1ps $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_BUILD)/files.f
	$(call simulate,$(TB_BUILD)/files.f,cbc_tb,$(SEED)) +test=$(TEST) $(ARGS) +period_ns=$(TB_PERIOD)
