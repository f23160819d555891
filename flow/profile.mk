# -----------------------------------------------------------------------------
# profile.mk
# Timing profile of the final databases
# -----------------------------------------------------------------------------
# PROFILE_BUILD may name another build folder, such as a release's, which is
# only read. Every output goes to PROFILE_DIR.
PROFILE_BUILD   ?= $(ROOT)/$(BUILD)
PROFILE_DIR     ?= $(BUILD)/profile
PROFILE_PERIOD  ?= 1111
PROFILE_BASE    := 1250
PROFILE_JOBS    ?= 4
PROFILE_DESIGNS := cbc_slice cbc_top cbc_slice_b cbc_top_b flat flat_b
PROFILE_CASES   := SS_setup_$(PROFILE_BASE) FF_hold_$(PROFILE_BASE) SS_setup_$(PROFILE_PERIOD)
PROFILE_SCRIPTS := scripts/timing_profile.tcl scripts/timing_libs.tcl scripts/flat_setup.tcl scripts/top_units.tcl

.PHONY: timing-profile profile-runs

# =============================================================================
# Designs
# =============================================================================
# Kind, own folder, slice folder and top folder of each design
PROFILE_cbc_slice   := slice cbc_slice   cbc_slice   -
PROFILE_cbc_top     := top   cbc_top     cbc_slice   cbc_top
PROFILE_cbc_slice_b := slice cbc_slice_b cbc_slice_b -
PROFILE_cbc_top_b   := top   cbc_top_b   cbc_slice_b cbc_top_b
PROFILE_flat        := flat  flat        cbc_slice   cbc_top
PROFILE_flat_b      := flat  flat_b      cbc_slice_b cbc_top_b

profile_kind   = $(word 1,$(PROFILE_$(1)))
profile_folder = $(PROFILE_BUILD)/$(word 2,$(PROFILE_$(1)))
profile_slice  = $(PROFILE_BUILD)/$(word 3,$(PROFILE_$(1)))
profile_top    = $(PROFILE_BUILD)/$(word 4,$(PROFILE_$(1)))

# $(call profile_inputs,DESIGN,CORNER,SDC)
profile_inputs_slice = PROFILE_LEVEL=cbc_slice PROFILE_DB=$(call profile_folder,$(1))/6_final.odb \
                       PROFILE_SPEF=$(PROFILE_BUILD)/signoff/$(1)/parasitics/$(2).spef PROFILE_SDC=$(3)
profile_inputs_top   = PROFILE_LEVEL=cbc_top PROFILE_DB=$(call profile_folder,$(1))/final.odb \
                       PROFILE_SPEF=$(PROFILE_BUILD)/signoff/$(1)/parasitics/$(2).spef \
                       PROFILE_SLICE_LIB=$(call profile_slice,$(1))/views/cbc_slice_$(2).lib PROFILE_SDC=$(3)
profile_inputs_flat  = PROFILE_LEVEL=flat SLICE_NETLIST=$(call profile_slice,$(1))/6_final.v \
                       SLICE_SPEF=$(call profile_slice,$(1))/views/cbc_slice_$(2).spef \
                       TOP_NETLIST=$(call profile_folder,$(1))/cbc_top.v TOP_SPEF=$(call profile_folder,$(1))/cbc_top.spef \
                       TOP_SDC=$(3)
profile_inputs       = $(call profile_inputs_$(call profile_kind,$(1)),$(1),$(2),$(3))

# Placement for the distances
PROFILE_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
profile_place_slice = $(call profile_folder,$(1))/6_final.def - -
profile_place_top   = $(call profile_folder,$(1))/final.def - $(call profile_slice,$(1))/views/cbc_slice.lef
profile_place_flat  = $(call profile_top,$(1))/final.def $(call profile_slice,$(1))/6_final.def \
                      $(call profile_slice,$(1))/views/cbc_slice.lef

# =============================================================================
# Constraints at the profile's period
# =============================================================================
# Only the core clock's create_clock changes. The port budgets stay as
# written, and the slice's stay derived from its own 1250 ps.
$(PROFILE_DIR)/sdc/cbc_slice_$(PROFILE_PERIOD).sdc: $(SLICE_SDC) scripts/timing_profile.py
	@python3 scripts/timing_profile.py sdc $< $@ $(PROFILE_PERIOD)

$(PROFILE_DIR)/sdc/cbc_top_$(PROFILE_PERIOD).sdc: $(TOP_SDC) scripts/timing_profile.py
	@python3 scripts/timing_profile.py sdc $< $@ $(PROFILE_PERIOD)

# $(call profile_sdc,DESIGN,PERIOD)
profile_level = $(if $(filter slice,$(call profile_kind,$(1))),cbc_slice,cbc_top)
profile_sdc   = $(if $(filter $(2),$(PROFILE_BASE)),$($(if $(filter cbc_slice,$(call profile_level,$(1))),SLICE_SDC,TOP_SDC)),$(PROFILE_DIR)/sdc/$(call profile_level,$(1))_$(2).sdc)

# =============================================================================
# Timing sessions
# =============================================================================
# One corner a session. Setup sessions report 20 paths and every endpoint
# by group, hold sessions 10 paths.
define profile_rule
$(PROFILE_DIR)/$(1)/$(2)_$(3)_$(4)/summary.tsv: $(PROFILE_SCRIPTS) $(call profile_sdc,$(1),$(4))
	@rm -f $$@ && mkdir -p $$(@D)
	@PROFILE_CORNER=$(2) PROFILE_CHECK=$(3) PROFILE_PERIOD=$(4) PROFILE_PATHS=$(if $(filter hold,$(3)),10,20) \
	  PROFILE_OUT=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) $(call profile_inputs,$(1),$(2),$(call profile_sdc,$(1),$(4))) \
	  $(call layout,scripts/timing_profile.tcl) > $$(@D)/run.log 2>&1 \
	  || { echo "timing profile: $(1) $(2) $(3) at $(4) ps failed"; tail -5 $$(@D)/run.log; exit 1; }
	@grep '^timing_profile:' $$(@D)/run.log
endef

PROFILE_SUMMARIES :=
$(foreach design,$(PROFILE_DESIGNS),$(foreach case,$(PROFILE_CASES),$(eval \
  $(call profile_rule,$(design),$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))),$(word 3,$(subst _, ,$(case)))))$(eval \
  PROFILE_SUMMARIES += $(PROFILE_DIR)/$(design)/$(case)/summary.tsv)))

profile-runs: $(PROFILE_SUMMARIES)

# =============================================================================
# Tables
# =============================================================================
timing-profile:
	@$(MAKE) --no-print-directory -j$(PROFILE_JOBS) profile-runs
	@python3 scripts/timing_profile.py report --profile $(PROFILE_DIR) --signoff $(PROFILE_BUILD)/signoff \
	    --nldm $(PLATFORM_DIR)/lib/NLDM --period $(PROFILE_PERIOD) --base $(PROFILE_BASE) --lef $(PROFILE_LEFS) \
	    $(foreach design,$(PROFILE_DESIGNS),--design $(design) $(call profile_place_$(call profile_kind,$(design)),$(design))) \
	    --output $(PROFILE_DIR)/profile.rst
