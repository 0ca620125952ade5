# ============================================================================
# report_timing.tcl : slack and worst paths of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

if {[string match 3_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Worst setup paths, one per endpoint
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}

# Worst hold paths
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# ----------------------------------------------------------------------------
# Port register clock arrivals
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the port registers, so the
# spread about that mean is what the ports lose.
# Registers within a few gates of a port, found through the netlist
proc port_registers {port_name direction} {
  set nets    [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  set found   {}
  for {set depth 0} {$depth < 10 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set toward_port [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$toward_port} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
          lappend found [$inst getName]
          continue
        }
        foreach pin [$inst getITerms] {
          set onward [expr {$direction eq "in" ? [$pin isOutputSignal] : [$pin isInputSignal]}]
          if {$onward && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

if {![string match 3_* $::env(REPORT_STAGE)]} {
  set registers {}
  foreach port [get_ports {nz_valid nz_data[*] x_valid x_data[*] y_ready}] {
    lappend registers {*}[port_registers [get_name $port] in]
  }
  foreach port [get_ports {nz_ready x_ready y_valid y_last y_data[*]}] {
    lappend registers {*}[port_registers [get_name $port] out]
  }
  set pins {}
  foreach register [lsort -unique $registers] {
    lappend pins [get_pins -of_objects [get_cells $register] -filter "name==CLK"]
  }
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals {}
    set by_arrival {}
    foreach pin $pins {
      set arrival [get_property $pin $property]
      lappend arrivals $arrival
      lappend by_arrival [list $arrival [get_full_name $pin]]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
    puts [format "port registers %s: %d, mean arrival %.1f ps, farthest from the mean %.1f ps" \
      $corner [llength $arrivals] $mean $spread]
    foreach entry [concat [lrange [lsort -real -index 0 $by_arrival] 0 2] \
                          [lrange [lsort -real -decreasing -index 0 $by_arrival] 0 2]] {
      puts [format "  %7.1f ps  %s" {*}$entry]
    }
  }
}
