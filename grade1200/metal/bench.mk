# ============================================================================
# bench.mk : release 1.7 bench on mutants and on release 1.6
# ============================================================================

# Each patch in grade1200/metal/mutants changes the revision's new logic in a
# further copy of its RTL, applied after the revision's patches. Every run of
# the revision's bench goes through the simulator on each copy and on the copy
# without a mutant.
G12M_MUTANT_HOME  = $(G12M_HOME)/mutants
G12M_MUTANT_NAMES = $(sort $(basename $(notdir $(wildcard grade1200/metal/mutants/*.patch))))
G12M_MUTANT_JOBS ?= 3
G12M_BASE_HOME    = $(G12M_HOME)/bench_base

# The clock gate and the tie cells of REVISION, as release 1.6's bench takes them
G12M_SIM_CELLS    = $(CLOCK_GATE_MODEL) -v $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

g12m_plusargs     = python3 -c 'import json; print("\n".join(json.load(open("$(G12M_HOME)/design.json"))["bench"]["plusargs"]))'
g12m_copy_files   = $$(python3 -c 'import json; print(" ".join(name.replace("$(G12M_HOME)/src/rtl/", "$(1)/rtl/") for name in json.load(open("$(G12M_HOME)/design.json"))["files"]))')

.PHONY: grade1200-metal-mutants grade1200-metal-bench-base grade1200-metal-bench-run

# ----------------------------------------------------------------------------
# Mutants of the revision's logic
# ----------------------------------------------------------------------------

# The target passes only when the copy without a mutant passes every run and
# each mutant makes some run end in BENCH FAIL with errors. summary.txt lists
# each copy with its failing runs.
grade1200-metal-mutants: grade1200-metal-sources
	@test -n "$(G12M_MUTANT_NAMES)" || { echo "grade1200-metal-mutants: no patch in grade1200/metal/mutants"; exit 1; }
	@rm -rf $(G12M_MUTANT_HOME) && mkdir -p $(G12M_MUTANT_HOME)
	@$(MAKE) --no-print-directory -j $(G12M_MUTANT_JOBS) \
	  $(foreach name,unmutated $(G12M_MUTANT_NAMES),$(G12M_MUTANT_HOME)/$(name)/result)
	@cat $(foreach name,unmutated $(G12M_MUTANT_NAMES),$(G12M_MUTANT_HOME)/$(name)/result) \
	  > $(G12M_MUTANT_HOME)/summary.txt
	@cat $(G12M_MUTANT_HOME)/summary.txt
	@! grep -q -e 'survived' -e 'not clean' $(G12M_MUTANT_HOME)/summary.txt

$(G12M_MUTANT_HOME)/%/result:
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(G12M_HOME)/src/rtl $(@D)/rtl
	@if [ "$*" != unmutated ]; then \
	  patch -p1 -F0 --forward --no-backup-if-mismatch -s -d $(@D) -i $(abspath grade1200/metal/mutants/$*.patch) \
	    || { echo "grade1200-metal-mutants: $* does not apply"; exit 1; }; \
	fi
	@$(g12m_plusargs) > $(@D)/runs.txt
	@run=0; while read -r plusargs; do \
	  run=$$((run + 1)); mkdir -p $(@D)/$$run; echo "$$plusargs" > $(@D)/$$run/plusargs; \
	  $(MAKE) --no-print-directory grade1200-metal-bench-run G12M_RUN=$(@D)/$$run G12M_RUN_ARGS="$$plusargs" \
	    RTL_FILES="$(call g12m_copy_files,$(@D))" SIM_CELLS="$(G12M_SIM_CELLS)" \
	    BENCH_FILES="$(call g12m_bench_field,files)" BENCH_INC="$(call g12m_bench_field,inc)"; \
	done < $(@D)/runs.txt
	@failed=""; passed=0; other=""; runs=$$(wc -l < $(@D)/runs.txt); \
	for run in $$(seq 1 $$runs); do \
	  log=$(@D)/$$run/sim.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  errors=$$(sed -n 's/^BENCH RESULT .*, \([0-9]*\) errors$$/\1/p' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$errors" ] && [ "$$errors" -gt 0 ]; then \
	    failed="$$failed $$run ($$(sed 's/ +cases=.*//' $(@D)/$$run/plusargs), $$errors errors)"; \
	  elif [ "$$verdict" = "BENCH PASS" ] && [ "$$errors" = 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    other="$$other $$run"; \
	  fi; \
	done; \
	if [ "$*" = unmutated ]; then \
	  if [ $$passed -eq $$runs ]; then echo "unmutated: $$runs of $$runs runs pass"; \
	  else echo "unmutated: not clean, $$passed of $$runs runs pass, failing runs:$$failed$$other"; fi; \
	elif [ -n "$$failed" ]; then echo "$*: caught by run$$failed"; \
	else echo "$*: survived, no run fails with errors (runs without a verdict:$${other:- none})"; fi > $@

# A failing run is an expected outcome on a mutant or on release 1.6, so its
# status is not taken
grade1200-metal-bench-run:
	-@$(call simulate,$(G12M_RUN),,$(G12M_RUN_ARGS))

# ----------------------------------------------------------------------------
# The revision's bench on release 1.6's RTL
# ----------------------------------------------------------------------------

# Release 1.6 has neither the clear nor REVISION 2. Every run must end with a
# verdict, and the target passes only when the bench fails there with errors,
# which go to errors.txt.
grade1200-metal-bench-base: grade1200-metal-sources grade1200-sources
	@rm -rf $(G12M_BASE_HOME) && mkdir -p $(G12M_BASE_HOME)
	@$(g12m_plusargs) > $(G12M_BASE_HOME)/runs.txt
	@run=0; while read -r plusargs; do \
	  run=$$((run + 1)); mkdir -p $(G12M_BASE_HOME)/$$run; echo "$$plusargs" > $(G12M_BASE_HOME)/$$run/plusargs; \
	  $(MAKE) --no-print-directory grade1200-metal-bench-run G12M_RUN=$(G12M_BASE_HOME)/$$run G12M_RUN_ARGS="$$plusargs" \
	    RTL_FILES="$(g12_files)" SIM_CELLS="$(G12M_SIM_CELLS)" \
	    BENCH_FILES="$(call g12m_bench_field,files)" BENCH_INC="$(call g12m_bench_field,inc)"; \
	done < $(G12M_BASE_HOME)/runs.txt
	@total=0; failed=0; runs=$$(wc -l < $(G12M_BASE_HOME)/runs.txt); : > $(G12M_BASE_HOME)/errors.txt; \
	for run in $$(seq 1 $$runs); do \
	  folder=$(G12M_BASE_HOME)/$$run/; log=$${folder}sim.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  errors=$$(sed -n 's/^BENCH RESULT .*, \([0-9]*\) errors$$/\1/p' $$log | tail -n 1); \
	  if [ -z "$$verdict" ] || [ -z "$$errors" ]; then \
	    echo "grade1200-metal-bench-base: $$log ends without a verdict"; tail -n 20 $$log; exit 1; \
	  fi; \
	  echo "run $$(cat $${folder}plusargs): $$verdict, $$errors errors" >> $(G12M_BASE_HOME)/errors.txt; \
	  grep '^BENCH ERROR' $$log >> $(G12M_BASE_HOME)/errors.txt; \
	  total=$$((total + errors)); \
	  if [ "$$verdict" = "BENCH FAIL" ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$total errors in $$failed of $$runs runs" | tee -a $(G12M_BASE_HOME)/errors.txt; \
	test $$failed -gt 0 && test $$total -gt 0
