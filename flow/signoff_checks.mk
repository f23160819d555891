# -----------------------------------------------------------------------------
# signoff_checks.mk
# The project's own checks of both steppings, run by make signoff
# -----------------------------------------------------------------------------
# The sign-off command judges each level alone. These checks measure what it
# does not: timing with every slice copy flat, the scan chains shifted end to
# end, the reset in four states, the allocator's cycles, the floorplan and
# abstract items, the spine and bands, the well taps of the merged GDS and
# the ECO bounds, on both steppings. A miss listed in signoff/pending under
# the check's own key is reported as open by the check and does not fail it.

.PHONY: project-checks flat-timing-b reset-xcheck-b alloc-cycles-b floorplan-check-final floorplan-check-b \
        abstract-check-b spine-count-final spine-count-b well-taps-b

# =============================================================================
# Stepping B variants
# =============================================================================
flat-timing-b: $(TOP_B_BUILD)/final.stamp $(SLICE_B_BUILD)/views.stamp
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_b \
	    FLAT_TOP_DB=$(TOP_B_BUILD)/final.odb FLAT_SLICE_BUILD=$(SLICE_B_BUILD)

reset-xcheck-b: stepping-b-sources
	@$(MAKE) --no-print-directory reset-xcheck CHECK_DIR=$(BUILD)/checks/stepping_b \
	    TB_RTL="$(addprefix $(STEPPING_B)/,$(TB_RTL))"

# The allocator's cycle figures on stepping B's copy, whose class search
# ECO 1 rewrites
alloc-cycles-b: stepping-b-sources
	@$(MAKE) --no-print-directory alloc-cycles UNIT_BUILD=$(BUILD)/unit_b \
	    ALLOC_SOURCE=$(STEPPING_B)/$(ALLOC_SOURCE) ALLOC_RTL="$(addprefix $(STEPPING_B)/,$(ALLOC_RTL))"

abstract-check-b: $(SLICE_B_BUILD)/views.stamp
	@$(MAKE) --no-print-directory abstract-check ABSTRACT_LEF=$(SLICE_B_VIEWS)/cbc_slice.lef \
	    ABSTRACT_LOG=$(SLICE_B_BUILD)/logs/check_abstract.log

# The floorplan items on the routed databases of each stepping: stepping A's
# Vt mix and chains after repair, and stepping B, whose floorplan, pins and
# placement are stepping A's apart from the ECO cells.
# $(call floorplan_final,SLICE_DB,TOP_DB,SLICE_LOG,TOP_LOG)
floorplan_final = \
	CHECK_LEVEL=slice CHECK_STAGE=final CHECK_DESIGN=$(1) \
	    $(call layout,scripts/check_floorplan.tcl) > $(3) 2>&1; \
	    slice=$$?; grep -E '^(PASS|FAIL|OPEN|NOTE|design|instances|check_floorplan)' $(3); \
	 CHECK_LEVEL=top CHECK_STAGE=final CHECK_DESIGN=$(2) CHECK_SETTINGS=$(TOP_FLOW)/settings.tcl \
	    $(call layout,scripts/check_floorplan.tcl) > $(4) 2>&1; \
	    top=$$?; grep -E '^(PASS|FAIL|OPEN|NOTE|design|instances|spine|check_floorplan)' $(4); \
	 [ $$slice -eq 0 ] && [ $$top -eq 0 ]

floorplan-check-final: $(TOP_DIR)/final.stamp $(SLICE_BUILD)/6_final.stamp
	@$(call floorplan_final,$(SLICE_BUILD)/6_final.odb,$(TOP_DIR)/final.odb,$(SLICE_BUILD)/logs/check_floorplan_final.log,$(TOP_DIR)/logs/check_floorplan_final.log)

floorplan-check-b: $(TOP_B_BUILD)/final.stamp $(SLICE_B_BUILD)/6_final.stamp
	@$(call floorplan_final,$(SLICE_B_BUILD)/6_final.odb,$(TOP_B_BUILD)/final.odb,$(SLICE_B_BUILD)/logs/check_floorplan.log,$(TOP_B_BUILD)/logs/check_floorplan.log)

# Spine and bands by the routed wires of each stepping's final top
spine-count-final: $(TOP_DIR)/final.stamp
	@$(MAKE) --no-print-directory spine-count SPINE_DB=$(TOP_DIR)/final.odb \
	    SPINE_REPORT=$(TOP_DIR)/reports/spine_count_final.rpt

spine-count-b: $(TOP_B_BUILD)/final.stamp
	@$(MAKE) --no-print-directory spine-count SPINE_DB=$(TOP_B_BUILD)/final.odb \
	    SPINE_REPORT=$(TOP_B_BUILD)/reports/spine_count_final.rpt

well-taps-b: $(SLICE_B_BUILD)/gds.stamp $(TOP_B_BUILD)/gds.stamp
	@$(PYTHON_EXE) scripts/check_well_taps.py $(SLICE_B_BUILD)/6_final.gds
	@$(PYTHON_EXE) scripts/check_well_taps.py $(TOP_B_BUILD)/final.gds $(if $(WELL_BREAK),--break cbc_slice)

# =============================================================================
# Every check of both steppings
# =============================================================================
# Each check runs even after another has failed, with its output in a log of
# its own, and the target fails if any failed. The summary names every check
# and its outcome.
PROJECT_CHECKS_A := flat-timing scan-shift reset-xcheck alloc-cycles floorplan-check floorplan-check-final \
                    abstract-check spine-count-final well-taps
PROJECT_CHECKS_B := flat-timing-b slice-b-scan-shift top-b-scan-shift reset-xcheck-b alloc-cycles-b \
                    floorplan-check-b abstract-check-b spine-count-b well-taps-b slice-b-bounds top-b-bounds
PROJECT_CHECKS   := $(PROJECT_CHECKS_A) $(PROJECT_CHECKS_B)
PROJECT_LOGS     := $(BUILD)/checks/project

project-checks:
	@mkdir -p $(PROJECT_LOGS)
	@failed=""; summary=$(PROJECT_LOGS)/summary.txt; : > $$summary; \
	 for step in $(PROJECT_CHECKS); do \
	   echo "project-checks: $$step"; \
	   start=$$(date +%s); \
	   $(MAKE) --no-print-directory $$step > $(PROJECT_LOGS)/$$step.log 2>&1; status=$$?; \
	   cat $(PROJECT_LOGS)/$$step.log; \
	   if [ $$status -eq 0 ]; then verdict=passed; else verdict=FAILED; failed="$$failed $$step"; fi; \
	   printf '%-20s %-7s %5d s\n' $$step $$verdict $$(( $$(date +%s) - start )) | tee -a $$summary; \
	 done; \
	 if [ -n "$$failed" ]; then echo "project-checks: failed:$$failed" | tee -a $$summary; exit 1; fi; \
	 echo "project-checks: passed" | tee -a $$summary
