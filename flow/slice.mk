# -----------------------------------------------------------------------------
# slice.mk
# Slice stages from synthesis to GDS, views and CI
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

# Routed views for the top level, one timing view and SPEF a corner
SLICE_LEF      := $(SLICE_BUILD)/views/cbc_slice.lef
SLICE_LIB_SS   := $(SLICE_BUILD)/views/cbc_slice_SS.lib
SLICE_LIB_FF   := $(SLICE_BUILD)/views/cbc_slice_FF.lib
SLICE_LIB_TT   := $(SLICE_BUILD)/views/cbc_slice_TT.lib
SLICE_SPEFS    := $(foreach corner,SS FF TT,$(SLICE_BUILD)/views/cbc_slice_$(corner).spef)
SLICE_PLACED   := $(SLICE_BUILD)/3_2_place.def
SLICE_FINAL    := $(SLICE_BUILD)/6_final
SLICE_GDS      := $(SLICE_FINAL).gds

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
# Clock tree to final database
# -----------------------------------------------------------------------------
$(eval $(call slice_stage,4_1_cts,flow/slice_cts.tcl,3_2_place,4_1_cts))
$(eval $(call slice_stage,4_2_cts_repair,flow/slice_cts_repair.tcl,4_1_cts,4_2_cts_repair))
$(eval $(call slice_stage,4_3_hold,flow/slice_hold.tcl,4_2_cts_repair,4_3_hold,flow/rail_vias.tcl))
$(eval $(call slice_stage,5_1_grt,flow/slice_global_route.tcl,4_3_hold,5_1_grt))
$(eval $(call slice_stage,5_2_route,flow/slice_detail_route.tcl,5_1_grt,5_2_route))
$(eval $(call slice_stage,6_final,flow/slice_finish.tcl,5_2_route,6_final))

.PHONY: slice-cts slice-cts-repair slice-hold slice-grt slice-route slice-final slice-gds
slice-cts:        $(SLICE_BUILD)/4_1_cts.stamp
slice-cts-repair: $(SLICE_BUILD)/4_2_cts_repair.stamp
slice-hold:       $(SLICE_BUILD)/4_3_hold.stamp
slice-grt:        $(SLICE_BUILD)/5_1_grt.stamp
slice-route:      $(SLICE_BUILD)/5_2_route.stamp
slice-final:      $(SLICE_BUILD)/6_final.stamp
slice-gds:        $(SLICE_BUILD)/gds.stamp

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The final DEF with the kit's cell layouts, cells kept as instances, by the
# platform's layer map. The SRAMs have no layout and stay empty cells.
GDS_VERSION      := $(shell klayout -v 2>&1 | head -1)
SLICE_GDS_LEFS    = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
                    $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram_256x128.lef
SLICE_GDS_CELLS   = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
                    $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
SLICE_GDS_INPUTS  = flow/slice_gds.py $(SLICE_FINAL).def
ASAP7_LEF        := $(FLOW_HOME)/platforms/asap7/lef

$(SLICE_BUILD)/gds.stamp: $(SLICE_BUILD)/6_final.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(GDS_VERSION)" --out $(SLICE_GDS) -- $(SLICE_GDS_INPUTS) \
	|| { echo "slice: gds"; \
	     klayout -zz -r flow/slice_gds.py -rd def=$(SLICE_FINAL).def -rd gds=$(SLICE_GDS) \
	       -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd top=cbc_slice \
	       -rd lefs="$(SLICE_GDS_LEFS)" -rd cells="$(SLICE_GDS_CELLS)" \
	       > $(SLICE_BUILD)/logs/gds.log 2>&1 \
	     || { tail -20 $(SLICE_BUILD)/logs/gds.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(GDS_VERSION)" --out $(SLICE_GDS) -- $(SLICE_GDS_INPUTS); }

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
.PHONY: slice-picture
slice-picture: $(SLICE_BUILD)/6_final.stamp
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=640 PICTURE_LEFS="$(SLICE_GDS_LEFS)" \
	    PICTURE_DEF=$(SLICE_FINAL).def PICTURE_PNG=doc/images/cbc_slice_routed.png \
	    openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(SLICE_BUILD)/logs/picture_routed.log 2>&1 \
	 || { tail -5 $(SLICE_BUILD)/logs/picture_routed.log; exit 1; }
	@ls -l doc/images/cbc_slice_routed.png

# -----------------------------------------------------------------------------
# Views for the top level
# -----------------------------------------------------------------------------
# Each corner in a session of its own, from the SDC without port drivers, on
# the final database.
SLICE_VIEW_INPUTS = flow/slice_views.tcl $(SLICE_SETUP) $(SLICE_SDC) $(SLICE_SDC_LIB) $(SLICE_FINAL).odb
SLICE_VIEW_OUTS   = --out $(SLICE_LEF) --out $(SLICE_LIB_SS) --out $(SLICE_LIB_FF) --out $(SLICE_LIB_TT) \
                    $(addprefix --out ,$(SLICE_SPEFS))

$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/6_final.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" $(SLICE_VIEW_OUTS) -- $(SLICE_VIEW_INPUTS) \
	|| { echo "slice: views"; \
	     for corner in SS FF TT; do \
	       $(SLICE_ENV) SDC_NO_DRIVERS=1 SLICE_CORNER=$$corner SLICE_VIEW_DB=$(SLICE_FINAL).odb \
	         $(call layout,flow/slice_views.tcl) > $(SLICE_BUILD)/logs/views_$$corner.log 2>&1 \
	       || { tail -40 $(SLICE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	     done; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" $(SLICE_VIEW_OUTS) -- $(SLICE_VIEW_INPUTS); }

slice-views: $(SLICE_BUILD)/views.stamp

flow: slice-views slice-gds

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
