# ============================================================================
# reset_release_timing.tcl : timed paths of the core reset release
# ============================================================================

source scripts/timing_session.tcl
set sta_recovery_removal_checks_enabled 1

set capture      {core_reset_sync.released$_DFF_PN0_}
set second_stage {core_reset_sync.released_sync$_DFF_P_}
set last_stage   {core_reset_sync.reset$_DFF_P_}

# Recovery and setup at SS, hold at FF. The removal of rst_n is left out on
# purpose, because the pin follows no clock and the SDC drops its hold check.
if {$corner eq "SS"} {
  set delay max
} else {
  set delay min
}

set paths [list \
  [list "rst_n to the capture flop"        rst_n                          "$capture/RESETN"] \
  [list "capture to second stage"          "$capture/CLK"                 "$second_stage/D"] \
  [list "second stage to reset register"   "$second_stage/CLK"            "$last_stage/D"] \
  [list "reset to x_ready register"        "$last_stage/CLK"              {loader.ready$_SDFF_PP0_/D}] \
  [list "reset to nz_ready register"       "$last_stage/CLK"              {entry.ready$_SDFF_PP0_/D}] \
  [list "reset to bank clear flag"         "$last_stage/CLK"              {readout.clear_done$_SDFFE_PP0P_/D}]]

# Worst path of each
set failures 0
set checked  0
foreach entry $paths {
  lassign $entry label from to
  if {$delay eq "min" && [string match */RESETN $to]} {
    continue
  }
  incr checked
  if {$from eq "rst_n"} {
    set from_object [get_ports $from]
  } else {
    set from_object [get_pins $from]
  }
  set to_pin [get_pins $to]
  set ends [find_timing_paths -path_delay $delay -from $from_object -to $to_pin -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "reset_release_timing: FAIL: $label ($to) has no timed $delay path"
    incr failures
    continue
  }
  set path_end [lindex $ends 0]
  set slack [get_property $path_end slack]
  puts [format "reset_release_timing: %-32s %-8s %9.1f ps  %s" $label [$path_end check_role] $slack $to]
  if {$slack < 0} {
    puts "reset_release_timing: FAIL: $label misses by [expr {-$slack}] ps"
    incr failures
  }
  report_checks -path_delay $delay -from $from_object -to $to_pin -format full_clock_expanded -digits 1
}

# Release against the clock at the capture flop
puts "reset_release_timing: arrivals at $capture, rise and fall as min:max"
report_arrival [get_pins "$capture/CLK"]
report_arrival [get_pins "$capture/RESETN"]

if {$failures > 0} {
  puts "reset_release_timing: FAIL at [string tolower $corner] on $failures of $checked paths"
  exit 1
}
puts "reset_release_timing: PASS at [string tolower $corner]"
