# -----------------------------------------------------------------------------
# eco.mk
# Stepping B sources from stepping A and the ECO patches
# -----------------------------------------------------------------------------
ECO_DIR    ?= eco
STEPPING_B ?= $(BUILD)/stepping_b

.PHONY: stepping-b-sources stepping-b-test stepping-b-bench

# =============================================================================
# Patches
# =============================================================================
# Each ECO's RTL patch goes before its bench patch. A bench patch that has not
# been written yet is left out, but any other patch in the folder that this
# order does not name stops the build, so that none is skipped unseen.
ECO_ORDER   := eco1_best_fit eco1_bench eco2_eviction_qos eco2_bench
ECO_RTL     := $(ECO_DIR)/eco1_best_fit.patch $(ECO_DIR)/eco2_eviction_qos.patch
ECO_PATCHES := $(foreach name,$(ECO_ORDER),$(wildcard $(ECO_DIR)/$(name).patch))
ECO_UNKNOWN := $(filter-out $(foreach name,$(ECO_ORDER),$(ECO_DIR)/$(name).patch),$(wildcard $(ECO_DIR)/*.patch))

# Stepping A's files that the copy takes, from the commit STEPPING_A_REF so
# that edits not yet committed stay out of it. An empty STEPPING_A_REF takes
# the files of the working tree instead.
STEPPING_A_FILES := rtl tb tests designs design.json signoff/cbc_slice.toml signoff/cbc_top.toml
STEPPING_A_REF   ?= HEAD

# =============================================================================
# Stepping B sources
# =============================================================================
# The copy is made afresh each time. A hunk that does not apply with its whole
# context (no fuzz) fails the target, and so does a patch that was applied
# before or holds no hunk for a file of the copy.
stepping-b-sources:
	@test -z "$(ECO_UNKNOWN)" || { echo "ERROR: patches outside the ECO order: $(ECO_UNKNOWN)"; exit 1; }
	@for patch in $(ECO_RTL); do \
	  test -f $$patch || { echo "ERROR: $$patch is missing"; exit 1; }; \
	done
	rm -rf $(STEPPING_B)
	mkdir -p $(STEPPING_B)
	$(if $(STEPPING_A_REF),git archive $(STEPPING_A_REF) $(STEPPING_A_FILES) | tar -x -C $(STEPPING_B),tar -c $(STEPPING_A_FILES) | tar -x -C $(STEPPING_B))
	@for file in $(STEPPING_A_FILES); do \
	  test -e $(STEPPING_B)/$$file || { echo "ERROR: $$file of stepping A was not copied"; exit 1; }; \
	done
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(STEPPING_B) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        --reject-file=- < $$patch > $(STEPPING_B)/$$(basename $$patch .patch).log 2>&1; \
	  status=$$?; \
	  cat $(STEPPING_B)/$$(basename $$patch .patch).log; \
	  if [ $$status -ne 0 ] || grep -q -E 'FAILED|malformed|Reversed|ignored' \
	       $(STEPPING_B)/$$(basename $$patch .patch).log; then \
	    echo "ERROR: $$patch does not apply cleanly to stepping A"; exit 1; \
	  fi; \
	done
	@$(MAKE) --no-print-directory stepping-b-designs

# =============================================================================
# Design descriptions and sign-off configurations
# =============================================================================
# The design files of stepping A are rewritten to name the patched copy of the
# RTL and bench. Constraints, flow settings and documents stay stepping A's.
STEPPING_B_DESIGNS := $(STEPPING_B)/design.json $(STEPPING_B)/designs/cbc_slice.json

.PHONY: stepping-b-designs

stepping-b-designs:
	@for design in $(STEPPING_B_DESIGNS); do \
	  sed -E -i 's#"(rtl|tb)/#"$(STEPPING_B)/\1/#g' $$design; \
	  if grep -q -E '"(rtl|tb)/' $$design; then echo "ERROR: $$design still names stepping A"; exit 1; fi; \
	done
	sed -E 's#^design( *)= .*#design\1= "$(STEPPING_B)/designs/cbc_slice.json"#' $(STEPPING_B)/signoff/cbc_slice.toml \
	    > $(STEPPING_B)/signoff/cbc_slice_b.toml
	sed -E 's#^design( *)= .*#design\1= "$(STEPPING_B)/design.json"#' $(STEPPING_B)/signoff/cbc_top.toml \
	    > $(STEPPING_B)/signoff/cbc_top_b.toml
	@for config in cbc_slice_b cbc_top_b; do \
	  grep -q '^design *= "$(STEPPING_B)/' $(STEPPING_B)/signoff/$$config.toml \
	    || { echo "ERROR: $$config.toml names no stepping B design"; exit 1; }; \
	done

# =============================================================================
# Stepping B bench
# =============================================================================
# Every run of stepping B's own run list, with stepping B's copy of the bench
# make file, in a build folder inside the copy.
stepping-b-test: stepping-b-sources
	$(MAKE) --no-print-directory -C $(STEPPING_B) -f tb/tb.mk BUILD=build test

# The sign-off's design and bench checks on stepping B. The top is run after
# a failure of the slice too, and the target fails if either fails.
STEPPING_B_SIGNOFF_THREADS ?= 3

stepping-b-bench: stepping-b-sources
	@status=0; \
	for level in cbc_slice cbc_top; do \
	  signoff run $(STEPPING_B)/signoff/$${level}_b.toml -j $(STEPPING_B_SIGNOFF_THREADS) \
	      --only design,bench --out $(STEPPING_B)/signoff/$${level}_b || status=1; \
	done; \
	exit $$status
