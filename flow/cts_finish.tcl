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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each memory gets a buffer of its own beside its clock pins, fed from the
# net that feeds the nearest leaf buffer, so that it is clocked at leaf
# depth without loading a leaf with 50 fF of memory pins.
set memories [dict create]
foreach entry $::memory_clocks {
  lassign $entry inst_name pin root_name
  dict lappend memories $inst_name [list $pin $root_name]
}

set count 0
dict for {inst_name pins} $memories {
  set memory [$block findInst $inst_name]
  lassign [lindex $pins 0] first_pin root_name
  lassign [[$memory findITerm $first_pin] getAvgXY] found pin_x pin_y

  set nearest      ""
  set nearest_span ""
  foreach leaf [clock_leaves [$block findNet $root_name]] {
    set leaf_buffer [driver_of $leaf]
    if {$leaf_buffer eq "NULL"} {
      continue
    }
    lassign [$leaf_buffer getLocation] x y
    set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest_span eq "" || $span < $nearest_span} {
      set nearest      $leaf_buffer
      set nearest_span $span
    }
  }

  set name       "clkbuf_memory_$count"
  incr count
  set buffer     [odb::dbInst_create $block [$nearest getMaster] $name]
  set memory_net [odb::dbNet_create $block "${name}_net"]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $memory_net
  foreach entry $pins {
    [$memory findITerm [lindex $entry 0]] connect $memory_net
  }

  # Beside the pin edge, outside the keep-out; legalized below
  set box [$memory getBBox]
  if {[$memory getOrient] eq "R0"} {
    set x [expr {[$box xMin] - 3000}]
  } else {
    set x [expr {[$box xMax] + 2000}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: $inst_name clocked by $name beside [$nearest getName]"
}
global_connect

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

detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
