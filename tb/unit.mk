# -----------------------------------------------------------------------------
# unit.mk
# Unit testbenches of slice blocks
# -----------------------------------------------------------------------------
BUILD      ?= build
UNIT_BUILD := $(BUILD)/unit

# Same warnings and two-state start as the top bench
UNIT_VERILATOR ?= verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 \
                  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

ALLOC_SOURCE := rtl/slice/cbc_frame_alloc.sv
ALLOC_RTL    := rtl/common/cbc_pkg.sv \
                rtl/common/cbc_fifo.sv \
                rtl/common/cbc_clock_gate.sv \
                rtl/common/cbc_sram_256x128.sv \
                rtl/slice/cbc_alloc_class_search.sv
ALLOC_MODELS := tb/models/fakeram_256x128.sv tb/models/icg_cell.sv
ALLOC_BENCH  := tb/unit/frame_alloc_cycles_tb.sv
ALLOC_TOP    := frame_alloc_cycles_tb
ALLOC_SEED   ?= 1

# ALLOC_BREAK=1 runs on a copy of the allocator whose direct pops go through
# the class search, which adds a cycle to every pop, to see the check fail.
ALLOC_BREAK     ?=
ALLOC_BREAK_SED := s/alloc_state <= direct_pop ? ALLOC_POP : ALLOC_SEARCH;/alloc_state <= ALLOC_SEARCH;/
ALLOC_NAME      := alloc_cycles$(if $(ALLOC_BREAK),_break)
ALLOC_UNIT      := $(if $(ALLOC_BREAK),$(UNIT_BUILD)/break/cbc_frame_alloc.sv,$(ALLOC_SOURCE))
ALLOC_FILES     := $(ALLOC_RTL) $(ALLOC_UNIT) $(ALLOC_MODELS) $(ALLOC_BENCH)
ALLOC_BIN       := $(UNIT_BUILD)/$(ALLOC_NAME)/bench
ALLOC_LOG       := $(UNIT_BUILD)/$(ALLOC_NAME).log

# A run passes on exit 0 with BENCH PASS and no BENCH FAIL in its log
ALLOC_VERDICT = grep -E '^(FIGURE|ERROR) ' $(1); \
                if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then \
                  echo "$@: BENCH PASS ($(1))"; \
                else \
                  echo "$@: BENCH FAIL ($(1))"; exit 1; \
                fi

.PHONY: alloc-cycles alloc-cycles-4state

alloc-cycles: $(ALLOC_BIN)
	@$(ALLOC_BIN) > $(ALLOC_LOG) 2>&1; status=$$?; \
	  $(call ALLOC_VERDICT,$(ALLOC_LOG))

$(ALLOC_BIN): $(ALLOC_FILES)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module $(ALLOC_TOP) --Mdir $(@D) -o bench $(ALLOC_FILES) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The copy must differ from the source, or the break matched nothing
$(UNIT_BUILD)/break/cbc_frame_alloc.sv: $(ALLOC_SOURCE) tb/unit.mk
	@mkdir -p $(@D)
	@sed '$(ALLOC_BREAK_SED)' $< > $@.new
	@if cmp -s $< $@.new; then rm -f $@.new; echo "alloc-cycles: the break matched nothing in $<"; exit 1; fi
	@mv $@.new $@

# The same bench in four states, through the simulate call of tools/tools.mk
alloc-cycles-4state: $(ALLOC_FILES)
	@mkdir -p $(UNIT_BUILD)/$(ALLOC_NAME)_4state
	@printf '%s\n' --timescale 1ns/1ps $(ALLOC_FILES) > $(UNIT_BUILD)/$(ALLOC_NAME)_4state/files.f
	@$(call simulate,$(UNIT_BUILD)/$(ALLOC_NAME)_4state/files.f,$(ALLOC_TOP),$(ALLOC_SEED)) \
	    > $(UNIT_BUILD)/$(ALLOC_NAME)_4state.log 2>&1; status=$$?; \
	  $(call ALLOC_VERDICT,$(UNIT_BUILD)/$(ALLOC_NAME)_4state.log)
