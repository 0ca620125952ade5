# ============================================================================
# new_paths.tcl : slack of the paths through the ECO's registers
# ============================================================================

source scripts/timing_session.tcl

set corner_name [string tolower $::env(TIMING_CORNER)]
set check       [expr {$::env(TIMING_CORNER) eq "SS" ? "max" : "min"}]
set failed      0

# Registers the ECO added or gave a new next state
set registers {}
foreach pattern [split $::env(ECO_REGISTERS) ","] {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    puts "new_paths: FAIL: no register matches $pattern"
    exit 1
  }
  lappend registers {*}$found
}

# Worst path into the data pin of the mode (D, or SI while shifting) and
# out of the register
set data_pin [expr {[string match *shift* $::env(TIMING_SDC)] ? "SI" : "D"}]
set mode     [expr {$data_pin eq "SI" ? "shift" : "func"}]
foreach register $registers {
  set name [get_full_name $register]
  foreach {direction pin_name} [list to $data_pin from QN] {
    set pin {}
    foreach candidate [get_pins -of_objects $register] {
      if {[get_property $candidate lib_pin_name] eq $pin_name} {
        set pin $candidate
      }
    }
    if {$pin eq {}} {
      puts "new_paths: FAIL: $name has no pin $pin_name"
      set failed 1
      continue
    }
    set path [find_timing_paths -$direction $pin -path_delay $check -group_path_count 1]
    if {[llength $path] == 0} {
      puts "new_paths: FAIL: no $check path $direction $name/$pin_name"
      set failed 1
      continue
    }
    # One path for each path group, such as a crossing's
    set slack [tcl::mathfunc::min {*}[lmap one $path {get_property $one slack}]]
    puts [format "FIGURE eco_%s_%s_%s_%s_%s_ps %.1f" $mode $corner_name $check $direction \
            [regsub -all {[^A-Za-z0-9]+} "$name/$pin_name" _] $slack]
    if {$slack < 0} {
      puts "new_paths: FAIL: $direction $name/$pin_name misses by [format %.1f [expr {-$slack}]] ps"
      set failed 1
    }
  }
}

if {$failed} {
  exit 1
}
puts "new_paths: PASS at $mode $corner_name"
