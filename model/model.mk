# Murphi protocol models, run outside CI

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=gnu11 -O2 -mcx16
MODEL_RUMUR ?= rumur

MODEL_NAMES := messages pipeline

# Each fault run clears one rule switch and must fail.
MODEL_FAULTS ?= \
	messages:READ_BEHIND_WRITE \
	messages:FILL_INVALID_ONLY \
	messages:RESET_DRAIN \
	pipeline:INFLIGHT_STALL \
	pipeline:RESPONSE_STALL \
	pipeline:SLOT_VALID \
	pipeline:FILL_INVALID_ONLY \
	pipeline:FILL_BYPASS \
	pipeline:REDIRTY \
	pipeline:FULL_CODE_DIRECT \
	pipeline:RESET_DRAIN

# Progress lines of the verifier, left out of the summaries
MODEL_PROGRESS := states explored|constraints remaining|constraints proved

.PHONY: model model-faults model-variants model-rumur $(addprefix model-,$(MODEL_NAMES))
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model: $(addprefix model-,$(MODEL_NAMES))

model-rumur:
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-rumur
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.bin
	@status=0; $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v -E '$(MODEL_PROGRESS)' $(MODEL_BUILD)/$*.log | grep -v '^$$' | tail -n 40; \
	exit $$status

# Build a copy of model $(1) with switch $(2) cleared and covers dropped,
# since a changed rule can make a scenario unreachable.
define model_switch_build
	base=$(MODEL_BUILD)/switched/$$name-$$switch; \
	sed -e 's/^\(  '$$switch' *: *\)true;/\1false;/' -e '/^ *cover /d' $(MODEL_DIR)/$$name.m > $$base.m; \
	grep -q "^  $$switch *: *false;" $$base.m \
	  && $(MODEL_RUMUR) --quiet --threads $$threads --deadlock-detection off --output $$base.c $$base.m \
	  && $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread
endef

# A fault run passes when the verifier reports an error. One thread keeps
# the counterexample the shortest one.
model-faults: | model-rumur
	@mkdir -p $(MODEL_BUILD)/switched
	@status=0; threads=1; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; switch=$${fault##*:}; \
	  $(model_switch_build) || { echo "$$name $$switch: not built"; status=1; continue; }; \
	  if $$base.bin > $$base.log 2>&1; then \
	    echo "$$name $$switch: no error found"; status=1; \
	  else \
	    echo "$$name $$switch: $$(grep -m1 -A2 -E 'error trace for the error|violated' $$base.log | grep -v -E '^$$|error trace' | head -n 1)"; \
	  fi; \
	done; \
	exit $$status

# Variants are rules that the models showed to be unnecessary, and the
# other place for the line lookup of a full write. Each must pass.
MODEL_VARIANTS ?= \
	messages:LINE_AT_P1 \
	pipeline:LINE_AT_P1 \
	pipeline:RESPONSE_REGISTER_STALL \
	pipeline:CODE_BYPASS

model-variants: | model-rumur
	@mkdir -p $(MODEL_BUILD)/switched
	@status=0; threads=$(MODEL_THREADS); \
	for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; switch=$${variant##*:}; \
	  $(model_switch_build) || { echo "$$name $$switch: not built"; status=1; continue; }; \
	  if $$base.bin > $$base.log 2>&1; then \
	    echo "$$name $$switch: $$(grep -E '^\s+[0-9]+ states' $$base.log | tail -n 1)"; \
	  else \
	    echo "$$name $$switch: failed, see $$base.log"; status=1; \
	  fi; \
	done; \
	exit $$status
