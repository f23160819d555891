# -----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels for chip integration
# -----------------------------------------------------------------------------

# =============================================================================
# Views
# =============================================================================
HANDOFF_DIR      := $(ROOT)/$(BUILD)/handoff
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(call handoff_views,LEVEL): the files of one level's folder
handoff_views = $(1).gds $(1).lef $(1).v $(1)_pg.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(1).sdc sdc.tcl $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# Kit and macro timing views at each corner, without the slice's
HANDOFF_SLICE_KIT = $(subst _SS_,_$(1)_,$(SLICE_LIBS))
HANDOFF_TOP_KIT   = $(subst _SS_,_$(1)_,$(filter-out $(TOP_SLICE_LIB),$(TOP_LIBS)))

# =============================================================================
# Sources by stepping
# =============================================================================
# Stepping A is read from its routed levels, which make builds. Another
# routed copy may be named by SLICE_A_DIR and TOP_A_DIR; it is then read as
# it stands and not built.
SLICE_A_DIR ?= $(SLICE_BUILD)
TOP_A_DIR   ?= $(TOP_DIR)

HANDOFF_A_SLICE_DB    = $(SLICE_A_DIR)/6_final.odb
HANDOFF_A_SLICE_GDS   = $(SLICE_A_DIR)/6_final.gds
HANDOFF_A_SLICE_VIEWS = $(SLICE_A_DIR)/views
HANDOFF_A_TOP_DB      = $(TOP_A_DIR)/final.odb
HANDOFF_A_TOP_GDS     = $(TOP_A_DIR)/final.gds
HANDOFF_A_STAGES      = $(if $(filter $(SLICE_BUILD),$(SLICE_A_DIR)),$(SLICE_BUILD)/views.stamp $(SLICE_BUILD)/gds.stamp) \
                        $(if $(filter $(TOP_DIR),$(TOP_A_DIR)),$(TOP_DIR)/final.stamp $(TOP_DIR)/gds.stamp)

# Stepping B is read from the ECO stages of eco/layout.mk, which the
# Makefile must include ahead of this file.
HANDOFF_B_READY       = $(and $(SLICE_B_BUILD),$(SLICE_B_VIEWS),$(TOP_B_BUILD))
HANDOFF_B_SLICE_DB    = $(SLICE_B_BUILD)/6_final.odb
HANDOFF_B_SLICE_GDS   = $(SLICE_B_BUILD)/6_final.gds
HANDOFF_B_SLICE_VIEWS = $(SLICE_B_VIEWS)
HANDOFF_B_TOP_DB      = $(TOP_B_BUILD)/final.odb
HANDOFF_B_TOP_GDS     = $(TOP_B_BUILD)/final.gds
HANDOFF_B_STAGES      = $(SLICE_B_BUILD)/views.stamp $(SLICE_B_BUILD)/gds.stamp \
                        $(TOP_B_BUILD)/final.stamp $(TOP_B_BUILD)/gds.stamp

# =============================================================================
# Slice views
# =============================================================================
# $(call handoff_slice,STEPPING): GDS, abstract, timing views and SPEF as
# the slice flow wrote them, the final netlists and the constraints.
HANDOFF_SLICE_INPUTS = flow/handoff/netlist.tcl flow/handoff/constraints.sh flow/handoff/manifest.sh \
                       $(SLICE_SDC) $(SLICE_SDC_LIB) $(HANDOFF_$(1)_SLICE_DB) $(HANDOFF_$(1)_SLICE_GDS) \
                       $(HANDOFF_$(1)_SLICE_VIEWS)/cbc_slice.lef \
                       $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1)_SLICE_VIEWS)/cbc_slice_$(corner).lib \
                         $(HANDOFF_$(1)_SLICE_VIEWS)/cbc_slice_$(corner).spef)

define handoff_slice
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(HANDOFF_DIR)/$(1)/cbc_slice/manifest.txt -- \
	    $(call HANDOFF_SLICE_INPUTS,$(1)) \
	|| { echo "handoff $(1): cbc_slice"; \
	     folder=$(HANDOFF_DIR)/$(1)/cbc_slice; \
	     rm -rf $$folder && mkdir -p $$folder && \
	     cp $(HANDOFF_$(1)_SLICE_GDS) $$folder/cbc_slice.gds && \
	     cp $(HANDOFF_$(1)_SLICE_VIEWS)/cbc_slice.lef $$folder/ && \
	     for corner in $(HANDOFF_CORNERS); do \
	       cp $(HANDOFF_$(1)_SLICE_VIEWS)/cbc_slice_$$corner.lib $(HANDOFF_$(1)_SLICE_VIEWS)/cbc_slice_$$corner.spef $$folder/ \
	       || exit 1; \
	     done; \
	     HANDOFF_DB=$(HANDOFF_$(1)_SLICE_DB) HANDOFF_NETLIST=$$folder/cbc_slice.v HANDOFF_PG_NETLIST=$$folder/cbc_slice_pg.v \
	       $(call layout,flow/handoff/netlist.tcl) > $(HANDOFF_DIR)/$(1)/logs/cbc_slice_netlist.log 2>&1 \
	     || { tail -20 $(HANDOFF_DIR)/$(1)/logs/cbc_slice_netlist.log; exit 1; }; \
	     flow/handoff/constraints.sh cbc_slice $(SLICE_SDC) $(SLICE_SDC_LIB) $$folder $(HANDOFF_MODES) || exit 1; \
	     flow/handoff/manifest.sh $$folder "Kippen-CBC stepping $(1), cbc_slice" \
	       $(HANDOFF_$(1)_SLICE_DB) -- $(call handoff_views,cbc_slice) || exit 1; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(HANDOFF_DIR)/$(1)/cbc_slice/manifest.txt -- \
	       $(call HANDOFF_SLICE_INPUTS,$(1)); }
endef

# =============================================================================
# Top views
# =============================================================================
# $(call handoff_top,STEPPING): parasitics and a timing view at each corner,
# each in a session of its own, then the abstract, the netlists and the
# constraints. The timing views are written from a copy of the
# constraints without set_driving_cell, which the top's SDC has no switch for.
HANDOFF_TOP_INPUTS = flow/handoff/top_views.tcl flow/handoff/top_abstract.tcl flow/handoff/netlist.tcl \
                     flow/handoff/constraints.sh flow/handoff/manifest.sh $(PNR_EXTRACT_HOOK) $(TOP_SDC) $(SLICE_SDC_LIB) \
                     $(HANDOFF_$(1)_TOP_DB) $(HANDOFF_$(1)_TOP_GDS) $(HANDOFF_DIR)/$(1)/cbc_slice/manifest.txt \
                     $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_TOP_KIT,$(corner)))

define handoff_top
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@$(HASHSTAMP) $@ --text "$(PNR_VERSION)" --out $(HANDOFF_DIR)/$(1)/cbc_top/manifest.txt -- \
	    $(call HANDOFF_TOP_INPUTS,$(1)) \
	|| { echo "handoff $(1): cbc_top"; \
	     folder=$(HANDOFF_DIR)/$(1)/cbc_top; \
	     logs=$(HANDOFF_DIR)/$(1)/logs; \
	     rm -rf $$folder && mkdir -p $$folder && \
	     cp $(HANDOFF_$(1)_TOP_GDS) $$folder/cbc_top.gds || exit 1; \
	     drivers=$$(grep -c '^set_driving_cell ' $(TOP_SDC)); \
	     if [ "$$drivers" != 1 ]; then echo "handoff $(1): $(TOP_SDC) has $$drivers set_driving_cell lines, expected one"; exit 1; fi; \
	     grep -v '^set_driving_cell ' $(TOP_SDC) > $$logs/cbc_top_views.sdc; \
	     for corner in $(HANDOFF_CORNERS); do \
	       case $$corner in \
	         SS) libs="$(call HANDOFF_TOP_KIT,SS)" ;; \
	         TT) libs="$(call HANDOFF_TOP_KIT,TT)" ;; \
	         FF) libs="$(call HANDOFF_TOP_KIT,FF)" ;; \
	       esac; \
	       env -u SIGNOFF_MODE HANDOFF_CORNER=$$corner HANDOFF_OUT=$$folder HANDOFF_LOGS=$$logs \
	         HANDOFF_LIBS="$$libs $(HANDOFF_DIR)/$(1)/cbc_slice/cbc_slice_$$corner.lib" \
	         HANDOFF_DB=$(HANDOFF_$(1)_TOP_DB) HANDOFF_SDC=$$logs/cbc_top_views.sdc \
	         PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_HOOK=$(PNR_EXTRACT_HOOK) FLOW_THREADS=$(FLOW_THREADS) \
	         $(call layout,flow/handoff/top_views.tcl) > $$logs/cbc_top_views_$$corner.log 2>&1 \
	       || { grep FAULT $$logs/cbc_top_views_$$corner.log; tail -20 $$logs/cbc_top_views_$$corner.log; exit 1; }; \
	     done; \
	     HANDOFF_DB=$(HANDOFF_$(1)_TOP_DB) HANDOFF_OUT=$$folder HANDOFF_LOGS=$$logs \
	       $(call layout,flow/handoff/top_abstract.tcl) > $$logs/cbc_top_abstract.log 2>&1 \
	     || { grep FAULT $$logs/cbc_top_abstract.log; tail -20 $$logs/cbc_top_abstract.log; exit 1; }; \
	     HANDOFF_DB=$(HANDOFF_$(1)_TOP_DB) HANDOFF_NETLIST=$$folder/cbc_top.v HANDOFF_PG_NETLIST=$$folder/cbc_top_pg.v \
	       $(call layout,flow/handoff/netlist.tcl) > $$logs/cbc_top_netlist.log 2>&1 \
	     || { tail -20 $$logs/cbc_top_netlist.log; exit 1; }; \
	     flow/handoff/constraints.sh cbc_top $(TOP_SDC) $(SLICE_SDC_LIB) $$folder $(HANDOFF_MODES) || exit 1; \
	     flow/handoff/manifest.sh $$folder "Kippen-CBC stepping $(1), cbc_top" \
	       $(HANDOFF_$(1)_TOP_DB) -- $(call handoff_views,cbc_top) || exit 1; \
	     $(HASHSTAMP) --write $@ --text "$(PNR_VERSION)" --out $(HANDOFF_DIR)/$(1)/cbc_top/manifest.txt -- \
	       $(call HANDOFF_TOP_INPUTS,$(1)); }
endef

# =============================================================================
# Checks
# =============================================================================
# $(call handoff_check,STEPPING,LEVEL,KIT_MACRO,BLOCK_OPTIONS): the GDS top
# cell, the abstract in the layout tool, every Liberty view in the timer,
# each SPEF on the logical netlist with the func constraints, the shift
# constraints at SS, and the pins of abstract, Liberty and netlist against
# each other. Every step runs, and the level fails if any did.
HANDOFF_CHECK_SCRIPTS = flow/handoff/check_gds.py flow/handoff/check_lef.tcl flow/handoff/check_liberty.tcl \
                        flow/handoff/check_timing.tcl flow/handoff/abstract_match.tcl

# Timer messages of the kit's own libraries are left to the kit.
HANDOFF_OWN_MESSAGES = grep -E '^(Warning|Error)' $(1) | grep -v -F '$(PLATFORM_DIR)/'

define handoff_check
	folder=$(HANDOFF_DIR)/$(1)/$(2); \
	logs=$(HANDOFF_DIR)/$(1)/logs/check_$(2); \
	summary=$(HANDOFF_DIR)/$(1)/$(2)_check.txt; \
	rm -rf $$logs; mkdir -p $$logs; : > $$summary; \
	fail() { echo "FAIL $$*" >> $$summary; failed=1; }; \
	$(PYTHON_EXE) flow/handoff/check_gds.py $$folder/$(2).gds $(2) $(4) > $$logs/gds.log 2>&1 \
	  && cat $$logs/gds.log >> $$summary || { cat $$logs/gds.log; fail "$(2) GDS"; }; \
	HANDOFF_CELL=$(2) HANDOFF_LEF=$$folder/$(2).lef HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_PINS=$$logs/pins_lef.txt \
	  $(call layout,flow/handoff/check_lef.tcl) > $$logs/lef.log 2>&1 \
	  || { tail -5 $$logs/lef.log; fail "$(2) abstract does not read"; }; \
	if grep -E '\[(WARNING|ERROR)' $$logs/lef.log; then fail "$(2) abstract reads with warnings"; fi; \
	grep '^abstract ' $$logs/lef.log >> $$summary; \
	HANDOFF_CELL=$(2) HANDOFF_PINS=$$logs/pins_lib.txt \
	  HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$$folder/$(2)_$(corner).lib)" \
	  sta -no_init -no_splash -exit flow/handoff/check_liberty.tcl > $$logs/liberty.log 2>&1 \
	  || { tail -5 $$logs/liberty.log; fail "$(2) Liberty does not read"; }; \
	if grep -E '^(Warning|Error)' $$logs/liberty.log; then fail "$(2) Liberty reads with warnings"; fi; \
	grep '^liberty ' $$logs/liberty.log >> $$summary; \
	for run in SS:func TT:func FF:func SS:shift; do \
	  corner=$${run%%:*}; mode=$${run#*:}; \
	  case $$corner in \
	    SS) libs="$(call $(3),SS)" ;; \
	    TT) libs="$(call $(3),TT)" ;; \
	    FF) libs="$(call $(3),FF)" ;; \
	  esac; \
	  if [ $(2) = cbc_top ]; then libs="$$libs $(HANDOFF_DIR)/$(1)/cbc_slice/cbc_slice_$$corner.lib"; fi; \
	  HANDOFF_CELL=$(2) HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$$folder/$(2).v \
	    HANDOFF_SPEF=$$folder/$(2)_$$corner.spef HANDOFF_SDC=$$folder/$(2)_$$mode.sdc \
	    HANDOFF_PORTS=$$logs/ports_$${corner}_$$mode.txt HANDOFF_REPORT=$$logs/timing_$${corner}_$$mode.rpt \
	    sta -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/handoff/check_timing.tcl \
	    > $$logs/timing_$${corner}_$$mode.log 2>&1 \
	    || { tail -5 $$logs/timing_$${corner}_$$mode.log; fail "$(2) netlist, SPEF or SDC at $$corner in $$mode"; }; \
	  if $(call HANDOFF_OWN_MESSAGES,$$logs/timing_$${corner}_$$mode.log); then \
	    fail "$(2) timer messages at $$corner in $$mode"; fi; \
	  cat $$logs/timing_$${corner}_$$mode.rpt >> $$summary 2>/dev/null; \
	  cmp -s $$logs/ports_$${corner}_$$mode.txt $$logs/pins_lef.txt \
	    || fail "$(2) netlist ports differ from the abstract's pins ($$logs/ports_$${corner}_$$mode.txt)"; \
	done; \
	cmp -s $$logs/pins_lib.txt $$logs/pins_lef.txt || fail "$(2) Liberty pins differ from the abstract's pins"
endef

# =============================================================================
# Stepping rules
# =============================================================================
# $(call handoff_stepping,STEPPING,TARGET)
define handoff_stepping
$(HANDOFF_DIR)/$(1)/cbc_slice.stamp: $(HANDOFF_$(1)_STAGES) FORCE
	$$(call handoff_slice,$(1))

$(HANDOFF_DIR)/$(1)/cbc_top.stamp: $(HANDOFF_DIR)/$(1)/cbc_slice.stamp $(HANDOFF_$(1)_STAGES) FORCE
	$$(call handoff_top,$(1))

# The check redoes when a manifest or a check script changes.
$(HANDOFF_DIR)/$(1)/check.stamp: $(HANDOFF_DIR)/$(1)/cbc_slice.stamp $(HANDOFF_DIR)/$(1)/cbc_top.stamp FORCE
	@$(HASHSTAMP) $$@ -- $(HANDOFF_CHECK_SCRIPTS) \
	    $(HANDOFF_DIR)/$(1)/cbc_slice/manifest.txt $(HANDOFF_DIR)/$(1)/cbc_top/manifest.txt \
	|| { echo "handoff $(1): checks"; failed=0; \
	     $$(call handoff_check,$(1),cbc_slice,HANDOFF_SLICE_KIT,); \
	     $$(call handoff_check,$(1),cbc_top,HANDOFF_TOP_KIT,--block cbc_slice); \
	     cp $(HANDOFF_DIR)/$(1)/cbc_slice/cbc_slice.lef $(HANDOFF_DIR)/$(1)/logs/handed_cbc_slice.lef; \
	     HANDOFF_TOP_DB=$(HANDOFF_$(1)_TOP_DB) HANDOFF_SLICE_LEF=$(HANDOFF_DIR)/$(1)/logs/handed_cbc_slice.lef \
	       $(call layout,flow/handoff/abstract_match.tcl) > $(HANDOFF_DIR)/$(1)/logs/abstract_match.log 2>&1 \
	       && grep '^abstract match' $(HANDOFF_DIR)/$(1)/logs/abstract_match.log \
	       || { grep -E 'FAULT|Error' $(HANDOFF_DIR)/$(1)/logs/abstract_match.log; \
	            echo "FAIL the slice abstract is not the one the top was built on"; failed=1; }; \
	     cat $(HANDOFF_DIR)/$(1)/cbc_slice_check.txt $(HANDOFF_DIR)/$(1)/cbc_top_check.txt; \
	     [ $$$$failed = 0 ] || { echo "handoff $(1): checks failed"; exit 1; }; \
	     $(HASHSTAMP) --write $$@ -- $(HANDOFF_CHECK_SCRIPTS) \
	       $(HANDOFF_DIR)/$(1)/cbc_slice/manifest.txt $(HANDOFF_DIR)/$(1)/cbc_top/manifest.txt; }

.PHONY: $(2)
$(2): $(HANDOFF_DIR)/$(1)/check.stamp
	@flow/handoff/manifest.sh --verify $(HANDOFF_DIR)/$(1)/cbc_slice
	@flow/handoff/manifest.sh --verify $(HANDOFF_DIR)/$(1)/cbc_top
	@echo "handoff $(1): views, manifests and checks in $(HANDOFF_DIR)/$(1)"
endef

$(eval $(call handoff_stepping,A,handoff))

ifneq ($(HANDOFF_B_READY),)
$(eval $(call handoff_stepping,B,handoff-b))
else
.PHONY: handoff-b
handoff-b:
	@$(if $(wildcard eco/layout.mk), \
	    echo "handoff-b: eco/layout.mk names no stepping B databases here; include it ahead of flow/handoff.mk", \
	    echo "handoff-b: stepping B's routed databases are not built, because no ECO layout make file names them")
	@exit 1
endif
