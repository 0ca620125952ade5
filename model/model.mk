# ============================================================================
# model.mk : testbench cases and ordering model checks
# ============================================================================

PYTHON      ?= python3
MODEL_BUILD ?= build/model
MODEL_CC    ?= cc
MODEL_TIME  ?= 300

RUMUR_MODELS := $(wildcard model/rumur/*.m)
RUMUR_BINARIES := $(RUMUR_MODELS:model/rumur/%.m=$(MODEL_BUILD)/%)

.PHONY: cases model

# Reference model self-test, then every case folder
cases:
	$(PYTHON) model/test_fp32.py
	$(PYTHON) model/gen_cases.py --output tests/cases

# Each checker must finish inside MODEL_TIME seconds
model: $(RUMUR_BINARIES)
	@test -n "$^" || { echo "FAIL no models in model/rumur"; exit 1; }
	@for binary in $^; do \
	  echo "== $$binary"; \
	  timeout $(MODEL_TIME) $$binary > $$binary.log 2>&1; \
	  status=$$?; \
	  tail -n 12 $$binary.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL $$binary (exit $$status)"; exit 1; fi; \
	done

$(MODEL_BUILD)/%.c: model/rumur/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
