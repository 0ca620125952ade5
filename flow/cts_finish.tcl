# ============================================================================
# cts_finish.tcl : hang the memories on the tree, then repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------

# Leaf nets of the tree grown from one original clock net
proc clock_leaves {root} {
  set leaves  {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

foreach entry $::memory_clocks {
  lassign $entry inst_name pin root_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best      [$block findNet $root_name]
  set best_span ""
  foreach leaf [clock_leaves $best] {
    lassign [driver_location $leaf] x y
    set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_span eq "" || $span < $best_span} {
      set best      $leaf
      set best_span $span
    }
  }
  $iterm connect $best
  puts "cts: $inst_name/$pin on [$best getName]"
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
