# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================

set block [ord::get_db_block]

# Pins are fixed at the floorplan, so the flow skips its first placement;
# the chains need one to be ordered by.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set unplaced 1
    break
  }
}
if {$unplaced} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# Walk a clock pin back through clock gates and buffers to its port
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 901 "scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain takes one vertical strip of equal flop count, west to east
# in the order of the scan pins. Within a strip it runs south along the
# strip's west half and back north along the east half, so both its ends
# lie near the north edge where its pins are.
proc serpentine {flops} {
  set by_x  [lsort -real -index 1 $flops]
  set split [expr {[llength $by_x] / 2}]
  set down  [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$split - 1}]]]
  set up    [lsort -real -index 2 [lrange $by_x $split end]]
  return [concat $down $up]
}

proc strips {flops count} {
  set by_x  [lsort -real -index 1 $flops]
  set total [llength $by_x]
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    lappend result [serpentine [lrange $by_x $first $last]]
  }
  return $result
}

set chains [strips [dict get $domains clk] 16]
lappend chains [serpentine [dict get $domains ring_clk]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Buffers and ties left driving nothing once a scan output has moved
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain  position  flop (scan data is inverted at every flop)"

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_link_${chain}_$position"]
    set name [string map {\\ {}} [$inst getName]]
    puts $chain_file [format "%5d  %8d  %s" $chain $position $name]
    incr position
  }

  # The last QN is unknown after reset where that flop has no reset, so
  # the port takes it through an AND with scan_en and reads 0 in func.
  lassign [$inst getLocation] x y
  set gate     [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gate_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # The netlist ties every scan output low; move the port to the gate
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net  [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gate_net
  remove_dead_drivers $tie_net
  puts "scan: chain $chain has $position flops"
}
close $chain_file
global_connect
