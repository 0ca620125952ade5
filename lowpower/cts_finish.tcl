# ============================================================================
# cts_finish.tcl : hang the memory clock gates, then repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register clock window
# ----------------------------------------------------------------------------

# The gated memory clocks scale otherwise than the tree from corner to
# corner, so the window is read at the slow and the fast corner alike
proc scene_arrival {pin scene} {
  sta::with_output_to_variable report { report_arrival -scene $scene $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> value]} {
    error "cts: no rising clock arrival at [get_full_name $pin] in scene $scene"
  }
  return $value
}

set core_clock [get_clocks clk]
set scenes {slow fast}
set register_pins {}
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] ne "fakeregfile_128x64"} {
    lappend register_pins $pin
  }
}
set ::windows [dict create]
foreach scene $scenes {
  set register_arrivals [lmap pin $register_pins {scene_arrival $pin $scene}]
  set low  [tcl::mathfunc::min {*}$register_arrivals]
  set high [tcl::mathfunc::max {*}$register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]
  dict set ::windows $scene [list $low $high $mean]
  puts [format "cts: register clock arrivals at %s %.1f to %.1f ps, mean %.1f ps" $scene $low $high $mean]
}

# Distance of a memory's pins from the registers' mean, as a share of the
# way to the window's edge on that side, the worse of both corners
proc window_share {inst_name pins} {
  set worst 0.0
  dict for {scene window} $::windows {
    lassign $window low high mean
    foreach pin $pins {
      set time [scene_arrival [get_pins $inst_name/$pin] $scene]
      set share [expr {$time < $mean ? ($mean - $time) / ($mean - $low) : ($time - $mean) / ($high - $mean)}]
      set worst [expr {max($worst, $share)}]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------

# Leaf buffers of the tree grown from one clock net, found through buffers
# only. A leaf drives register clock pins. Clock gates end the search, so
# that no memory hangs on a gated clock, and a buffer that feeds only clock
# gates is not a leaf, since it sits several levels higher.
proc leaf_buffers {root} {
  set leaves  {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# Buffers from a tap net to a memory's two clock gates: one for both gates,
# or one for each, or none, where the gates hang on the tap net itself
proc hang_gates {gates tap_net master_name split name} {
  if {$master_name eq "none"} {
    foreach gate $gates {
      [$gate findITerm CLK] connect $tap_net
    }
    return [list [list none $gates]]
  }
  set block   [ord::get_db_block]
  set master  [[ord::get_db] findMaster $master_name]
  set created {}
  set groups  [expr {$split ? [lmap gate $gates {list $gate}] : [list $gates]}]
  set index   0
  foreach group $groups {
    set buffer_name [expr {$split ? "${name}_$index" : $name}]
    incr index
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set net    [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach gate $group {
      [$gate findITerm CLK] connect $net
      lassign [$gate getLocation] gate_x gate_y
      incr x $gate_x
      incr y $gate_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend created [list $buffer $net]
  }
  return $created
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc unhang_gates {created} {
  foreach pair $created {
    lassign $pair buffer net
    if {$buffer eq "none"} {
      foreach gate $net {
        [$gate findITerm CLK] disconnect
      }
      continue
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set block [ord::get_db_block]
set memories [dict create]
foreach entry $::memory_gates {
  lassign $entry inst_name pin gate_name root_name
  set pins  {}
  set gates {}
  if {[dict exists $memories $inst_name]} {
    set pins  [dict get $memories $inst_name pins]
    set gates [dict get $memories $inst_name gates]
  }
  dict set memories $inst_name root $root_name
  dict set memories $inst_name pins [linsert $pins end $pin]
  dict set memories $inst_name gates [linsert $gates end [$block findInst $gate_name]]
}

# Each memory's two gates are fed through buffers of their own from the
# input net of one of the three nearest leaf buffers, or from a net up to
# three levels above it, since the gate's own delay comes on top of the
# buffer's. The buffers stand beside the gates and are the tree's own, so
# that the memories' delay follows the registers' from corner to corner. The
# tap, the buffer and one buffer or one for each gate are chosen by the
# arrivals they give at the memory's pins at both corners, nearest the
# registers' mean as a share of the way to the window's edge.
# A derivative may offer the memory buffers other thresholds than the tree's
set tap_buffers $::env(CTS_BUF_LIST)
if {[info exists ::env(MEMORY_TAP_BUFFERS)]} {
  set tap_buffers $::env(MEMORY_TAP_BUFFERS)
}

# A derivative may fix a memory's tap level (0 for the leaf's input net),
# and also its buffer (none to hang the gates on the tap net) and whether
# each gate has its own, chosen from the arrivals on an earlier routed
# layout, where the estimate at this step misjudges a branch against the
# window
set tap_levels [dict create]
if {[info exists ::env(MEMORY_TAP_LEVELS)]} {
  set level_file [open $::env(MEMORY_TAP_LEVELS)]
  while {[gets $level_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line listed level buffer split
    if {[llength $line] ni {2 4} || ![string is integer -strict $level]
        || ([llength $line] == 4 && ($buffer ni [concat $tap_buffers none] || $split ni {0 1}))} {
      error "cts: cannot read '$line' in $::env(MEMORY_TAP_LEVELS)"
    }
    dict set tap_levels $listed [lrange $line 1 end]
  }
  close $level_file
}

set count 0
dict for {inst_name memory_entry} $memories {
  set memory [$block findInst $inst_name]
  set pins   [dict get $memory_entry pins]
  set gates  [dict get $memory_entry gates]
  lassign [[$memory findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y

  set ranked {}
  foreach leaf [leaf_buffers [$block findNet [dict get $memory_entry root]]] {
    lassign [$leaf getLocation] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  set candidates [lrange [lsort -integer -index 0 $ranked] 0 2]

  set name "clkbuf_memory_$count"
  incr count
  set best ""
  foreach candidate $candidates {
    set leaf [lindex $candidate 1]

    # Taps: the leaf's input net, and the nets up to three levels above it
    set taps [list [[$leaf findITerm A] getNet]]
    for {set level 1} {$level <= 3} {incr level} {
      set upper [driver_of [lindex $taps end]]
      if {$upper eq "NULL" || ![regexp {^BUF} [[$upper getMaster] getName]]} {
        break
      }
      lappend taps [[$upper findITerm A] getNet]
    }
    set masters $tap_buffers
    set splits  {0 1}
    set plain_name [string map {\\ {}} $inst_name]
    if {[dict exists $tap_levels $plain_name]} {
      lassign [dict get $tap_levels $plain_name] level buffer split
      if {$level >= [llength $taps]} {
        continue
      }
      set taps [list [lindex $taps $level]]
      if {$buffer ne ""} {
        set masters [list $buffer]
        set splits  [list $split]
      }
    }

    foreach tap_net $taps {
      foreach master_name $masters {
        foreach split $splits {
          set created [hang_gates $gates $tap_net $master_name $split $name]
          estimate_parasitics -placement
          set share [window_share $inst_name $pins]
          if {$best eq "" || $share < [lindex $best 0]} {
            set best [list $share $tap_net $master_name $split [$leaf getName]]
          }
          unhang_gates $created
        }
      }
    }
  }

  if {$best eq ""} {
    error "cts: no tap at the level given for $inst_name"
  }
  lassign $best share tap_net master_name split leaf_name
  hang_gates $gates $tap_net $master_name $split $name
  puts [format "cts: %s gates clocked by %s, %s%s, from %s near %s, %.2f of the way to the window's edge" \
          $inst_name $name $master_name [expr {$split ? " for each gate" : ""}] [$tap_net getName] \
          $leaf_name $share]
}

set plain_memories [lmap name [dict keys $memories] {string map {\\ {}} $name}]
foreach listed [dict keys $tap_levels] {
  if {$listed ni $plain_memories} {
    error "cts: $listed in $::env(MEMORY_TAP_LEVELS) is no gated memory"
  }
}

# Every gate taken off before the tree must be back on it
foreach entry $::memory_gates {
  lassign $entry inst_name pin gate_name
  if {[[[$block findInst $gate_name] findITerm CLK] getNet] eq "NULL"} {
    error "cts: $gate_name of $inst_name/$pin is left without a clock"
  }
}
global_connect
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
