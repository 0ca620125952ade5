# ============================================================================
# check_views.tcl : timing sessions for the hand-off view check
# ============================================================================
# Environment: CHECK_STEP (model or netlist), CHECK_LIBS, CHECK_REPORT, and
# CHECK_MODEL, CHECK_WRAPPER and CHECK_SDC for a model, CHECK_NETLIST and
# CHECK_SPEF for the netlist.

set report [open $::env(CHECK_REPORT) w]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# ============================================================================
# Timing model inside a chip
# ============================================================================

# The model is one instance in a top that wires every port out. Each port's
# worst setup and hold slack under the chip's budgets goes to the report.
if {$::env(CHECK_STEP) eq "model"} {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design chip
  read_sdc $::env(CHECK_SDC)

  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    lappend rows [format "slack %-22s %12s %12s" $name \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts $report [join [lsort -dictionary $rows] "\n"]
  close $report
  exit
}

# ============================================================================
# Netlist and parasitics
# ============================================================================

read_verilog $::env(CHECK_NETLIST)
link_design spmv_engine
read_spef $::env(CHECK_SPEF)

# Drivers without parasitics, each with the loads on its net
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[regexp {^Found (\d+) (partially unannotated|unannotated) drivers} $name -> count kind]} {
    puts $report [format "count %-28s %d" [string map {" " _} $kind] $count]
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    puts $report "unknown $name"
    continue
  }
  # A spare cell's output drives no net at all
  set net [get_nets -quiet -of_objects $pins]
  if {$net eq {} || $net eq "NULL"} {
    puts $report [format "unannotated %-28s %-14s %d" $name (none) 0]
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  puts $report [format "unannotated %-28s %-14s %d" $name [get_full_name $net] $loads]
}
close $report
