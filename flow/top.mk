# -----------------------------------------------------------------------------
# top.mk
# Top-level stages from synthesis to GDS
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================
TOP_DIR       := $(ROOT)/$(BUILD)/cbc_top
TOP_FLOW      := flow/top
TOP_SDC       := constraints/cbc_top.sdc
TOP_RTL       := $(SLICE_RTL) $(wildcard rtl/top/*.sv)
TOP_NETLIST   := $(TOP_DIR)/synth.v
TOP_SLICE_LEF := $(SLICE_LEF)
TOP_SLICE_LIB := $(SLICE_LIB_SS)

SCAN_SWAP_TCL   := $(TOP_FLOW)/scan_swap.tcl
SCAN_STITCH_TCL := $(TOP_FLOW)/scan_stitch.tcl

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
TOP_VTS       := LVT RVT SLVT
TOP_LIB_KINDS := INVBUF_%_SS_nldm_220122.lib.gz AO_%_SS_nldm_211120.lib.gz \
                 OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib

TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
            $(TOP_SLICE_LEF)
TOP_LIBS := $(foreach vt,$(TOP_VTS),$(foreach kind,$(TOP_LIB_KINDS),$(TOP_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(kind)))) \
            $(TOP_LIB_DIR)/fakeram_256x128.lib \
            $(TOP_SLICE_LIB)

TOP_COMMON := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS)

# =============================================================================
# Stage environment
# =============================================================================
TOP_ENV := PLATFORM_DIR=$(PLATFORM_DIR) \
           TOP_OUT=$(abspath $(TOP_DIR)) \
           TOP_SDC=$(abspath $(TOP_SDC)) \
           TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
           TOP_LEFS="$(TOP_LEFS)" \
           TOP_LIBS="$(TOP_LIBS)" \
           SCAN_SWAP_TCL=$(abspath $(SCAN_SWAP_TCL)) \
           SCAN_STITCH_TCL=$(abspath $(SCAN_STITCH_TCL)) \
           EXTRACT_HOOK=$(PNR_EXTRACT_HOOK) \
           ECO_HOOK=$(PNR_ECO_HOOK) \
           ROUTE_HOOK=$(PNR_ROUTE_HOOK) \
           FLOW_THREADS=$(FLOW_THREADS)

# $(call top_stage,NAME,SCRIPT,INPUT_DB,EXTRA_INPUTS)
# A stage redoes when the content of its inputs changes or its output is missing.
define top_stage
$(TOP_DIR)/$(1).stamp: $(3:%=$(TOP_DIR)/%.stamp) FORCE
	@mkdir -p $(TOP_DIR)/logs
	@$(HASHSTAMP) $$@ --text "$(PNR_VERSION)" --out $(TOP_DIR)/$(1).odb -- \
	    $(2) $(4) $(TOP_COMMON) $(if $(3),$(TOP_DIR)/$(3).odb,$(TOP_NETLIST)) \
	|| { echo "top: $(1)"; \
	     $(TOP_ENV) $(call layout,$(2)) > $(TOP_DIR)/logs/$(1).log 2>&1 \
	     || { tail -40 $(TOP_DIR)/logs/$(1).log; exit 1; }; \
	     $(HASHSTAMP) --write $$@ --text "$(PNR_VERSION)" --out $(TOP_DIR)/$(1).odb -- \
	       $(2) $(4) $(TOP_COMMON) $(if $(3),$(TOP_DIR)/$(3).odb,$(TOP_NETLIST)); }
endef

# =============================================================================
# Synthesis
# =============================================================================
# The slices stay black boxes, timed by the placed slice's SS view.
TOP_SYNTH_INPUTS = $(SYNTH_SCRIPT) $(TOP_SDC) $(SLICE_SDC_LIB) $(TOP_RTL) $(TOP_SLICE_LIB)

$(TOP_DIR)/synth.stamp: $(SLICE_BUILD)/views.stamp FORCE
	@mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	@$(HASHSTAMP) $@ --text "$(SYNTH_VERSION)" --out $(TOP_NETLIST) -- $(TOP_SYNTH_INPUTS) \
	|| { echo "top: synthesis"; \
	     rm -rf $(TOP_DIR)/synth/stages; \
	     $(call synthesize,cbc_top,$(TOP_NETLIST),$(TOP_DIR)/synth,$(ROOT)/$(TOP_SDC),$(TOP_RTL),cbc_slice,$(TOP_SLICE_LIB)) \
	       > $(TOP_DIR)/logs/synth.log 2>&1 \
	     || { tail -40 $(TOP_DIR)/logs/synth.log; exit 1; }; \
	     if grep -Eq '$(SYNTH_SDC_FAULT)' $(TOP_DIR)/logs/synth.log; then \
	       grep -E '$(SYNTH_SDC_FAULT)' $(TOP_DIR)/logs/synth.log; exit 1; fi; \
	     $(HASHSTAMP) --write $@ --text "$(SYNTH_VERSION)" --out $(TOP_NETLIST) -- $(TOP_SYNTH_INPUTS); }

.PHONY: top-synth
top-synth: $(TOP_DIR)/synth.stamp

# =============================================================================
# Stages
# =============================================================================
$(TOP_DIR)/1_floorplan.stamp: $(TOP_DIR)/synth.stamp
$(eval $(call top_stage,1_floorplan,$(TOP_FLOW)/floorplan.tcl,,))
$(eval $(call top_stage,2_pins,$(TOP_FLOW)/pins.tcl,1_floorplan,))
$(eval $(call top_stage,3_pdn,$(TOP_FLOW)/pdn.tcl,2_pins,))
$(eval $(call top_stage,4_place,$(TOP_FLOW)/place.tcl,3_pdn,$(TOP_FLOW)/crossing.tcl $(SCAN_SWAP_TCL) $(SCAN_STITCH_TCL)))

.PHONY: top-floorplan top-pins top-pdn top-place top-check

top-floorplan: $(TOP_DIR)/1_floorplan.stamp
top-pins:      $(TOP_DIR)/2_pins.stamp
top-pdn:       $(TOP_DIR)/3_pdn.stamp
top-place:     $(TOP_DIR)/4_place.stamp

# =============================================================================
# Clock tree to final database
# =============================================================================
# Stages behind placement time setup at SS and hold at SS and FF, so the FF
# views join their inputs.
TOP_FAST_LIBS    := $(subst _SS.lib,_FF.lib,$(subst _SS_,_FF_,$(TOP_LIBS)))
TOP_STAGE_INPUTS := $(TOP_FLOW)/stage.tcl $(TOP_FAST_LIBS) $(PNR_ROUTE_HOOK)

$(eval $(call top_stage,5_1_cts,$(TOP_FLOW)/cts.tcl,4_place,$(TOP_STAGE_INPUTS)))
$(eval $(call top_stage,5_2_cts_repair,$(TOP_FLOW)/cts_repair.tcl,5_1_cts,$(TOP_STAGE_INPUTS)))
$(eval $(call top_stage,5_3_hold,$(TOP_FLOW)/hold.tcl,5_2_cts_repair,$(TOP_STAGE_INPUTS)))
$(eval $(call top_stage,6_1_grt,$(TOP_FLOW)/global_route.tcl,5_3_hold,$(TOP_STAGE_INPUTS)))
$(eval $(call top_stage,6_2_route,$(TOP_FLOW)/detail_route.tcl,6_1_grt,$(TOP_STAGE_INPUTS)))
$(eval $(call top_stage,6_3_eco,$(TOP_FLOW)/eco.tcl,6_2_route,$(TOP_STAGE_INPUTS) $(PNR_EXTRACT_HOOK) $(PNR_ECO_HOOK)))
$(eval $(call top_stage,final,$(TOP_FLOW)/finish.tcl,6_3_eco,$(TOP_STAGE_INPUTS) $(TOP_DIR)/1_floorplan.def $(PNR_EXTRACT_HOOK)))

.PHONY: top-cts top-cts-repair top-hold top-grt top-route top-eco top-final top-gds

top-cts:        $(TOP_DIR)/5_1_cts.stamp
top-cts-repair: $(TOP_DIR)/5_2_cts_repair.stamp
top-hold:       $(TOP_DIR)/5_3_hold.stamp
top-grt:        $(TOP_DIR)/6_1_grt.stamp
top-route:      $(TOP_DIR)/6_2_route.stamp
top-eco:        $(TOP_DIR)/6_3_eco.stamp
top-final:      $(TOP_DIR)/final.stamp
top-gds:        $(TOP_DIR)/gds.stamp

# =============================================================================
# Hold spread against sign-off
# =============================================================================
# The flow's own hold slack on the worst hold paths of a sign-off run of the
# routed top, in both modes, from which the hold repair margin is set. It
# reads the final database as it stands and builds nothing.
HOLD_SIGNOFF ?= $(BUILD)/signoff/cbc_top

.PHONY: top-hold-spread
top-hold-spread:
	@test -f $(TOP_DIR)/final.odb || { echo "top-hold-spread: no $(TOP_DIR)/final.odb"; exit 1; }
	@for mode in func shift; do \
	   $(TOP_ENV) SIGNOFF_MODE=$$mode HOLD_SIGNOFF=$(abspath $(HOLD_SIGNOFF)) \
	   HOLD_REPORT=$(TOP_DIR)/reports/hold_spread_$$mode.rpt \
	   $(call layout,$(TOP_FLOW)/hold_spread.tcl) > $(TOP_DIR)/logs/hold_spread_$$mode.log 2>&1 \
	   || { tail -20 $(TOP_DIR)/logs/hold_spread_$$mode.log; exit 1; }; \
	   grep '^hold spread' $(TOP_DIR)/logs/hold_spread_$$mode.log; \
	 done

# =============================================================================
# GDS
# =============================================================================
# The final DEF with the kit's cell layouts and the slice's own GDS, cells
# and slices kept as instances. The SRAMs have no layout and stay empty cells.
TOP_GDS        := $(TOP_DIR)/final.gds
TOP_GDS_CELLS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_INPUTS  = $(TOP_FLOW)/gds.py $(TOP_DIR)/final.def $(TOP_LEFS) $(TOP_GDS_CELLS) $(SLICE_GDS)

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.stamp $(SLICE_BUILD)/gds.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(GDS_VERSION)" --out $(TOP_GDS) -- $(TOP_GDS_INPUTS) \
	|| { echo "top: gds"; \
	     klayout -zz -r $(TOP_FLOW)/gds.py -rd def=$(TOP_DIR)/final.def -rd gds=$(TOP_GDS) \
	       -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=cbc_top -rd blocks=cbc_slice -rd block_gds=$(SLICE_GDS) \
	       -rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_GDS_CELLS)" \
	       > $(TOP_DIR)/logs/gds.log 2>&1 \
	     || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(GDS_VERSION)" --out $(TOP_GDS) -- $(TOP_GDS_INPUTS); }

# =============================================================================
# Floorplan and scan checks
# =============================================================================
.PHONY: slice-floorplan-check floorplan-check
top-check: $(TOP_DIR)/4_place.stamp
	@CHECK_LEVEL=top CHECK_DESIGN=$(TOP_DIR)/4_place.odb CHECK_SETTINGS=$(TOP_FLOW)/settings.tcl \
	    $(call layout,scripts/check_floorplan.tcl) > $(TOP_DIR)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|OPEN|design|instances|spine|check_floorplan)' $(TOP_DIR)/logs/check_floorplan.log; \
	    exit $$status

slice-floorplan-check: $(SLICE_BUILD)/3_2_place.stamp
	@CHECK_LEVEL=slice CHECK_DESIGN=$(SLICE_BUILD)/3_2_place.odb \
	    $(call layout,scripts/check_floorplan.tcl) > $(SLICE_BUILD)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|OPEN|design|instances|check_floorplan)' $(SLICE_BUILD)/logs/check_floorplan.log; \
	    exit $$status

floorplan-check: slice-floorplan-check top-check

# =============================================================================
# Well taps of the merged GDS
# =============================================================================
# Every n-well of each level's GDS, read flat through the slice copies in
# their orientations, must hold a tap; it stands in for sign-off's well item
# at the top (signoff/pending). WELL_BREAK=1 drops the slice's tap cells from
# the top's copy in memory, to see the check fail.
WELL_BREAK ?=

.PHONY: well-taps
well-taps: $(SLICE_BUILD)/gds.stamp $(TOP_DIR)/gds.stamp
	@$(PYTHON_EXE) scripts/check_well_taps.py $(SLICE_GDS)
	@$(PYTHON_EXE) scripts/check_well_taps.py $(TOP_GDS) $(if $(WELL_BREAK),--break cbc_slice)

# =============================================================================
# Power sources
# =============================================================================
# Bump feed points for the IR check, read from the grid on M9
PYTHON ?= python3

.PHONY: power-sources
power-sources: $(TOP_DIR)/3_pdn.stamp
	$(PYTHON) scripts/power_sources.py $(TOP_DIR)/3_pdn.def --out signoff/cbc_top.sources.toml

# =============================================================================
# Early sign-off
# =============================================================================
# Each level on the DEF that it placed, each run in a folder of its own.
.PHONY: early-slice early-top
early-slice: $(SLICE_BUILD)/3_2_place.stamp
	@signoff run signoff/cbc_slice.toml --early $(SLICE_BUILD)/3_2_place.def -D build=$(BUILD) \
	    --out $(BUILD)/signoff/cbc_slice.early > $(SLICE_BUILD)/logs/early.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +(fail|error)' $(SLICE_BUILD)/logs/early.log; \
	    grep -q '^SIGNOFF PARTIAL' $(SLICE_BUILD)/logs/early.log && exit $$status || exit 1

early-top: $(TOP_DIR)/4_place.stamp $(SLICE_BUILD)/views.stamp
	@signoff run signoff/cbc_top.toml --early $(TOP_DIR)/4_place.def -D build=$(BUILD) \
	    --out $(BUILD)/signoff/cbc_top.early > $(TOP_DIR)/logs/early.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|^ +(fail|error)' $(TOP_DIR)/logs/early.log; \
	    grep -q '^SIGNOFF PARTIAL' $(TOP_DIR)/logs/early.log && exit $$status || exit 1

# =============================================================================
# Pictures
# =============================================================================
PICTURE_WIDTH ?= 640
PICTURE_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: pictures
pictures: $(SLICE_BUILD)/3_2_place.stamp $(TOP_DIR)/4_place.stamp
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(PICTURE_LEFS)" \
	    PICTURE_DEF=$(SLICE_BUILD)/3_2_place.def PICTURE_PNG=doc/images/cbc_slice_placed.png \
	    openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1 \
	 || { tail -5 $(SLICE_BUILD)/logs/picture.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(PICTURE_LEFS) $(TOP_SLICE_LEF)" \
	    PICTURE_DEF=$(TOP_DIR)/4_place.def PICTURE_PNG=doc/images/cbc_top_placed.png \
	    openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	 || { tail -5 $(TOP_DIR)/logs/picture.log; exit 1; }
	@ls -l doc/images/cbc_slice_placed.png doc/images/cbc_top_placed.png

# Routed pictures of both levels
.PHONY: routed-pictures
routed-pictures: $(SLICE_BUILD)/6_final.stamp $(TOP_DIR)/final.stamp
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(PICTURE_LEFS)" \
	    PICTURE_DEF=$(SLICE_FINAL).def PICTURE_PNG=doc/images/cbc_slice_routed.png \
	    openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(SLICE_BUILD)/logs/routed_picture.log 2>&1 \
	 || { tail -5 $(SLICE_BUILD)/logs/routed_picture.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(PICTURE_LEFS) $(TOP_SLICE_LEF)" \
	    PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=doc/images/cbc_top_routed.png \
	    openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(TOP_DIR)/logs/routed_picture.log 2>&1 \
	 || { tail -5 $(TOP_DIR)/logs/routed_picture.log; exit 1; }
	@ls -l doc/images/cbc_slice_routed.png doc/images/cbc_top_routed.png

# =============================================================================
# CI
# =============================================================================
# Every step runs even after a failure, so that one run shows all misses,
# and the target fails if any step failed.
CI_FLOW_STEPS := ci-slice slice-place slice-views top-synth top-place \
                 early-slice early-top slice-floorplan-check top-check

.PHONY: ci-flow
ci-flow:
	@failed=""; \
	 for step in $(CI_FLOW_STEPS); do \
	   echo "ci-flow: $$step"; \
	   $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	 done; \
	 if [ -n "$$failed" ]; then echo "ci-flow: failed:$$failed"; exit 1; fi; \
	 echo "ci-flow: passed"

flow: top-gds
