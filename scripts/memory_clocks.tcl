# ============================================================================
# memory_clocks.tcl : register-file clock arrival against the registers
# ============================================================================

source scripts/timing_session.tcl

set corner_name [string tolower $::env(TIMING_CORNER)]
set core_clock  [get_clocks clk]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    error "memory_clocks: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Worst slack of the paths into or out of a group of pins
proc worst_slack {pins direction delay} {
  if {[llength $pins] == 0} {
    error "memory_clocks: no pins in a group"
  }
  set path [find_timing_paths -$direction $pins -path_delay $delay -group_path_count 1]
  if {[llength $path] == 0} {
    error "memory_clocks: no $delay path $direction [get_full_name [lindex $pins 0]]"
  }
  return [get_property $path slack]
}

# ----------------------------------------------------------------------------
# Register window
# ----------------------------------------------------------------------------

set arrivals {}
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] ne "fakeregfile_128x64"} {
    lappend arrivals [arrival $pin]
  }
}
set low  [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "registers: %d clock pins, %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] $low $high $mean]
puts [format "FIGURE memory_clock_%s_register_min_ps %.1f" $corner_name $low]
puts [format "FIGURE memory_clock_%s_register_max_ps %.1f" $corner_name $high]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

puts ""
puts [format "%-30s %7s %7s %15s %15s %15s %15s" memory "rclk" "wclk" \
        "address" "control" "write data" "read data"]
puts [format "%-30s %7s %7s %15s %15s %15s %15s" "" ps ps \
        "setup/hold" "setup/hold" "setup/hold" "setup/hold"]

set outside 0
set memories [get_cells -filter "ref_name == fakeregfile_128x64"]
if {[llength $memories] != 8} {
  error "memory_clocks: [llength $memories] register files, expected 8"
}
set memory_arrivals {}
foreach memory $memories {
  set name [get_full_name $memory]
  set row  [format "%-30s" $name]
  foreach pin {rclk wclk} {
    set time [arrival [get_pins $name/$pin]]
    lappend memory_arrivals $time
    append row [format " %7.1f" $time]
    if {$time < $low || $time > $high} {
      incr outside
    }
  }

  set groups [list \
    [get_pins [list $name/waddr_in* $name/raddr_in*]] to \
    [get_pins [list $name/wen_in $name/ren_in]]       to \
    [get_pins $name/wdata_in*]                        to \
    [get_pins $name/rdata_out*]                       from]
  foreach {pins direction} $groups {
    append row [format " %7.1f/%-7.1f" [worst_slack $pins $direction max] [worst_slack $pins $direction min]]
  }
  puts $row
}

# ----------------------------------------------------------------------------
# Memory clock gates
# ----------------------------------------------------------------------------

# Where the register files' port clocks are gated, the gates' enables are
# timed against the gate's own clock pin, which the tree reaches one gate
# delay ahead of the memory. The test enable is held in this mode.
set gates [get_cells -quiet -filter "ref_name =~ ICGx2_*" *_gate.latch_gate]
if {[llength $gates] > 0} {
  puts ""
  puts [format "%-45s %7s %15s" gate "CLK" "enable"]
  puts [format "%-45s %7s %15s" "" ps "setup/hold"]
  foreach gate $gates {
    set name [get_full_name $gate]
    set row  [format "%-45s %7.1f" $name [arrival [get_pins $name/CLK]]]
    set pins [get_pins $name/ENA]
    append row [format " %7.1f/%-7.1f" [worst_slack $pins to max] [worst_slack $pins to min]]
    puts $row
  }
}

puts ""
puts [format "FIGURE memory_clock_%s_min_ps %.1f" $corner_name [tcl::mathfunc::min {*}$memory_arrivals]]
puts [format "FIGURE memory_clock_%s_max_ps %.1f" $corner_name [tcl::mathfunc::max {*}$memory_arrivals]]
if {$outside > 0} {
  puts "memory_clocks: FAIL at $corner_name, $outside memory clock pins outside the register window"
} else {
  puts "memory_clocks: PASS at $corner_name"
}
