# ============================================================================
# clock_report.tcl : clock insertion delay and skew at the registers
# ============================================================================

source scripts/timing_session.tcl

set corner_name [string tolower $::env(TIMING_CORNER)]

# Latest arrival of a pin, from the clock's rising edge at its source
proc insertion {pin clock} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
}

proc summary {values} {
  set count [llength $values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

puts ""
puts [format "%-9s %-9s %7s %9s %9s %9s %9s" clock sinks count "min ps" "mean ps" "max ps" "skew ps"]

foreach clock_name {clk ring_clk} {
  set clock [get_clocks $clock_name]
  if {[llength $clock] != 1} {
    error "clock_report: no clock $clock_name in the constraints"
  }

  # ----------------------------------------------------------------------------
  # Registers
  # ----------------------------------------------------------------------------

  set register_times {}
  set register_pins  {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq "fakeregfile_128x64"} {
      continue
    }
    set time [insertion $pin $clock]
    lappend register_times $time
    lappend register_pins [list $time [get_full_name $pin]]
  }
  if {[llength $register_times] == 0} {
    error "clock_report: no register on $clock_name"
  }
  lassign [summary $register_times] count shortest mean longest
  set skew [expr {$longest - $shortest}]
  puts [format "%-9s %-9s %7d %9.1f %9.1f %9.1f %9.1f" \
          $clock_name registers $count $shortest $mean $longest $skew]

  # Earliest and latest sinks
  set ranked [lsort -real -index 0 $register_pins]
  foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    puts [format "%-9s %-9s %7s %9.1f  %s" "" "" "" {*}$entry]
  }

  set prefix "clock_${clock_name}_${corner_name}"
  puts [format "FIGURE %s_insertion_min_ps %.1f"  $prefix $shortest]
  puts [format "FIGURE %s_insertion_mean_ps %.1f" $prefix $mean]
  puts [format "FIGURE %s_insertion_max_ps %.1f"  $prefix $longest]
  puts [format "FIGURE %s_skew_ps %.1f"           $prefix $skew]

  # ----------------------------------------------------------------------------
  # Register files
  # ----------------------------------------------------------------------------

  set macro_times {}
  foreach macro [get_cells -filter "ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
      if {[lsearch -exact [get_property $pin clocks] $clock] >= 0} {
        lappend macro_times [insertion $pin $clock]
      }
    }
  }
  if {[llength $macro_times] > 0} {
    lassign [summary $macro_times] count shortest mean longest
    puts [format "%-9s %-9s %7d %9.1f %9.1f %9.1f %9.1f" \
            $clock_name "macros" $count $shortest $mean $longest [expr {$longest - $shortest}]]
    puts [format "FIGURE %s_macro_insertion_min_ps %.1f" $prefix $shortest]
    puts [format "FIGURE %s_macro_insertion_max_ps %.1f" $prefix $longest]
  }
}

puts "clock_report: done at $corner_name"
