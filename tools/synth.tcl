# ============================================================================
# synth.tcl : gatesyn script, flat netlist at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR LIB_DIR SDC THREADS DEFINES SOURCES..

lassign $argv out_dir lib_dir sdc_file threads defines
set sources [lrange $argv 5 end]

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first, so that their ps and fF set the units. make gives
# the thresholds in SYNTH_VT, the first leading: LVT and RVT for releases 1.0
# and 1.1, where SLVT is not read, which keeps its share at zero.
foreach vt $::env(SYNTH_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}

# Register file, typical view only
read_liberty $lib_dir/fakeregfile_128x64.lib

# Barred cells
# Fractional drives have poor pin access. DFFHQx4 and the falling-edge and
# latch cells have no scan twin, and scan flops come in with the layout.
set_dont_use {
  *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
  DFFHQx4_*          DFFLQ*  DHLx*  DLLx*
  SDF*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Design
# ============================================================================

set read_options {}
foreach define $defines {
  lappend read_options -define $define
}
read_rtl -top spmv_engine {*}$read_options {*}$sources

# Registers
# Registers keep their RTL names and polarity for the equivalence check, and
# equal ones stay apart: the advance register's per-lane copies are placed
# along their lanes.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n ring_rst_n}

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aim
# Paths between core registers are built as for a shorter period, the aim,
# so that the multiply and add stages come out near-equal and placement
# keeps a margin. Port paths keep their budgets, and the constraint files
# the core period. make gives both in ps.
set core_period $::env(CORE_PERIOD_PS)
set clock_aim   $::env(SYNTH_AIM_PS)
set core_registers [all_registers -clock clk]
set_path_margin [expr {$core_period - $clock_aim}] -from $core_registers -to $core_registers

# Instantiated clock gates
# An always-enabled gate would otherwise be swept.
set_dont_touch [get_cells {*.latch_gate}]

# ============================================================================
# Synthesis
# ============================================================================

file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

write_netlist $out_dir/spmv_engine.v
write_register_record $out_dir/registers.tsv

report_results                     > $out_dir/results.txt
report_cell_usage                  > $out_dir/cells.txt
report_estimate -path_count 4      > $out_dir/estimate.txt
report_checks -path_count 20       > $out_dir/paths.txt
foreach clock {clk ring_clk} {
  report_checks -to [get_clocks $clock] -path_count 5 > $out_dir/paths_$clock.txt
}
report_check_types -violators      > $out_dir/design_rules.txt
report_self_check                  > $out_dir/self_check.txt
