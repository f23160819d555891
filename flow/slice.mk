# -----------------------------------------------------------------------------
# slice.mk
# Slice stages from synthesis to placement, views and CI
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------
SLICE_BUILD    := $(ROOT)/$(BUILD)/cbc_slice
SLICE_SDC      := constraints/cbc_slice.sdc
SLICE_SDC_LIB  := /opt/signoff/sdc.tcl
SLICE_RTL      := $(wildcard rtl/common/*_pkg.sv) \
                  $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) \
                  $(wildcard rtl/slice/*_pkg.sv) \
                  $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv))
SLICE_NETLIST  := $(SLICE_BUILD)/synth.v
SLICE_SETUP    := flow/slice_setup.tcl
HASHSTAMP      := scripts/hashstamp

# Placed views for the top level, one timing view a corner
SLICE_LEF      := $(SLICE_BUILD)/views/cbc_slice.lef
SLICE_LIB_SS   := $(SLICE_BUILD)/views/cbc_slice_SS.lib
SLICE_LIB_FF   := $(SLICE_BUILD)/views/cbc_slice_FF.lib
SLICE_LIB_TT   := $(SLICE_BUILD)/views/cbc_slice_TT.lib
SLICE_PLACED   := $(SLICE_BUILD)/3_2_place.def

ASAP7_NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_LIBS     := $(foreach vt,LVT SLVT, \
                    $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                  $(ASAP7_NLDM)/fakeram_256x64.lib $(ASAP7_NLDM)/fakeram_256x128.lib

SLICE_ENV       = SLICE_BUILD=$(SLICE_BUILD) SLICE_NETLIST=$(SLICE_NETLIST) \
                  SLICE_SDC=$(ROOT)/$(SLICE_SDC) FLOW_THREADS=$(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Stage rule
# -----------------------------------------------------------------------------
# $(call slice_stage,NAME,SCRIPT,INPUT_DB,OUTPUT_DB,SOURCED_SCRIPTS)
# A stage redoes when the content of its scripts, setup, constraints or
# input database changes, or when its output is missing.
define slice_stage
$(SLICE_BUILD)/$(1).stamp: $(3:%=$(SLICE_BUILD)/%.stamp) FORCE
	@mkdir -p $(SLICE_BUILD)/logs
	@$(HASHSTAMP) $$@ --text "$(PNR_VERSION)" --out $(SLICE_BUILD)/$(4).odb -- \
	    $(2) $(5) $(SLICE_SETUP) $(SLICE_SDC) $(SLICE_SDC_LIB) $(if $(3),$(SLICE_BUILD)/$(3).odb,$(SLICE_NETLIST)) \
	|| { echo "slice: $(1)"; \
	     $(SLICE_ENV) $(call layout,$(2)) > $(SLICE_BUILD)/logs/$(1).log 2>&1 \
	     || { tail -40 $(SLICE_BUILD)/logs/$(1).log; exit 1; }; \
	     $(HASHSTAMP) --write $$@ --text "$(PNR_VERSION)" --out $(SLICE_BUILD)/$(4).odb -- \
	       $(2) $(5) $(SLICE_SETUP) $(SLICE_SDC) $(SLICE_SDC_LIB) $(if $(3),$(SLICE_BUILD)/$(3).odb,$(SLICE_NETLIST)); }
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SLICE_SYNTH_INPUTS = $(SYNTH_SCRIPT) $(SLICE_SDC) $(SLICE_SDC_LIB) $(SLICE_RTL)

$(SLICE_BUILD)/synth.stamp: FORCE
	@mkdir -p $(SLICE_BUILD)/synth $(SLICE_BUILD)/logs
	@$(HASHSTAMP) $@ --text "$(SYNTH_VERSION)" --out $(SLICE_NETLIST) -- $(SLICE_SYNTH_INPUTS) \
	|| { echo "slice: synthesis"; \
	     rm -rf $(SLICE_BUILD)/synth/stages; \
	     $(call synthesize,cbc_slice,$(SLICE_NETLIST),$(SLICE_BUILD)/synth,$(ROOT)/$(SLICE_SDC),$(SLICE_RTL)) \
	       > $(SLICE_BUILD)/logs/synth.log 2>&1 \
	     || { tail -40 $(SLICE_BUILD)/logs/synth.log; exit 1; }; \
	     if grep -Eq '$(SYNTH_SDC_FAULT)' $(SLICE_BUILD)/logs/synth.log; then \
	       grep -E '$(SYNTH_SDC_FAULT)' $(SLICE_BUILD)/logs/synth.log; exit 1; fi; \
	     $(HASHSTAMP) --write $@ --text "$(SYNTH_VERSION)" --out $(SLICE_NETLIST) -- $(SLICE_SYNTH_INPUTS); }

# -----------------------------------------------------------------------------
# Floorplan to placement
# -----------------------------------------------------------------------------
$(SLICE_BUILD)/2_1_floorplan.stamp: $(SLICE_BUILD)/synth.stamp
$(eval $(call slice_stage,2_1_floorplan,flow/slice_floorplan.tcl,,2_1_floorplan))
$(eval $(call slice_stage,2_2_pdn,flow/slice_pdn.tcl,2_1_floorplan,2_2_pdn))
$(eval $(call slice_stage,2_3_pins,flow/slice_pins.tcl,2_2_pdn,2_3_pins))
$(eval $(call slice_stage,2_4_scan_swap,flow/slice_scan_swap.tcl,2_3_pins,2_4_scan_swap))
$(eval $(call slice_stage,3_1_global,flow/slice_global_place.tcl,2_4_scan_swap,3_1_global,flow/slice_scan_stitch.tcl))
$(eval $(call slice_stage,3_2_place,flow/slice_place.tcl,3_1_global,3_2_place))

.PHONY: slice-synth slice-floorplan slice-pdn slice-pins slice-scan-swap slice-global slice-place slice-views
slice-synth:     $(SLICE_BUILD)/synth.stamp
slice-floorplan: $(SLICE_BUILD)/2_1_floorplan.stamp
slice-pdn:       $(SLICE_BUILD)/2_2_pdn.stamp
slice-pins:      $(SLICE_BUILD)/2_3_pins.stamp
slice-scan-swap: $(SLICE_BUILD)/2_4_scan_swap.stamp
slice-global:    $(SLICE_BUILD)/3_1_global.stamp
slice-place:     $(SLICE_BUILD)/3_2_place.stamp

# -----------------------------------------------------------------------------
# Views for the top level
# -----------------------------------------------------------------------------
# Each corner in a session of its own, from the SDC without port drivers.
SLICE_VIEW_INPUTS = flow/slice_views.tcl $(SLICE_SETUP) $(SLICE_SDC) $(SLICE_SDC_LIB) $(SLICE_BUILD)/3_2_place.odb

$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/3_2_place.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(SLICE_LEF) --out $(SLICE_LIB_SS) --out $(SLICE_LIB_FF) \
	    --out $(SLICE_LIB_TT) -- $(SLICE_VIEW_INPUTS) \
	|| { echo "slice: views"; \
	     for corner in SS FF TT; do \
	       $(SLICE_ENV) SDC_NO_DRIVERS=1 SLICE_CORNER=$$corner SLICE_VIEW_DB=$(SLICE_BUILD)/3_2_place.odb \
	         $(call layout,flow/slice_views.tcl) > $(SLICE_BUILD)/logs/views_$$corner.log 2>&1 \
	       || { tail -40 $(SLICE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	     done; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(SLICE_LEF) --out $(SLICE_LIB_SS) --out $(SLICE_LIB_FF) \
	       --out $(SLICE_LIB_TT) -- $(SLICE_VIEW_INPUTS); }

slice-views: $(SLICE_BUILD)/views.stamp

flow: slice-views

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------
# Synthesis, floorplan and global placement, then the constraint, macro and
# supply checks in every mode, then equivalence of the placed netlist.
.PHONY: ci-slice slice-check slice-equiv
ci-slice: slice-check slice-equiv

slice-check: $(SLICE_BUILD)/3_1_global.stamp
	@for mode in flow func shift; do \
	   if [ $$mode = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$$mode; fi; \
	   $(SLICE_ENV) SLICE_CHECK_DB=$(SLICE_BUILD)/3_1_global.odb SLICE_CHECK_UNLEGALIZED=1 \
	     $(call layout,flow/slice_check.tcl) > $(SLICE_BUILD)/logs/check_$$mode.log 2>&1 \
	   || { grep -E 'FAULT|Error' $(SLICE_BUILD)/logs/check_$$mode.log; exit 1; }; \
	   if grep -Eq '$(PNR_UNMATCHED)' $(SLICE_BUILD)/logs/check_$$mode.log; then \
	     echo "slice check: constraints that match nothing in $$mode mode"; \
	     grep -E '$(PNR_UNMATCHED)' $(SLICE_BUILD)/logs/check_$$mode.log; exit 1; fi; \
	   echo "slice check: $$mode mode passed"; \
	 done

# The same checks on the placed design, with cells on the rails.
.PHONY: slice-place-check
slice-place-check: $(SLICE_BUILD)/3_2_place.stamp
	@for mode in flow func shift; do \
	   if [ $$mode = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$$mode; fi; \
	   $(SLICE_ENV) SLICE_CHECK_DB=$(SLICE_BUILD)/3_2_place.odb \
	     $(call layout,flow/slice_check.tcl) > $(SLICE_BUILD)/logs/place_check_$$mode.log 2>&1 \
	   || { grep -E 'FAULT|Error' $(SLICE_BUILD)/logs/place_check_$$mode.log; exit 1; }; \
	   echo "slice placed check: $$mode mode passed, $$(head -1 $(SLICE_BUILD)/reports/timing_3_2_place_$$mode.rpt)"; \
	 done

slice-equiv: $(SLICE_BUILD)/3_1_global.stamp
	@$(SLICE_ENV) SLICE_CHECK_DB=$(SLICE_BUILD)/3_1_global.odb \
	   SLICE_SCANLESS_NETLIST=$(SLICE_BUILD)/3_1_global_scanless.v \
	   $(call layout,flow/slice_scanless_netlist.tcl) > $(SLICE_BUILD)/logs/scanless.log 2>&1 \
	 || { tail -20 $(SLICE_BUILD)/logs/scanless.log; exit 1; }
	@$(call equivalence,cbc_slice,$(SLICE_BUILD)/equiv,$(SLICE_BUILD)/3_1_global_scanless.v,$(SLICE_BUILD)/synth/stages,core_clk,scan_en,scan_out,$(SLICE_LIBS),$(SLICE_RTL)) \
	   > $(SLICE_BUILD)/logs/equiv.log 2>&1 \
	 || { tail -20 $(SLICE_BUILD)/logs/equiv.log; echo "slice equivalence failed"; exit 1; }
	@tail -1 $(SLICE_BUILD)/logs/equiv.log
