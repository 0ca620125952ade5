# ============================================================================
# net_paths.tcl : worst slack through each listed net
# ============================================================================

source scripts/timing_session.tcl

set check  [expr {$::env(TIMING_CORNER) eq "SS" ? "max" : "min"}]
set failed 0
set listed 0

set list_file [open [session_file [session_setting NET_LIST]]]
set names [lsearch -all -inline -not [split [read $list_file] "\n"] ""]
close $list_file

foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq {}} {
    puts [format "net_paths %-28s absent" $name]
    continue
  }
  set path [find_timing_paths -through $net -path_delay $check -group_path_count 1]
  if {$path eq {}} {
    puts [format "net_paths %-28s untimed" $name]
    continue
  }
  # One path for each path group, such as a crossing's
  set worst [lindex [lsort -real -index 0 [lmap one $path {list [get_property $one slack] $one}]] 0]
  lassign $worst slack one
  set end [get_full_name [get_property $one endpoint]]
  puts [format "net_paths %-28s %s %8.1f ps to %s" $name $check $slack $end]
  incr listed
  if {$slack < 0} {
    set failed 1
  }
}

if {$listed == 0} {
  puts "net_paths: FAIL: no listed net is timed"
  exit 1
}
puts [expr {$failed ? "net_paths: FAIL" : "net_paths: PASS"}]
