# -----------------------------------------------------------------------------
# model.mk
# Build and run the Murphi protocol models
# -----------------------------------------------------------------------------

BUILD         ?= build
MODEL_DIR     := model
MODEL_BUILD   := $(BUILD)/model
MODEL_NAMES   := cbc_protocol cbc_pipeline
MODEL_THREADS := 2
MODEL_LIMIT_S := 300

RUMUR       ?= rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering
MODEL_CC    ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-tools model-force
.SECONDARY:
model: model-tools $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_NAMES)))
	@cat $(filter %.result,$^)

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: rumur not found; install it with scripts/install_model_tools.sh" >&2; \
	  exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A verifier that reports an error, runs past the limit or leaves a cover
# point unreached fails the target.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier model-force
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT_S) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//; s/\.$$//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, stopped after $(MODEL_LIMIT_S) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  echo "$*: FAIL ($$summary), see $(MODEL_BUILD)/$*.log" >&2; \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$*.log >&2; exit 1; fi; \
	if grep -q 'not hit' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL, cover point not reached" >&2; \
	  grep 'not hit' $(MODEL_BUILD)/$*.log >&2; exit 1; fi; \
	echo "$*: PASS, $$summary, $$elapsed s wall" > $@
