# -----------------------------------------------------------------------------
# checks.mk
# Scan shift and four-state reset checks
# -----------------------------------------------------------------------------
CHECK_DIR := $(BUILD)/checks

.PHONY: scan-shift scan-shift-slice scan-shift-top reset-xcheck

# =============================================================================
# Scan shift
# =============================================================================
# The top layout saves no netlist, so one is written from its final stage
# once that exists and from placement until then. Any netlist can be given
# instead: make scan-shift-top SCAN_TOP_NETLIST=path/to/cbc_top.v
SCAN_SLICE_NETLIST ?= $(BUILD)/cbc_slice/6_final.v
SCAN_SLICE_REPORT  ?= $(BUILD)/cbc_slice/reports/scan_chains.rpt
SCAN_TOP_STAGE     ?= $(if $(wildcard $(TOP_DIR)/final.odb),final,4_place)
SCAN_TOP_NETLIST   ?= $(CHECK_DIR)/netlist/$(SCAN_TOP_STAGE).v
SCAN_TOP_REPORT    ?= $(BUILD)/cbc_top/reports/scan_chains.rpt

# SCAN_BREAK=swap, cut or enable runs on a copy with one scan connection
# broken, to see the check fail.
SCAN_BREAK  ?=
SCAN_SUFFIX := $(if $(SCAN_BREAK),_$(SCAN_BREAK))

SCAN_SHIFT = python3 scripts/scan_shift.py \
             --harness tb/scan/scan_shift_tb.sv --cells tb/scan/scan_cells.sv \
             --kit-models $(PLATFORM_DIR)/verilog/stdcell \
             --models tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
             --compile '$(SCAN_SIM_BUILD)' --run-args '$(SCAN_SIM_RUN)' \
             $(if $(SCAN_BREAK),--break $(SCAN_BREAK))

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT)
	@mkdir -p $(CHECK_DIR)
	@$(SCAN_SHIFT) --level slice --netlist $(SCAN_SLICE_NETLIST) --report $(SCAN_SLICE_REPORT) \
	    --work $(CHECK_DIR)/scan_slice$(SCAN_SUFFIX) > $(CHECK_DIR)/scan_shift_slice$(SCAN_SUFFIX).log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/scan_shift_slice$(SCAN_SUFFIX).log; exit $$status

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT)
	@mkdir -p $(CHECK_DIR)
	@$(SCAN_SHIFT) --level top --netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) \
	    --slice-netlist $(SCAN_SLICE_NETLIST) --slice-report $(SCAN_SLICE_REPORT) \
	    --work $(CHECK_DIR)/scan_top$(SCAN_SUFFIX) > $(CHECK_DIR)/scan_shift_top$(SCAN_SUFFIX).log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/scan_shift_top$(SCAN_SUFFIX).log; exit $$status

# Netlist of a saved top stage
$(CHECK_DIR)/netlist/%.v: $(TOP_DIR)/%.odb
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_OUT=$@ $(call layout,scripts/write_netlist.tcl) > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; exit 1; }

# =============================================================================
# Four-state reset check
# =============================================================================
XCHECK_DIR  := $(CHECK_DIR)/reset_xcheck
XCHECK_SEED ?= 1

# XCHECK_BREAK=1 runs on a copy of the reset synchronizer without its
# asynchronous reset, to see the check fail.
XCHECK_BREAK ?=
XCHECK_SYNC  := rtl/common/cbc_reset_sync.sv
XCHECK_RTL    = $(if $(XCHECK_BREAK),$(patsubst $(XCHECK_SYNC),$(XCHECK_DIR)/cbc_reset_sync.sv,$(TB_RTL)),$(TB_RTL))
XCHECK_LOG    = $(CHECK_DIR)/reset_xcheck$(if $(XCHECK_BREAK),_break).log

reset-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@if [ -n "$(XCHECK_BREAK)" ]; then \
	   sed "s/if (!rst_in_n) begin/if (1'b0) begin/" $(XCHECK_SYNC) > $(XCHECK_DIR)/cbc_reset_sync.sv; \
	   grep -q "if (1'b0) begin" $(XCHECK_DIR)/cbc_reset_sync.sv || { echo "reset-xcheck: no broken copy made"; exit 1; }; \
	 fi
	@printf '%s\n' --timescale 1ns/1ps $(XCHECK_RTL) $(TB_MODELS) tb/reset_xcheck.sv > $(XCHECK_DIR)/files.f
	@$(call simulate,$(XCHECK_DIR)/files.f,reset_xcheck,$(XCHECK_SEED)) > $(XCHECK_LOG) 2>&1; \
	  status=$$?; grep -E '^reset_xcheck' $(XCHECK_LOG); grep -m 12 -A1 -E '^ERROR' $(XCHECK_LOG); exit $$status
