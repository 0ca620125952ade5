# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

CHECKS_HOME      ?= build/checks
CHECK_SEEDS      ?= 1 2 3
CHECK_THREADS    ?= 2
CHECK_TIMEOUT_S  ?= 900

# Final views of the layout
CHECK_RESULTS    ?= $(LAYOUT_RESULTS)
FINAL_NETLIST    ?= $(CHECK_RESULTS)/6_final.v
FINAL_DATABASE   ?= $(CHECK_RESULTS)/6_final.odb
FINAL_SPEF       ?= $(CHECK_RESULTS)/6_final.spef
CHAIN_REPORT     ?= $(CHECK_RESULTS)/scan_chains.txt
CHECK_SDC        ?= constraints/func.sdc

XCHECK_RTL_LIST  ?= tb/xcheck_rtl.f
XCHECK_NETLIST   ?= $(FINAL_NETLIST)
SCAN_NETLIST     ?= $(FINAL_NETLIST)
VT_NETLIST       ?= $(FINAL_NETLIST)
TIMING_DATABASE  ?= $(FINAL_DATABASE)
TIMING_SPEF      ?= $(FINAL_SPEF)
TIMING_TREE      ?= 1

# ============================================================================
# Cell models
# ============================================================================

CELL_MODEL_DIR    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_CELL_MODELS   = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
CLOCK_GATE_MODEL  = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_CELL_MODELS  ?= $(CLOCK_GATE_MODEL)
VT_CELL_MODELS    = $(CHECKS_HOME)/cells/vt_cells.v

$(VT_CELL_MODELS): scripts/vt_cell_models.py
	python3 scripts/vt_cell_models.py --out $@ $(RVT_CELL_MODELS)

# ============================================================================
# Simulation
# ============================================================================

# Four states from an all-X start; netlists run on the kit's models
# without their timing.
CHECK_SIM    = timeout $(CHECK_TIMEOUT_S) $(SIM_TOOL) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps
GATE_MODELS  = -nospecify -v $(VT_CELL_MODELS) $(addprefix -v ,$(RVT_CELL_MODELS))

# $(call seeded_runs,NAME,LOG_STEM,COMMAND,PASS_WORD)
seeded_runs = for seed in $(CHECK_SEEDS); do \
    log=$(2)_seed$$seed.log; \
    $(3) --seed $$seed > $$log 2>&1; status=$$?; \
    if [ $$status -ne 0 ] || ! grep -q "$(4)" $$log; then \
      tail -n 20 $$log; \
      echo "$(1): FAIL at seed $$seed (exit $$status), see $$log"; exit 1; \
    fi; \
    echo "$(1): seed $$seed passed"; \
  done

# $(call need_file,NAME,FILE)
need_file = test -f $(2) || { echo "$(1): FAIL: missing $(2)"; exit 1; }

.PHONY: checks xcheck-rtl xcheck-netlist scan-shift vt-share stage-balance clock-report memory-clocks

xcheck-rtl:
	@mkdir -p $(CHECKS_HOME)/xcheck
	@$(call seeded_runs,xcheck-rtl,$(CHECKS_HOME)/xcheck/rtl, \
	  $(CHECK_SIM) -f $(XCHECK_RTL_LIST) $(addprefix -v ,$(RTL_CELL_MODELS)) --top xcheck_tb,XCHECK PASS)

xcheck-netlist: $(VT_CELL_MODELS)
	@$(call need_file,xcheck-netlist,$(XCHECK_NETLIST))
	@mkdir -p $(CHECKS_HOME)/xcheck
	@$(call seeded_runs,xcheck-netlist,$(CHECKS_HOME)/xcheck/netlist, \
	  $(CHECK_SIM) -f tb/xcheck_gates.f $(XCHECK_NETLIST) $(GATE_MODELS) --top xcheck_tb,XCHECK PASS)

scan-shift: $(VT_CELL_MODELS)
	@$(call need_file,scan-shift,$(SCAN_NETLIST))
	@$(call need_file,scan-shift,$(CHAIN_REPORT))
	@mkdir -p $(CHECKS_HOME)/scan
	python3 scripts/scan_chains.py --report $(CHAIN_REPORT) --netlist $(SCAN_NETLIST) \
	  --out $(CHECKS_HOME)/scan/chains.hex > $(CHECKS_HOME)/scan/chains.log
	@$(call seeded_runs,scan-shift,$(CHECKS_HOME)/scan/shift, \
	  $(CHECK_SIM) -f tb/scan_shift.f $(SCAN_NETLIST) $(GATE_MODELS) --top scan_shift_tb \
	  +chains=$(CHECKS_HOME)/scan/chains.hex,SCAN PASS)

# ============================================================================
# Netlist and timing figures
# ============================================================================

vt-share:
	python3 scripts/vt_share.py $(VT_NETLIST)

# $(call timing_run,SCRIPT,CORNER,LOG,LAST_LINE)
timing_run = TIMING_DESIGN=$(TIMING_DATABASE) TIMING_PARASITICS=$(TIMING_SPEF) \
  TIMING_SDC=$(CHECK_SDC) TIMING_CORNER=$(2) TIMING_TREE=$(TIMING_TREE) \
  timeout $(CHECK_TIMEOUT_S) $(PNR_TOOL) -no_init -exit -threads $(CHECK_THREADS) $(1) > $(3) 2>&1; \
  status=$$?; grep "^FIGURE\|: PASS\|: FAIL" $(3); \
  if [ $$status -ne 0 ] || ! grep -q "$(4)" $(3); then \
    grep -i "error" $(3) | tail -n 3; echo "$(1): FAIL at $(2) (exit $$status), see $(3)"; exit 1; \
  fi

stage-balance:
	@mkdir -p $(CHECKS_HOME)/stage
	@$(call timing_run,scripts/stage_balance.tcl,SS,$(CHECKS_HOME)/stage/stage_balance.log,stage_balance: PASS)

clock-report:
	@mkdir -p $(CHECKS_HOME)/clock
	@$(call timing_run,scripts/clock_report.tcl,SS,$(CHECKS_HOME)/clock/clock_ss.log,clock_report: done at ss)
	@$(call timing_run,scripts/clock_report.tcl,FF,$(CHECKS_HOME)/clock/clock_ff.log,clock_report: done at ff)

# Register-file clock arrival inside the registers' window, with the
# slack of the memories' paths
memory-clocks:
	@mkdir -p $(CHECKS_HOME)/clock
	@$(call timing_run,scripts/memory_clocks.tcl,SS,$(CHECKS_HOME)/clock/memory_ss.log,memory_clocks: PASS at ss)
	@$(call timing_run,scripts/memory_clocks.tcl,FF,$(CHECKS_HOME)/clock/memory_ff.log,memory_clocks: PASS at ff)

# ============================================================================
# Reset released on a clock edge
# ============================================================================

# The capture flop of the core reset synchronizer in the four-state
# simulator, with the pin raised at, before and after a clock edge, and the
# timing of the reset path on the final layout
RESET_RELEASE_SIM   = $(CHECK_SIM) -nospecify $(addprefix -v ,$(RVT_CELL_MODELS)) \
                      --top reset_release_tb tests/reset_release/reset_release_tb.sv \
                      +period_ns=$(CORE_PERIOD_NS)
RESET_RELEASE_CASES = edge edge_direct after before leaf_delay
RESET_RELEASE_edge        = +offset_ns=0 +expect=late
RESET_RELEASE_edge_direct = -G CLOCK_BUFFERS=0 +offset_ns=0 +expect=late
RESET_RELEASE_after       = +offset_ns=0.010 +expect=same
RESET_RELEASE_before      = +offset_ns=-0.010 +expect=same
RESET_RELEASE_leaf_delay  = -G LEAF_DELAY_NS=0.2 +offset_ns=0 +expect=same

.PHONY: reset-release reset-release-timing

reset-release:
	@mkdir -p $(CHECKS_HOME)/reset_release
	@$(foreach case,$(RESET_RELEASE_CASES), \
	  log=$(CHECKS_HOME)/reset_release/$(case).log; \
	  $(RESET_RELEASE_SIM) $(RESET_RELEASE_$(case)) > $$log 2>&1 && grep -q "RESET_RELEASE PASS" $$log \
	    || { tail -n 5 $$log; echo "reset-release: FAIL in $(case), see $$log"; exit 1; }; \
	  grep -h "^RESET_RELEASE buffers" $$log;)
	@echo "reset-release: PASS"

reset-release-timing:
	@mkdir -p $(CHECKS_HOME)/reset_release
	@$(call timing_run,tests/reset_release/reset_release_timing.tcl,SS,$(CHECKS_HOME)/reset_release/timing_ss.log,reset_release_timing: PASS at ss)
	@$(call timing_run,tests/reset_release/reset_release_timing.tcl,FF,$(CHECKS_HOME)/reset_release/timing_ff.log,reset_release_timing: PASS at ff)

checks: xcheck-rtl xcheck-netlist scan-shift vt-share stage-balance clock-report memory-clocks \
        reset-release reset-release-timing

# ============================================================================
# Timing triage
# ============================================================================

# Setup at SS and hold at FF in each mode. The flow's final SPEF stands in
# for both corners, because one extraction serves every corner here.
TRIAGE_HOME     ?= $(CHECKS_HOME)/triage
TRIAGE_SPEF_SS  ?= $(FINAL_SPEF)
TRIAGE_SPEF_FF  ?= $(FINAL_SPEF)
TRIAGE_REPORTS   = $(addprefix $(TRIAGE_HOME)/,func_SS_setup.rpt func_FF_hold.rpt \
                     shift_SS_setup.rpt shift_FF_hold.rpt)

$(TRIAGE_HOME)/func_%.rpt:  override CHECK_SDC = constraints/func.sdc
$(TRIAGE_HOME)/shift_%.rpt: override CHECK_SDC = constraints/shift.sdc
$(TRIAGE_HOME)/%_SS_setup.rpt: override TIMING_SPEF = $(TRIAGE_SPEF_SS)
$(TRIAGE_HOME)/%_FF_hold.rpt:  override TIMING_SPEF = $(TRIAGE_SPEF_FF)

# A failed run leaves no report behind, so the table never takes a stale one
$(TRIAGE_HOME)/%.rpt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@ENDPOINT_CHECK=$(lastword $(subst _, ,$*)) ENDPOINT_REPORT=$@ \
	  $(call timing_run,scripts/endpoint_report.tcl,$(word 2,$(subst _, ,$*)),$(@:.rpt=.log),endpoint_report: done)

.PHONY: timing-triage
timing-triage: $(TRIAGE_REPORTS)
	@rm -f $(TRIAGE_HOME)/triage.txt
	python3 scripts/timing_triage.py --out $(TRIAGE_HOME)/triage.txt $(TRIAGE_REPORTS)
