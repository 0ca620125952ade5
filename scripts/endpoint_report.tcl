# ============================================================================
# endpoint_report.tcl : worst path to every timed endpoint
# ============================================================================

source scripts/timing_session.tcl

set check  [session_setting ENDPOINT_CHECK]
set report [session_setting ENDPOINT_REPORT]
set mode   [file rootname [file tail $sdc_file]]

switch -- $check {
  setup   { set delay max }
  hold    { set delay min }
  default { error "endpoint_report: ENDPOINT_CHECK is $check, expected setup or hold" }
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return none
  }
  return [get_name $clock]
}

# ----------------------------------------------------------------------------
# Worst path of each endpoint
# ----------------------------------------------------------------------------

# An endpoint gets one path in each path group that reaches it, for example
# a register behind a set_max_delay in "path delay" and in its clock's group.
# The bound column tells such exception paths from clocked checks. A group
# holds at most one path per endpoint, so this limit never cuts.
set path_limit [expr {[sta::endpoint_count] + 1}]
set worst [dict create]
foreach path_end [find_timing_paths -path_delay $delay -group_path_count $path_limit \
                    -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  set startpoint [get_property $path_end startpoint]
  set name [plain_name $endpoint]
  set slack [get_property $path_end slack]
  if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
    continue
  }
  dict set worst $name [list $slack \
    [string map {" " _} [$path_end check_role]] \
    [expr {[$path_end is_path_delay] ? "path_delay" : "clock"}] \
    [clock_name [get_property $path_end startpoint_clock]] \
    [clock_name [get_property $path_end endpoint_clock]] \
    [cell_name $startpoint] [cell_name $endpoint] \
    [plain_name $startpoint] $name]
}
if {[dict size $worst] == 0} {
  error "endpoint_report: no timed path at $mode $corner $check"
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Every endpoint the timer knows is either reported with the slack the timer
# gives its pin, or has no path ending at it.
set pin_slack "slack_$delay"
set reported 0
set untimed  0
foreach pin [sta::endpoints] {
  set name [plain_name $pin]
  if {[dict exists $worst $name]} {
    set slack [lindex [dict get $worst $name] 0]
    if {abs($slack - [get_property $pin $pin_slack]) > 0.01} {
      error "endpoint_report: $name has slack $slack on its worst path but [get_property $pin $pin_slack] on its pin"
    }
    incr reported
    continue
  }
  if {[llength [find_timing_paths -to $pin -path_delay $delay]] > 0} {
    error "endpoint_report: $name has a timed path that the report misses"
  }
  incr untimed
}
if {$reported != [dict size $worst]} {
  error "endpoint_report: [dict size $worst] endpoints reported, $reported of them known to the timer"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [lsort -real -index 0 [dict values $worst]]
set total_negative 0.0
foreach line $lines {
  set total_negative [expr {$total_negative + min(0.0, [lindex $line 0])}]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "# endpoint_report: $mode $corner $check"
puts $channel "# design [file normalize $design_file]"
puts $channel "# parasitics $parasitics"
puts $channel "# constraints $sdc_file"
puts $channel "# slack_ps role bound start_clock end_clock start_cell end_cell startpoint endpoint"
foreach line $lines {
  puts $channel [format "%.2f %s" [lindex $line 0] [join [lrange $line 1 end] " "]]
}
puts $channel "# endpoints [llength $lines] timed, $untimed without a timed path"
close $channel

puts [format "FIGURE %s_%s_%s_worst_slack_ps %.2f" $mode [string tolower $corner] $check [lindex $lines 0 0]]
puts [format "FIGURE %s_%s_%s_tns_ps %.2f" $mode [string tolower $corner] $check $total_negative]
puts [format "FIGURE %s_%s_%s_endpoints %d" $mode [string tolower $corner] $check [llength $lines]]
puts "endpoint_report: done at $mode $corner $check, $untimed endpoints without a timed path"
