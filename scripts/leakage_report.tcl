# ============================================================================
# leakage_report.tcl : power groups of a routed layout at one corner
# ============================================================================

source scripts/timing_session.tcl

# Leakage does not depend on activity, so the default activity serves for
# it. The other columns are printed but stand on that default activity.
set report_file $::env(LEAKAGE_REPORT)
report_power -digits 6 > $report_file
set channel [open $report_file]
set report [read $channel]
close $channel
puts $report

set corner [string tolower $::env(TIMING_CORNER)]
foreach group {Sequential Combinational Clock Macro Total} {
  set pattern "\n$group +(\\S+) +(\\S+) +(\\S+) +(\\S+)"
  if {![regexp $pattern $report -> internal switching leakage total]} {
    error "leakage_report: no $group line in the power report"
  }
  if {![string is double -strict $leakage]} {
    error "leakage_report: unread leakage '$leakage' of $group"
  }
  puts [format "FIGURE leakage_%s_%s_mw %.4f" $corner [string tolower $group] [expr {$leakage * 1e3}]]
}
puts "leakage_report: done at $corner"
