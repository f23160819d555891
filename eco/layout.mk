# -----------------------------------------------------------------------------
# layout.mk
# Stepping B layouts from stepping A's routed databases
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================
# Stepping A's routed levels. Another routed copy may be named instead, which
# is then read as it stands and not built.
SLICE_A_DIR ?= $(SLICE_BUILD)
TOP_A_DIR   ?= $(TOP_DIR)
SLICE_A_DEPS = $(if $(filter $(SLICE_BUILD),$(SLICE_A_DIR)),$(SLICE_BUILD)/views.stamp)
TOP_A_DEPS   = $(if $(filter $(TOP_DIR),$(TOP_A_DIR)),$(TOP_DIR)/final.stamp)

SLICE_B_BUILD := $(ROOT)/$(BUILD)/cbc_slice_b
TOP_B_BUILD   := $(ROOT)/$(BUILD)/cbc_top_b
SLICE_B_RTL    = $(addprefix $(STEPPING_B)/,$(SLICE_RTL))
TOP_B_RTL      = $(addprefix $(STEPPING_B)/,$(TOP_RTL))

ECO_NETLIST_HOOK := $(ROOT)/tools/eco_netlist.tcl
ECO_COMMON       := eco/eco_common.tcl

# Units whose registers and macros the patches change, by instance name: the
# frame allocator for ECO 1, and the AHB-Lite slave, payload registers and
# NoC master for ECO 2. Only the logic in front of them takes stepping B's
# synthesis, because elsewhere the two syntheses may resolve the values
# that the RTL leaves free differently.
SLICE_ECO_SCOPE := u_frame_alloc.*
TOP_ECO_SCOPE   := u_reg_block.u_ahb_slave.* u_payload_engine.u_registers.* u_payload_engine.u_noc_master.*

.PHONY: stepping-b slice-b top-b stepping-b-checks

# =============================================================================
# Slice: synthesis of stepping B
# =============================================================================
SLICE_B_SYNTH_INPUTS = $(SYNTH_SCRIPT) $(SLICE_SDC) $(SLICE_SDC_LIB) $(SLICE_B_RTL)

$(SLICE_B_BUILD)/synth.stamp: stepping-b-sources FORCE
	@mkdir -p $(SLICE_B_BUILD)/synth $(SLICE_B_BUILD)/logs
	@$(HASHSTAMP) $@ --text "$(SYNTH_VERSION)" --out $(SLICE_B_BUILD)/synth.v -- $(SLICE_B_SYNTH_INPUTS) \
	|| { echo "slice B: synthesis"; \
	     rm -rf $(SLICE_B_BUILD)/synth/stages; \
	     $(call synthesize,cbc_slice,$(SLICE_B_BUILD)/synth.v,$(SLICE_B_BUILD)/synth,$(ROOT)/$(SLICE_SDC),$(SLICE_B_RTL)) \
	       > $(SLICE_B_BUILD)/logs/synth.log 2>&1 \
	     || { tail -40 $(SLICE_B_BUILD)/logs/synth.log; exit 1; }; \
	     if grep -Eq '$(SYNTH_SDC_FAULT)' $(SLICE_B_BUILD)/logs/synth.log; then \
	       grep -E '$(SYNTH_SDC_FAULT)' $(SLICE_B_BUILD)/logs/synth.log; exit 1; fi; \
	     $(HASHSTAMP) --write $@ --text "$(SYNTH_VERSION)" --out $(SLICE_B_BUILD)/synth.v -- $(SLICE_B_SYNTH_INPUTS); }

# =============================================================================
# Slice: target netlist
# =============================================================================
# Stepping A's netlist with stepping B's cones of the ECO's units, and with
# stepping A's scan cells and chain links.
SLICE_ECO_VIEWS = ECO_LEFS="$(SLICE_GDS_LEFS)" ECO_LIBS="$(SLICE_LIBS)"

$(SLICE_B_BUILD)/scan_record.stamp: $(SLICE_A_DEPS) FORCE
	@mkdir -p $(SLICE_B_BUILD)/logs
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(SLICE_B_BUILD)/scan_record.txt -- \
	    eco/scan_record.tcl $(SLICE_A_DIR)/6_final.odb \
	|| { echo "slice B: scan record"; \
	     $(SLICE_ECO_VIEWS) ECO_A_DB=$(SLICE_A_DIR)/6_final.odb ECO_RECORD=$(SLICE_B_BUILD)/scan_record.txt \
	       $(call layout,eco/scan_record.tcl) > $(SLICE_B_BUILD)/logs/scan_record.log 2>&1 \
	     || { tail -20 $(SLICE_B_BUILD)/logs/scan_record.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(SLICE_B_BUILD)/scan_record.txt -- \
	       eco/scan_record.tcl $(SLICE_A_DIR)/6_final.odb; }

# Stepping B's cones of the ECO's units, spliced into stepping A's netlist
$(SLICE_B_BUILD)/cones.stamp: $(SLICE_B_BUILD)/synth.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION) $(SLICE_ECO_SCOPE)" --out $(SLICE_B_BUILD)/cones.txt -- \
	    eco/cone_record.tcl $(SLICE_B_BUILD)/synth.v \
	|| { echo "slice B: cones"; \
	     $(SLICE_ECO_VIEWS) ECO_B_NETLIST=$(SLICE_B_BUILD)/synth.v ECO_CONES=$(SLICE_B_BUILD)/cones.txt \
	       ECO_TOP=cbc_slice ECO_SCOPE="$(SLICE_ECO_SCOPE)" \
	       $(call layout,eco/cone_record.tcl) > $(SLICE_B_BUILD)/logs/cones.log 2>&1 \
	     || { tail -20 $(SLICE_B_BUILD)/logs/cones.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION) $(SLICE_ECO_SCOPE)" --out $(SLICE_B_BUILD)/cones.txt -- \
	       eco/cone_record.tcl $(SLICE_B_BUILD)/synth.v; }

$(SLICE_B_BUILD)/spliced.stamp: $(SLICE_B_BUILD)/cones.stamp $(SLICE_A_DEPS) FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(SLICE_B_BUILD)/spliced.v -- \
	    eco/cone_splice.tcl $(SLICE_A_DIR)/synth.v $(SLICE_B_BUILD)/cones.txt \
	|| { echo "slice B: spliced netlist"; \
	     $(SLICE_ECO_VIEWS) ECO_A_NETLIST=$(SLICE_A_DIR)/synth.v ECO_CONES=$(SLICE_B_BUILD)/cones.txt \
	       ECO_SPLICED=$(SLICE_B_BUILD)/spliced.v ECO_TOP=cbc_slice \
	       $(call layout,eco/cone_splice.tcl) > $(SLICE_B_BUILD)/logs/spliced.log 2>&1 \
	     || { tail -20 $(SLICE_B_BUILD)/logs/spliced.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(SLICE_B_BUILD)/spliced.v -- \
	       eco/cone_splice.tcl $(SLICE_A_DIR)/synth.v $(SLICE_B_BUILD)/cones.txt; }

$(SLICE_B_BUILD)/target.stamp: $(SLICE_B_BUILD)/spliced.stamp $(SLICE_B_BUILD)/scan_record.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(SLICE_B_BUILD)/target.v -- \
	    eco/scan_target.tcl $(SLICE_B_BUILD)/spliced.v $(SLICE_B_BUILD)/scan_record.txt \
	|| { echo "slice B: target netlist"; \
	     $(SLICE_ECO_VIEWS) ECO_B_NETLIST=$(SLICE_B_BUILD)/spliced.v ECO_RECORD=$(SLICE_B_BUILD)/scan_record.txt \
	       ECO_TARGET=$(SLICE_B_BUILD)/target.v ECO_TOP=cbc_slice \
	       $(call layout,eco/scan_target.tcl) > $(SLICE_B_BUILD)/logs/target.log 2>&1 \
	     || { tail -20 $(SLICE_B_BUILD)/logs/target.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(SLICE_B_BUILD)/target.v -- \
	       eco/scan_target.tcl $(SLICE_B_BUILD)/spliced.v $(SLICE_B_BUILD)/scan_record.txt; }

# =============================================================================
# Slice: ECO 1 stage
# =============================================================================
SLICE_ECO_INPUTS = eco/slice_eco.tcl $(ECO_COMMON) $(ECO_NETLIST_HOOK) $(SLICE_SETUP) flow/rail_vias.tcl \
                   $(SLICE_SDC) $(SLICE_SDC_LIB) $(SLICE_A_DIR)/6_final.odb $(SLICE_B_BUILD)/target.v

$(SLICE_B_BUILD)/6_final.stamp: $(SLICE_B_BUILD)/target.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(SLICE_B_BUILD)/6_final.odb -- $(SLICE_ECO_INPUTS) \
	|| { echo "slice B: ECO 1"; \
	     SLICE_BUILD=$(SLICE_B_BUILD) SLICE_SDC=$(ROOT)/$(SLICE_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	       ECO_A_DB=$(SLICE_A_DIR)/6_final.odb ECO_TARGET=$(SLICE_B_BUILD)/target.v ECO_HOOK=$(ECO_NETLIST_HOOK) \
	       $(call layout,eco/slice_eco.tcl) > $(SLICE_B_BUILD)/logs/6_final.log 2>&1 \
	     || { tail -40 $(SLICE_B_BUILD)/logs/6_final.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(SLICE_B_BUILD)/6_final.odb -- $(SLICE_ECO_INPUTS); }

# =============================================================================
# Slice: GDS and views
# =============================================================================
$(SLICE_B_BUILD)/gds.stamp: $(SLICE_B_BUILD)/6_final.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(GDS_VERSION)" --out $(SLICE_B_BUILD)/6_final.gds -- flow/slice_gds.py $(SLICE_B_BUILD)/6_final.def \
	|| { echo "slice B: gds"; \
	     klayout -zz -r flow/slice_gds.py -rd def=$(SLICE_B_BUILD)/6_final.def -rd gds=$(SLICE_B_BUILD)/6_final.gds \
	       -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd top=cbc_slice \
	       -rd lefs="$(SLICE_GDS_LEFS)" -rd cells="$(SLICE_GDS_CELLS)" \
	       > $(SLICE_B_BUILD)/logs/gds.log 2>&1 \
	     || { tail -20 $(SLICE_B_BUILD)/logs/gds.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(GDS_VERSION)" --out $(SLICE_B_BUILD)/6_final.gds -- flow/slice_gds.py $(SLICE_B_BUILD)/6_final.def; }

SLICE_B_VIEWS       = $(SLICE_B_BUILD)/views
SLICE_B_VIEW_INPUTS = flow/slice_views.tcl $(SLICE_SETUP) $(SLICE_SDC) $(SLICE_SDC_LIB) $(SLICE_B_BUILD)/6_final.odb
SLICE_B_VIEW_OUTS   = --out $(SLICE_B_VIEWS)/cbc_slice.lef \
                      $(foreach corner,SS FF TT,--out $(SLICE_B_VIEWS)/cbc_slice_$(corner).lib --out $(SLICE_B_VIEWS)/cbc_slice_$(corner).spef)

$(SLICE_B_BUILD)/views.stamp: $(SLICE_B_BUILD)/6_final.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" $(SLICE_B_VIEW_OUTS) -- $(SLICE_B_VIEW_INPUTS) \
	|| { echo "slice B: views"; \
	     for corner in SS FF TT; do \
	       SLICE_BUILD=$(SLICE_B_BUILD) SLICE_SDC=$(ROOT)/$(SLICE_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	         SDC_NO_DRIVERS=1 SLICE_CORNER=$$corner SLICE_VIEW_DB=$(SLICE_B_BUILD)/6_final.odb \
	         $(call layout,flow/slice_views.tcl) > $(SLICE_B_BUILD)/logs/views_$$corner.log 2>&1 \
	       || { tail -40 $(SLICE_B_BUILD)/logs/views_$$corner.log; exit 1; }; \
	     done; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" $(SLICE_B_VIEW_OUTS) -- $(SLICE_B_VIEW_INPUTS); }

slice-b: $(SLICE_B_BUILD)/views.stamp $(SLICE_B_BUILD)/gds.stamp

# =============================================================================
# Slice: checks of ECO 1
# =============================================================================
# Bounds against stepping A, equivalence of the routed netlist with stepping
# B's RTL, and scan shift through the chains of stepping B's netlist.
.PHONY: slice-b-bounds slice-b-equiv slice-b-scan-shift

slice-b-bounds: $(SLICE_B_BUILD)/6_final.stamp
	@$(MAKE) --no-print-directory eco-bounds ECO_DEF_A=$(SLICE_A_DIR)/6_final.def \
	    ECO_DEF_B=$(SLICE_B_BUILD)/6_final.def ECO_REPORT=$(SLICE_B_BUILD)/reports/eco_bounds.rpt

slice-b-equiv: $(SLICE_B_BUILD)/6_final.stamp
	@SLICE_BUILD=$(SLICE_B_BUILD) FLOW_THREADS=$(FLOW_THREADS) SLICE_CHECK_DB=$(SLICE_B_BUILD)/6_final.odb \
	   SLICE_SCANLESS_NETLIST=$(SLICE_B_BUILD)/6_final_scanless.v \
	   $(call layout,flow/slice_scanless_netlist.tcl) > $(SLICE_B_BUILD)/logs/scanless.log 2>&1 \
	 || { tail -20 $(SLICE_B_BUILD)/logs/scanless.log; exit 1; }
	@$(call equivalence,cbc_slice,$(SLICE_B_BUILD)/equiv,$(SLICE_B_BUILD)/6_final_scanless.v,$(SLICE_B_BUILD)/synth/stages,core_clk,scan_en,scan_out,$(SLICE_LIBS),$(SLICE_B_RTL)) \
	   > $(SLICE_B_BUILD)/logs/equiv.log 2>&1 \
	 || { tail -20 $(SLICE_B_BUILD)/logs/equiv.log; echo "slice B equivalence failed"; exit 1; }
	@tail -1 $(SLICE_B_BUILD)/logs/equiv.log

slice-b-scan-shift: $(SLICE_B_BUILD)/6_final.stamp
	@$(MAKE) --no-print-directory scan-shift-slice SCAN_SLICE_NETLIST=$(SLICE_B_BUILD)/6_final.v \
	    SCAN_SLICE_REPORT=$(SLICE_B_BUILD)/reports/scan_chains.rpt CHECK_DIR=$(BUILD)/checks/stepping_b

# =============================================================================
# Top: synthesis of stepping B on stepping B's slice
# =============================================================================
TOP_A_LEFS      = $(filter-out $(TOP_SLICE_LEF),$(TOP_LEFS)) $(SLICE_A_DIR)/views/cbc_slice.lef
TOP_A_LIBS      = $(filter-out $(TOP_SLICE_LIB),$(TOP_LIBS)) $(SLICE_A_DIR)/views/cbc_slice_SS.lib
TOP_B_SLICE_LEF = $(SLICE_B_VIEWS)/cbc_slice.lef
TOP_B_SLICE_LIB = $(SLICE_B_VIEWS)/cbc_slice_SS.lib
TOP_B_LEFS      = $(filter-out $(TOP_SLICE_LEF),$(TOP_LEFS)) $(TOP_B_SLICE_LEF)
TOP_B_LIBS      = $(filter-out $(TOP_SLICE_LIB),$(TOP_LIBS)) $(TOP_B_SLICE_LIB)

TOP_B_SYNTH_INPUTS = $(SYNTH_SCRIPT) $(TOP_SDC) $(SLICE_SDC_LIB) $(TOP_B_RTL) $(TOP_B_SLICE_LIB)

$(TOP_B_BUILD)/synth.stamp: $(SLICE_B_BUILD)/views.stamp stepping-b-sources FORCE
	@mkdir -p $(TOP_B_BUILD)/synth $(TOP_B_BUILD)/logs
	@$(HASHSTAMP) $@ --text "$(SYNTH_VERSION)" --out $(TOP_B_BUILD)/synth.v -- $(TOP_B_SYNTH_INPUTS) \
	|| { echo "top B: synthesis"; \
	     rm -rf $(TOP_B_BUILD)/synth/stages; \
	     $(call synthesize,cbc_top,$(TOP_B_BUILD)/synth.v,$(TOP_B_BUILD)/synth,$(ROOT)/$(TOP_SDC),$(TOP_B_RTL),cbc_slice,$(TOP_B_SLICE_LIB)) \
	       > $(TOP_B_BUILD)/logs/synth.log 2>&1 \
	     || { tail -40 $(TOP_B_BUILD)/logs/synth.log; exit 1; }; \
	     if grep -Eq '$(SYNTH_SDC_FAULT)' $(TOP_B_BUILD)/logs/synth.log; then \
	       grep -E '$(SYNTH_SDC_FAULT)' $(TOP_B_BUILD)/logs/synth.log; exit 1; fi; \
	     $(HASHSTAMP) --write $@ --text "$(SYNTH_VERSION)" --out $(TOP_B_BUILD)/synth.v -- $(TOP_B_SYNTH_INPUTS); }

# =============================================================================
# Top: target netlist
# =============================================================================
$(TOP_B_BUILD)/scan_record.stamp: $(TOP_A_DEPS) FORCE
	@mkdir -p $(TOP_B_BUILD)/logs
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(TOP_B_BUILD)/scan_record.txt -- \
	    eco/scan_record.tcl $(TOP_A_DIR)/final.odb \
	|| { echo "top B: scan record"; \
	     ECO_LEFS="$(TOP_A_LEFS)" ECO_LIBS="$(TOP_A_LIBS)" ECO_A_DB=$(TOP_A_DIR)/final.odb \
	       ECO_RECORD=$(TOP_B_BUILD)/scan_record.txt \
	       $(call layout,eco/scan_record.tcl) > $(TOP_B_BUILD)/logs/scan_record.log 2>&1 \
	     || { tail -20 $(TOP_B_BUILD)/logs/scan_record.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(TOP_B_BUILD)/scan_record.txt -- \
	       eco/scan_record.tcl $(TOP_A_DIR)/final.odb; }

$(TOP_B_BUILD)/cones.stamp: $(TOP_B_BUILD)/synth.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION) $(TOP_ECO_SCOPE)" --out $(TOP_B_BUILD)/cones.txt -- \
	    eco/cone_record.tcl $(TOP_B_BUILD)/synth.v \
	|| { echo "top B: cones"; \
	     ECO_LEFS="$(TOP_B_LEFS)" ECO_LIBS="$(TOP_B_LIBS)" ECO_B_NETLIST=$(TOP_B_BUILD)/synth.v \
	       ECO_CONES=$(TOP_B_BUILD)/cones.txt ECO_TOP=cbc_top ECO_SCOPE="$(TOP_ECO_SCOPE)" \
	       $(call layout,eco/cone_record.tcl) > $(TOP_B_BUILD)/logs/cones.log 2>&1 \
	     || { tail -20 $(TOP_B_BUILD)/logs/cones.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION) $(TOP_ECO_SCOPE)" --out $(TOP_B_BUILD)/cones.txt -- \
	       eco/cone_record.tcl $(TOP_B_BUILD)/synth.v; }

$(TOP_B_BUILD)/spliced.stamp: $(TOP_B_BUILD)/cones.stamp $(TOP_A_DEPS) FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(TOP_B_BUILD)/spliced.v -- \
	    eco/cone_splice.tcl $(TOP_A_DIR)/synth.v $(TOP_B_BUILD)/cones.txt \
	|| { echo "top B: spliced netlist"; \
	     ECO_LEFS="$(TOP_A_LEFS)" ECO_LIBS="$(TOP_A_LIBS)" ECO_A_NETLIST=$(TOP_A_DIR)/synth.v \
	       ECO_CONES=$(TOP_B_BUILD)/cones.txt ECO_SPLICED=$(TOP_B_BUILD)/spliced.v ECO_TOP=cbc_top \
	       $(call layout,eco/cone_splice.tcl) > $(TOP_B_BUILD)/logs/spliced.log 2>&1 \
	     || { tail -20 $(TOP_B_BUILD)/logs/spliced.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(TOP_B_BUILD)/spliced.v -- \
	       eco/cone_splice.tcl $(TOP_A_DIR)/synth.v $(TOP_B_BUILD)/cones.txt; }

$(TOP_B_BUILD)/target.stamp: $(TOP_B_BUILD)/spliced.stamp $(TOP_B_BUILD)/scan_record.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(TOP_B_BUILD)/target.v -- \
	    eco/scan_target.tcl $(TOP_B_BUILD)/spliced.v $(TOP_B_BUILD)/scan_record.txt \
	|| { echo "top B: target netlist"; \
	     ECO_LEFS="$(TOP_B_LEFS)" ECO_LIBS="$(TOP_B_LIBS)" ECO_B_NETLIST=$(TOP_B_BUILD)/spliced.v \
	       ECO_RECORD=$(TOP_B_BUILD)/scan_record.txt ECO_TARGET=$(TOP_B_BUILD)/target.v ECO_TOP=cbc_top \
	       $(call layout,eco/scan_target.tcl) > $(TOP_B_BUILD)/logs/target.log 2>&1 \
	     || { tail -20 $(TOP_B_BUILD)/logs/target.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(TOP_B_BUILD)/target.v -- \
	       eco/scan_target.tcl $(TOP_B_BUILD)/spliced.v $(TOP_B_BUILD)/scan_record.txt; }

# =============================================================================
# Top: ECO 2 stage
# =============================================================================
# The stage reads stepping B's slice views in place of stepping A's.
TOP_B_FAST_LIBS  = $(subst _SS.lib,_FF.lib,$(subst _SS_,_FF_,$(TOP_B_LIBS)))
TOP_ECO_INPUTS   = eco/top_eco.tcl $(ECO_COMMON) $(ECO_NETLIST_HOOK) $(PNR_ECO_HOOK) $(PNR_ROUTE_HOOK) $(PNR_EXTRACT_HOOK) \
                   $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_SDC) \
                   $(TOP_B_LEFS) $(TOP_B_LIBS) $(TOP_B_FAST_LIBS) $(TOP_A_DIR)/final.odb $(TOP_B_BUILD)/target.v
TOP_ECO_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) TOP_OUT=$(TOP_B_BUILD) TOP_SDC=$(abspath $(TOP_SDC)) \
                   TOP_LEFS="$(TOP_B_LEFS)" TOP_LIBS="$(TOP_B_LIBS)" EXTRACT_HOOK=$(PNR_EXTRACT_HOOK) \
                   ECO_HOOK=$(ECO_NETLIST_HOOK) MEND_HOOK=$(PNR_ECO_HOOK) \
                   ROUTE_HOOK=$(PNR_ROUTE_HOOK) ECO_A_DB=$(TOP_A_DIR)/final.odb ECO_TARGET=$(TOP_B_BUILD)/target.v \
                   FLOW_THREADS=$(FLOW_THREADS)

$(TOP_B_BUILD)/final.stamp: $(TOP_B_BUILD)/target.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(TOP_B_BUILD)/final.odb -- $(TOP_ECO_INPUTS) \
	|| { echo "top B: ECO 2"; \
	     $(TOP_ECO_ENV) $(call layout,eco/top_eco.tcl) > $(TOP_B_BUILD)/logs/final.log 2>&1 \
	     || { tail -40 $(TOP_B_BUILD)/logs/final.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(TOP_B_BUILD)/final.odb -- $(TOP_ECO_INPUTS); }

# =============================================================================
# Top: GDS
# =============================================================================
TOP_B_GDS_INPUTS = $(TOP_FLOW)/gds.py $(TOP_B_BUILD)/final.def $(TOP_B_LEFS) $(TOP_GDS_CELLS) $(SLICE_B_BUILD)/6_final.gds

$(TOP_B_BUILD)/gds.stamp: $(TOP_B_BUILD)/final.stamp $(SLICE_B_BUILD)/gds.stamp FORCE
	@$(HASHSTAMP) $@ --text "$(GDS_VERSION)" --out $(TOP_B_BUILD)/final.gds -- $(TOP_B_GDS_INPUTS) \
	|| { echo "top B: gds"; \
	     klayout -zz -r $(TOP_FLOW)/gds.py -rd def=$(TOP_B_BUILD)/final.def -rd gds=$(TOP_B_BUILD)/final.gds \
	       -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=cbc_top -rd blocks=cbc_slice \
	       -rd block_gds=$(SLICE_B_BUILD)/6_final.gds -rd lefs="$(TOP_B_LEFS)" -rd cells="$(TOP_GDS_CELLS)" \
	       > $(TOP_B_BUILD)/logs/gds.log 2>&1 \
	     || { tail -20 $(TOP_B_BUILD)/logs/gds.log; exit 1; }; \
	     $(HASHSTAMP) --write $@ --text "$(GDS_VERSION)" --out $(TOP_B_BUILD)/final.gds -- $(TOP_B_GDS_INPUTS); }

top-b: $(TOP_B_BUILD)/gds.stamp

# =============================================================================
# Top: checks of ECO 2
# =============================================================================
# The slices are compared at their pins, and both clocks are listed, so
# the check leaves crossings to sign-off.
.PHONY: top-b-bounds top-b-equiv top-b-scan-shift

TOP_EQUIV_SCRIPT := $(ROOT)/tools/equiv_top.sh

top-b-bounds: $(TOP_B_BUILD)/final.stamp
	@$(MAKE) --no-print-directory eco-bounds ECO_DEF_A=$(TOP_A_DIR)/final.def \
	    ECO_DEF_B=$(TOP_B_BUILD)/final.def ECO_REPORT=$(TOP_B_BUILD)/reports/eco_bounds.rpt

top-b-equiv: $(TOP_B_BUILD)/final.stamp
	@$(TOP_EQUIV_SCRIPT) cbc_top $(TOP_B_BUILD)/equiv $(TOP_B_BUILD)/final_scanless.v $(TOP_B_BUILD)/synth/stages \
	    "core_clk fab_clk" scan_en scan_out cbc_slice $(TOP_B_LIBS) -- $(TOP_B_RTL) \
	    > $(TOP_B_BUILD)/logs/equiv.log 2>&1 \
	 || { tail -20 $(TOP_B_BUILD)/logs/equiv.log; echo "top B equivalence failed"; exit 1; }
	@tail -1 $(TOP_B_BUILD)/logs/equiv.log

top-b-scan-shift: $(TOP_B_BUILD)/final.stamp $(SLICE_B_BUILD)/6_final.stamp
	@$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(TOP_B_BUILD)/final.v \
	    SCAN_TOP_REPORT=$(TOP_B_BUILD)/reports/scan_chains.rpt \
	    SCAN_SLICE_NETLIST=$(SLICE_B_BUILD)/6_final.v SCAN_SLICE_REPORT=$(SLICE_B_BUILD)/reports/scan_chains.rpt \
	    CHECK_DIR=$(BUILD)/checks/stepping_b

# =============================================================================
# Stepping B
# =============================================================================
# Both levels after stepping A, then the checks of both ECOs, each run even
# after another has failed.
stepping-b: slice-b top-b

STEPPING_B_CHECKS := slice-b-bounds slice-b-equiv slice-b-scan-shift top-b-bounds top-b-equiv top-b-scan-shift

stepping-b-checks:
	@failed=""; \
	 for step in $(STEPPING_B_CHECKS); do \
	   echo "stepping-b-checks: $$step"; \
	   $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	 done; \
	 if [ -n "$$failed" ]; then echo "stepping-b-checks: failed:$$failed"; exit 1; fi; \
	 echo "stepping-b-checks: passed"

flow: stepping-b

# =============================================================================
# Stepping B sign-off
# =============================================================================
# Slice first, since the top's level check reads the slice's own run, one
# run at a time, each in the folder that the configurations name.
.PHONY: signoff-b

signoff-b: stepping-b
	signoff run signoff/cbc_slice_b.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/cbc_slice_b
	signoff run signoff/cbc_top_b.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/cbc_top_b
