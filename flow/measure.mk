# -----------------------------------------------------------------------------
# measure.mk
# Spine, band, abstract and ECO measurements
# -----------------------------------------------------------------------------

# =============================================================================
# Spine cuts and M6 bands
# =============================================================================
# SPINE_DB may name any top database or routed DEF, which is then read as it
# stands and nothing is built.
SPINE_DB     ?= $(TOP_DIR)/6_1_grt.odb
SPINE_REPORT ?= $(TOP_DIR)/reports/spine_count.rpt
SPINE_LOG     = $(SPINE_REPORT:.rpt=.log)
SPINE_STEP   ?= 0.5
SPINE_CUTS   ?= 76 200 325

.PHONY: spine-count
spine-count: $(if $(filter $(TOP_DIR)/6_1_grt.odb,$(SPINE_DB)),$(TOP_DIR)/6_1_grt.stamp)
	@mkdir -p $(dir $(SPINE_REPORT))
	@SPINE_DESIGN=$(SPINE_DB) SPINE_LEFS="$(TOP_LEFS)" SPINE_REPORT=$(SPINE_REPORT) \
	    SPINE_STEP=$(SPINE_STEP) SPINE_CUTS="$(SPINE_CUTS)" \
	    $(call layout,scripts/spine_count.tcl) > $(SPINE_LOG) 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL|OPEN|design|source|spine|slice abstract|cut|worst|  |report)' $(SPINE_LOG); \
	    grep -q '^spine_count:' $(SPINE_LOG) || tail -20 $(SPINE_LOG); \
	    exit $$status

# =============================================================================
# Slice abstract
# =============================================================================
ABSTRACT_LEF ?= $(SLICE_LEF)
ABSTRACT_LOG ?= $(SLICE_BUILD)/logs/check_abstract.log

.PHONY: abstract-check
abstract-check: $(if $(filter $(SLICE_LEF),$(ABSTRACT_LEF)),$(SLICE_BUILD)/views.stamp)
	@mkdir -p $(dir $(ABSTRACT_LOG))
	@CHECK_LEVEL=abstract CHECK_DESIGN=$(ABSTRACT_LEF) \
	    CHECK_LEFS=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(call layout,scripts/check_floorplan.tcl) > $(ABSTRACT_LOG) 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL|OPEN|abstract|check_floorplan)' $(ABSTRACT_LOG); \
	    grep -q '^check_floorplan:' $(ABSTRACT_LOG) || tail -20 $(ABSTRACT_LOG); \
	    exit $$status

# =============================================================================
# ECO bounds
# =============================================================================
# ECO_DEF_A and ECO_DEF_B are DEFs of one level in steppings A and B.
ECO_DEF_A  ?=
ECO_DEF_B  ?=
ECO_REPORT ?= $(basename $(ECO_DEF_B)).eco_bounds.rpt

.PHONY: eco-bounds
eco-bounds:
	@test -n "$(ECO_DEF_A)" -a -n "$(ECO_DEF_B)" \
	    || { echo "eco-bounds: set ECO_DEF_A and ECO_DEF_B to the DEFs of one level in steppings A and B"; exit 1; }
	@tclsh scripts/eco_bounds.tcl $(ECO_DEF_A) $(ECO_DEF_B) $(ECO_REPORT)
