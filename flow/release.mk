# -----------------------------------------------------------------------------
# release.mk
# Released steppings rebuilt from their sign-off commit
# -----------------------------------------------------------------------------
# A release is rebuilt from a clone at the commit of its sign-off, in the
# clone's own build folder, with the thread count of its record. Every database,
# netlist, DEF, timing view, abstract and SPEF file must then equal the
# checksums recorded for the release. GDS files carry time stamps and are
# left out.
RELEASE          ?= 1.2
RELEASE_COMMIT_1.2 := 25ebb3a
RELEASE_COMMIT_1.4 := e4441d4
RELEASE_COMMIT_1.5 := b2b9152
RELEASE_DIR      := $(abspath $(BUILD))/release_$(RELEASE)
RELEASE_SUMS     := runs/release_$(RELEASE).sha256

.PHONY: release-flow

release-flow:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release-flow: no commit for release $(RELEASE)"; exit 1; }
	@test -s $(RELEASE_SUMS) || { echo "release-flow: $(RELEASE_SUMS) is missing"; exit 1; }
	rm -rf $(RELEASE_DIR)
	git clone -q --no-checkout $(ROOT) $(RELEASE_DIR)/src
	git -C $(RELEASE_DIR)/src checkout -q $(RELEASE_COMMIT_$(RELEASE))
	$(MAKE) -C $(RELEASE_DIR)/src flow FLOW_THREADS=8 > $(RELEASE_DIR)/flow.log 2>&1 \
	|| { tail -20 $(RELEASE_DIR)/flow.log; exit 1; }
	cd $(RELEASE_DIR)/src/build && sha256sum --quiet --strict -c $(ROOT)/$(RELEASE_SUMS)
	@echo "release-flow: release $(RELEASE) rebuilt from $(RELEASE_COMMIT_$(RELEASE)), $$(grep -c -v '^#' $(RELEASE_SUMS)) files equal"
