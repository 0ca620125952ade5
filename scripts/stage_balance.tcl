# ============================================================================
# stage_balance.tcl : worst path of each multiply and add stage
# ============================================================================

source scripts/timing_session.tcl

set period [get_property [get_clocks clk] period]
set limit  [expr {0.12 * $period}]

# ----------------------------------------------------------------------------
# Stage endpoints
# ----------------------------------------------------------------------------

# A stage is known by the registers that end it: m1_*, m2_* and result in
# each lane's multiplier, a1_*, a2_* and result in each bank's adder.
set stage_patterns {
  M1 {^lanes\[(\d+)\]\.lane\.multiplier\.m1_}
  M2 {^lanes\[(\d+)\]\.lane\.multiplier\.m2_}
  M3 {^lanes\[(\d+)\]\.lane\.multiplier\.result\[}
  A1 {^banks\[(\d+)\]\.bank\.adder\.a1_}
  A2 {^banks\[(\d+)\]\.bank\.adder\.a2_}
  A3 {^banks\[(\d+)\]\.bank\.adder\.result\[}
}

set endpoints [dict create]
foreach register [all_registers -edge_triggered] {
  set name [string map {\\ {}} [get_full_name $register]]
  foreach {stage pattern} $stage_patterns {
    if {[regexp $pattern $name -> unit]} {
      set data_pin [get_pins -of_objects $register -filter "name == D"]
      if {[llength $data_pin] != 1} {
        error "stage_balance: $name has no single D pin"
      }
      dict lappend endpoints "$stage $unit" $data_pin
    }
  }
}

foreach {stage pattern} $stage_patterns {
  for {set unit 0} {$unit < 4} {incr unit} {
    if {![dict exists $endpoints "$stage $unit"]} {
      error "stage_balance: no register of stage $stage in unit $unit"
    }
  }
}

# ----------------------------------------------------------------------------
# Worst stage delay
# ----------------------------------------------------------------------------

# The delay of a path is its data arrival less the clock arrival at the
# launching register, so clock skew is left out and the stage's logic and
# wire remain.
proc launch_clock_arrival {path_end} {
  set start_instance [get_property [get_property $path_end startpoint] instance]
  foreach pin [get_pins -of_objects $start_instance] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  error "stage_balance: no clock pin on [get_full_name $start_instance]"
}

set worst [dict create]
dict for {key pins} $endpoints {
  set path_ends [find_timing_paths -to $pins -path_delay max -sort_by_slack \
                   -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 4]
  if {[llength $path_ends] == 0} {
    error "stage_balance: no timed path ends at stage $key"
  }
  set longest -1.0
  set longest_end ""
  foreach path_end $path_ends {
    set points  [get_property $path_end points]
    set arrival [get_property [lindex $points end] arrival]
    set delay   [expr {$arrival - [launch_clock_arrival $path_end]}]
    if {$delay > $longest} {
      set longest $delay
      set longest_end $path_end
    }
  }
  dict set worst $key [list $longest \
    [get_full_name [get_property $longest_end startpoint]] \
    [get_full_name [get_property $longest_end endpoint]] [llength $pins]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts [format "%-6s %-5s %10s %9s  %s" stage unit "delay ps" endpoints "worst path"]
set stage_worst [dict create]
foreach {stage pattern} $stage_patterns {
  dict set stage_worst $stage -1.0
  for {set unit 0} {$unit < 4} {incr unit} {
    lassign [dict get $worst "$stage $unit"] delay start end count
    puts [format "%-6s %-5d %10.1f %9d  %s -> %s" $stage $unit $delay $count $start $end]
    if {$delay > [dict get $stage_worst $stage]} {
      dict set stage_worst $stage $delay
    }
  }
}

set delays  [dict values $stage_worst]
set longest [tcl::mathfunc::max {*}$delays]
set shortest [tcl::mathfunc::min {*}$delays]
set spread  [expr {$longest - $shortest}]

puts ""
dict for {stage delay} $stage_worst {
  puts [format "FIGURE stage_%s_ps %.1f" [string tolower $stage] $delay]
}
puts [format "FIGURE stage_spread_ps %.1f" $spread]
puts [format "FIGURE stage_spread_limit_ps %.1f" $limit]

if {$spread > $limit} {
  puts [format "stage_balance: FAIL: stages spread over %.1f ps, more than %.1f ps (12%% of %.0f ps)" \
          $spread $limit $period]
  exit 1
}
puts [format "stage_balance: PASS: stages within %.1f ps of each other, limit %.1f ps" $spread $limit]
