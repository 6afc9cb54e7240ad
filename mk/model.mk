# ============================================================================
# model.mk : Murphi models of the invalidation protocol
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_NAMES   := inval_protocol slice_pipeline
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
RUMUR         ?= rumur

# Constant overrides, e.g. MODEL_SET="COUNT_FROM_ROUTING=false"
MODEL_SET     ?=

.PHONY: model model-faults $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# ----------------------------------------------------------------------------
# One model: constants set, verifier generated, compiled and run
# ----------------------------------------------------------------------------

$(addprefix model-,$(MODEL_NAMES)): model-%:
	@mkdir -p $(MODEL_DIR)/$*
	cp model/$*.m $(MODEL_DIR)/$*/$*.m
	for setting in $(MODEL_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -Eq "^ *$$name *:" $(MODEL_DIR)/$*/$*.m || { echo "model: no constant $$name in $*"; exit 1; }; \
	  sed -E -i "s/^( *$$name *:).*;/\1 $$value;/" $(MODEL_DIR)/$*/$*.m; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_DIR)/$*/$*.c $(MODEL_DIR)/$*/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$*/$* $(MODEL_DIR)/$*/$*.c -lpthread
	set -o pipefail; timeout $(MODEL_SECONDS) /usr/bin/time -f "model: $* %e s, %M kB" \
	  $(MODEL_DIR)/$*/$* --colour off 2>&1 | grep -Ev "states explored|liveness constraints proved" | tee $(MODEL_DIR)/$*/$*.log

# ----------------------------------------------------------------------------
# Known faults: each rule switched off must fail on its own property
# ----------------------------------------------------------------------------

# model:constants (comma separated):expected message (dots match spaces)
MODEL_FAULTS := \
  inval_protocol:COUNT_FROM_ROUTING=false:old-epoch.request.outstanding.at.done \
  inval_protocol:COUNT_FROM_ROUTING=false,CHECK_STRONG=false:translation.of.a.former.epoch \
  slice_pipeline:SAME_CYCLE_STALE=false:no.old-epoch.line.valid.outside.its.walk \
  slice_pipeline:DONE_AFTER_LAST=false:no.old-epoch.line.valid.outside.its.walk

model-faults:
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; settings=$${rest%%:*}; expect=$${rest#*:}; \
	  dir=$(MODEL_DIR)/fault-$$(echo $$settings | tr ',=' '__'); \
	  echo "model-faults: $$name with $$settings must fail on $$expect"; \
	  if $(MAKE) --no-print-directory model-$$name MODEL_SET="$${settings//,/ }" \
	       MODEL_DIR=$$dir > $$dir.log 2>&1; then \
	    echo "model-faults: $$name passed with $$settings"; exit 1; \
	  fi; \
	  grep -Eq "(failed|Assertion failed).*$$expect|$$expect.*failed" $$dir/$$name/$$name.log || \
	    { echo "model-faults: $$name with $$settings did not fail on $$expect"; exit 1; }; \
	  grep -E "failed" $$dir/$$name/$$name.log | head -1; \
	done
