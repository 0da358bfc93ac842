# Protocol models, run by `make model` from the top level (not part of CI)

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(if $(BUILD),$(BUILD),build)/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
MODELS := readside framebuf pipeline

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -std=c11

.PHONY: model $(addprefix model-,$(MODELS))
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODELS)))

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --colour off --deadlock-detection stuttering --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, and a run past the time limit
# fails too, because a model that slow has to be cut down.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: pass, $$states, $$seconds s" | tee $(MODEL_BUILD)/$*.summary; \
	else \
	  echo "$*: FAIL (exit $$status, $$seconds s), see $(MODEL_BUILD)/$*.log" | tee $(MODEL_BUILD)/$*.summary; \
	  exit 1; \
	fi
