# -----------------------------------------------------------------------------
# flat.mk
# Flat timing of the top with its slices
# -----------------------------------------------------------------------------
# FLAT_TOP_DB and FLAT_SLICE_BUILD may name another stepping's top database
# and slice build folder, with a FLAT_DIR of its own.
FLAT_DIR         ?= $(BUILD)/flat
FLAT_CORNERS     := SS FF
FLAT_MODES       := func shift
FLAT_TOP_DB      ?= $(TOP_DIR)/final.odb
FLAT_SLICE_BUILD ?= $(SLICE_BUILD)

.PHONY: flat-timing

# =============================================================================
# Top netlist and parasitics
# =============================================================================
$(FLAT_DIR)/cbc_top.v: $(FLAT_TOP_DB)
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_OUT=$@ $(call layout,scripts/write_netlist.tcl) > $(FLAT_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/netlist.log; exit 1; }

$(FLAT_DIR)/cbc_top.spef: $(FLAT_TOP_DB) $(PNR_EXTRACT_HOOK)
	@mkdir -p $(@D)
	@PARASITICS_DB=$< PARASITICS_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_HOOK=$(PNR_EXTRACT_HOOK) \
	  $(call layout,scripts/write_parasitics.tcl) > $(FLAT_DIR)/parasitics.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/parasitics.log; exit 1; }

# =============================================================================
# Timing
# =============================================================================
# Every corner and mode in a session of its own. The target fails on a
# negative slack in any of them, after all have run.
flat-timing: $(FLAT_DIR)/cbc_top.v $(FLAT_DIR)/cbc_top.spef $(FLAT_SLICE_BUILD)/views.stamp
	@failed=0; \
	 for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	   FLAT_CORNER=$$corner FLAT_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	   FLAT_REPORT=$(FLAT_DIR)/$${corner}_$$mode.rpt \
	   SLICE_NETLIST=$(FLAT_SLICE_BUILD)/6_final.v SLICE_SPEF=$(FLAT_SLICE_BUILD)/views/cbc_slice_$$corner.spef \
	   TOP_NETLIST=$(FLAT_DIR)/cbc_top.v TOP_SPEF=$(FLAT_DIR)/cbc_top.spef TOP_SDC=$(TOP_SDC) \
	   $(call layout,scripts/flat_timing.tcl) > $(FLAT_DIR)/$${corner}_$$mode.log 2>&1 \
	   || { echo "flat timing: $$corner $$mode did not run"; tail -5 $(FLAT_DIR)/$${corner}_$$mode.log; failed=1; continue; }; \
	   sed -n 3,13p $(FLAT_DIR)/$${corner}_$$mode.rpt | sed "s/^/$$corner $$mode /"; \
	   if sed -n 3,4p $(FLAT_DIR)/$${corner}_$$mode.rpt | grep -q 'worst -'; then failed=1; fi; \
	 done; done; \
	 exit $$failed
