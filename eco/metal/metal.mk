# ============================================================================
# metal.mk : function of the release 1.3 metal revision
# ============================================================================

# The revision's RTL, bench and model changes are patches in eco/metal,
# applied after release 1.1's to a copy under build/metal. The sources of
# releases 1.0 to 1.2 stay as they are.
METAL_HOME     = build/metal
METAL_CFG      = signoff/$(TOP)_metal.toml
METAL_PATCHES  = $(ECO_PATCHES) $(sort $(wildcard eco/metal/*.patch))

metal_files       = $$(python3 -c 'import json; print(" ".join(json.load(open("$(METAL_HOME)/design.json"))["files"]))')
metal_bench_field = $$(python3 -c 'import json; print(" ".join(json.load(open("$(METAL_HOME)/design.json"))["bench"]["$(1)"]))')

.PHONY: metal-sources metal-bench metal-bench-base metal-bench-base-run metal-bench-depth3 metal-bench-depth3-run

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

metal-sources: $(METAL_HOME)/design.json

$(METAL_HOME)/sources.sha: FORCE
	$(call stamp,$(METAL_PATCHES) $(ECO_COPIED) eco/sources.py grade/design.py eco/metal/metal.mk,$(GRADE_PERIOD_PS))

# The revision runs at the grade's period, so its description takes it too
$(METAL_HOME)/design.json: $(METAL_HOME)/sources.sha
	python3 eco/sources.py --out $(METAL_HOME) $(METAL_PATCHES)
	python3 grade/design.py --release $@ --period-ps $(GRADE_PERIOD_PS) \
	  --config spares/config.mk --sdc constraints/flow_1ghz.sdc --out $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

metal-bench: metal-sources
	signoff run $(METAL_CFG) --only lock,design,bench --out $(METAL_HOME)/ci

# The revision's bench on release 1.1's RTL, which has neither the new flag
# rule nor REVISION. Every run must end with a verdict, and the target passes
# only when the bench fails there with errors, which go to errors.txt.
METAL_BASE_HOME = $(METAL_HOME)/bench_base

metal-bench-base: metal-sources eco-sources
	@rm -rf $(METAL_BASE_HOME) && mkdir -p $(METAL_BASE_HOME)
	@python3 -c 'import json; print("\n".join(json.load(open("$(METAL_HOME)/design.json"))["bench"]["plusargs"]))' \
	  > $(METAL_BASE_HOME)/runs.txt
	@run=0; while read -r plusargs; do \
	  run=$$((run + 1)); mkdir -p $(METAL_BASE_HOME)/$$run; echo "$$plusargs" > $(METAL_BASE_HOME)/$$run/plusargs; \
	  $(MAKE) --no-print-directory metal-bench-base-run METAL_BASE_RUN=$(METAL_BASE_HOME)/$$run \
	    METAL_BASE_ARGS="$$plusargs" RTL_FILES="$(eco_files)" \
	    BENCH_FILES="$(call metal_bench_field,files)" BENCH_INC="$(call metal_bench_field,inc)"; \
	done < $(METAL_BASE_HOME)/runs.txt
	@total=0; failed=0; runs=$$(wc -l < $(METAL_BASE_HOME)/runs.txt); : > $(METAL_BASE_HOME)/errors.txt; \
	for run in $$(seq 1 $$runs); do \
	  folder=$(METAL_BASE_HOME)/$$run/; log=$${folder}sim.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  errors=$$(sed -n 's/^BENCH RESULT .*, \([0-9]*\) errors$$/\1/p' $$log | tail -n 1); \
	  if [ -z "$$verdict" ] || [ -z "$$errors" ]; then \
	    echo "metal-bench-base: $$log ends without a verdict"; tail -n 20 $$log; exit 1; \
	  fi; \
	  echo "run $$(cat $${folder}plusargs): $$verdict, $$errors errors" >> $(METAL_BASE_HOME)/errors.txt; \
	  grep '^BENCH ERROR' $$log >> $(METAL_BASE_HOME)/errors.txt; \
	  total=$$((total + errors)); \
	  if [ "$$verdict" = "BENCH FAIL" ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$total errors in $$failed of $$runs runs" | tee -a $(METAL_BASE_HOME)/errors.txt; \
	test $$failed -gt 0 && test $$total -gt 0

# A failing run is the expected outcome here, so its status is not taken
metal-bench-base-run:
	-$(call simulate,$(METAL_BASE_RUN),,$(METAL_BASE_ARGS))

# Throughput at queue depth 3, at the grade's period
metal-bench-depth3: metal-sources
	$(MAKE) --no-print-directory metal-bench-depth3-run RTL_FILES="$(metal_files)" \
	  BENCH_FILES="$(call metal_bench_field,files)" BENCH_INC="$(call metal_bench_field,inc)" \
	  $(GRADE_VARIABLES)

metal-bench-depth3-run:
	@mkdir -p $(METAL_HOME)/bench/depth3
	$(call simulate,$(METAL_HOME)/bench/depth3,SPMV_QUEUE_DEPTH=3,+test=workload +period_ns=$(CORE_PERIOD_NS) +cases=$(METAL_HOME)/src/tests/cases) \
	  || { tail -n 20 $(METAL_HOME)/bench/depth3/sim.log; exit 1; }
	@grep '^FIGURE' $(METAL_HOME)/bench/depth3/sim.log
	@tail -n 1 $(METAL_HOME)/bench/depth3/sim.log | grep -qx 'BENCH PASS'
