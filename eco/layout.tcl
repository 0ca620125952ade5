# ============================================================================
# layout.tcl : logic patch on the routed database of release 1.0
# ============================================================================

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db        [ord::get_db]
set block     [ord::get_db_block]
set site_w    [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h     [[[lindex [$block getRows] 0] getSite] getHeight]
set report    [open $::env(ECO_REPORT) w]
set threads   $::env(NUM_CORES)
set_thread_count $threads

proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

proc is_fill {inst} {
  return [string match FILLER_* [$inst getName]]
}

proc micron {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Cells of release 1.0, and where they stand
set start_place [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
}
note "release 1.0: [dict size $start_place] cells besides fill"

global_route -start_incremental

# ============================================================================
# Patch
# ============================================================================

set ::added_insts    {}
set ::new_registers  {}
set ::touched_nets   {}
set ::dropped_nets   {}

# The database keeps a flat register's brackets escaped, as the netlist
# reader stored them, so that DEF does not read them as a bus bit
proc database_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 954 "no instance $name"
  }
  return $inst
}

set ::reused_nets {}
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  } elseif {![string match eco_* $name] && [lsearch -exact $::reused_nets $net] < 0} {
    lappend ::reused_nets $net
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# New flops come in as their scan twins, as the flow's own do
proc eco_register {name cell reference} {
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $cell -> drive suffix]} {
    utl::error FLW 950 "no scan twin for $name ($cell)"
  }
  set master [$::db findMaster SDFHx${drive}_$suffix]
  set inst   [odb::dbInst_create $::block $master [database_name $name]]
  lappend ::added_insts $inst
  lappend ::new_registers [list $inst [find_inst $reference]]
}

proc eco_gate {name cell} {
  set master [$::db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 951 "no cell $cell"
  }
  lappend ::added_insts [odb::dbInst_create $::block $master $name]
}

proc eco_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set net  [patch_net $net_name]
  [$inst findITerm $pin] connect $net
  touch $net
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old   [$iterm getNet]
  $iterm disconnect
  set net [patch_net $net_name]
  $iterm connect $net
  touch $net
  lappend ::dropped_nets $old
  note "reconnected $inst_name/$pin from [$old getName] to $net_name"
}

source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Logic left without loads
# ----------------------------------------------------------------------------

# The old next-state gates of a changed register read nothing now. They are
# removed, and the frozen placement check lists them.
set ::removed_cells {}
proc sweep {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      touch $net
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(SDF|DFF|ICG|fake)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed_cells "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach net $::dropped_nets {
  sweep $net
}
foreach cell $::removed_cells {
  note "removed $cell"
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# Clock root of a flop: its clock port and the clock gates on the way
proc clock_root {iterm} {
  set net  [$iterm getNet]
  set root {}
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [concat [$bterm getName] $root]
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
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend root [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Flops of release 1.0 by clock root
set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $::added_insts $inst] >= 0} {
    continue
  }
  if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    dict lappend flops_by_root [clock_root [$inst findITerm CLK]] $inst
  }
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell goes to the mean place of what drives it, gates after their
# inputs; flops go beside the gate that drives D. Three rounds settle the
# loops through the new flops.
proc driver_point {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[dict exists $::target [$inst getName]]} {
        return [dict get $::target [$inst getName]]
      }
      if {[lsearch -exact $::added_insts $inst] >= 0} {
        return {}
      }
      return [$inst getLocation]
    }
  }
  return {}
}

proc nearest_flop {root point} {
  set best ""
  set best_distance 0
  foreach flop [dict get $::flops_by_root $root] {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A flop whose domain has no leaf near its fan-in stands by the register
# of release 1.0 that it joins (a ring-side status bit among the others).
set leaf_reach [expr {15 * [$block getDbUnitsPerMicron]}]
set ::target [dict create]
set ::fixed_flops {}
set rounds 3
for {set round 0} {$round < $rounds} {incr round} {
  foreach inst $::added_insts {
    if {[lsearch -exact $::fixed_flops $inst] >= 0} {
      continue
    }
    set points {}
    set pins   [expr {[string match SDFH* [[$inst getMaster] getName]] ? {D} : {}}]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$pins ne {} && $name ni $pins} {
        continue
      }
      set point [driver_point [$iterm getNet]]
      if {$point ne {}} {
        lappend points $point
      }
    }
    if {$points eq {}} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    foreach entry $::new_registers {
      lassign $entry flop reference
      if {$flop eq $inst} {
        set root [clock_root [$reference findITerm CLK]]
        if {$round == $rounds - 1 && [lindex [nearest_flop $root $point] 1] > $leaf_reach} {
          set point [$reference getLocation]
          lappend ::fixed_flops $inst
          note "[$inst getName]: no [lindex $root 0] leaf near its fan-in, placed by [$reference getName]"
        }
      }
    }
    dict set ::target [$inst getName] $point
  }
}

# ----------------------------------------------------------------------------
# Taps on nets of release 1.0
# ----------------------------------------------------------------------------

# A new load far from the driver of a net of release 1.0 would hang a long
# wire on a driver sized for its old loads. Such loads get a buffer beside
# the driver instead, so that the old net gains only a short stub.
set tap_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set tap_count 0
foreach net $::reused_nets {
  set driver [driver_point $net]
  if {$driver eq {}} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $::target [$inst getName]]} {
      continue
    }
    lassign [dict get $::target [$inst getName]] x y
    if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > $tap_reach} {
      lappend far $iterm
    }
  }
  if {$far eq {}} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_tap_$tap_count]
  set branch [odb::dbNet_create $block eco_tap_net_$tap_count]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  lappend ::added_insts $buffer
  touch $branch
  dict set ::target [$buffer getName] $driver
  note "[$net getName]: [llength $far] new loads beyond [micron $tap_reach] um of the driver, buffered by eco_tap_$tap_count"
  incr tap_count
}

# ----------------------------------------------------------------------------
# Room
# ----------------------------------------------------------------------------

# Fill is taken out in a window round each target, and the legalizer finds
# the new cells room there with every other cell locked.
set window_x [expr {8 * $row_h}]
set window_y [expr {3 * $row_h}]
set removed_fill 0
foreach inst $::added_insts {
  lassign [dict get $::target [$inst getName]] x y
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach fill [$block getInsts] {
    if {![is_fill $fill]} {
      continue
    }
    lassign [$fill getLocation] fill_x fill_y
    if {abs($fill_x - $x) <= $window_x && abs($fill_y - $y) <= $window_y} {
      odb::dbInst_destroy $fill
      incr removed_fill
    }
  }
}
note "fill cells removed round the new cells: $removed_fill"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::added_insts $inst] < 0 && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# ============================================================================
# Clock, scan enable and scan chain
# ============================================================================

# The chain report names flops without the database's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Scan chains of release 1.0
set chain_of  [dict create]
set chains    [dict create]
set chain_in  [open $::env(ECO_CHAINS_IN) r]
while {[gets $chain_in line] >= 0} {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name
  dict lappend chains $chain $name
  dict set chain_of $name $chain
}
close $chain_in

foreach entry $::new_registers {
  lassign $entry inst reference
  set root [clock_root [$reference findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 952 "no clock root for [$reference getName]"
  }

  # Clock: the leaf of the nearest flop on the same root
  set nearest ""
  foreach flop [dict get $flops_by_root $root] {
    if {$nearest eq "" || [distance $flop $inst] < [distance $nearest $inst]} {
      set nearest $flop
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  note "[$inst getName]: clock leaf [$leaf getName] of [$nearest getName], [micron [distance $nearest $inst]] um away"

  # Scan: after the nearest flop of the same root on a chain, not last
  set previous ""
  foreach flop [dict get $flops_by_root $root] {
    set name [plain_name $flop]
    if {![dict exists $chain_of $name]} {
      continue
    }
    set members [dict get $chains [dict get $chain_of $name]]
    if {[lindex $members end] eq $name} {
      continue
    }
    if {$previous eq "" || [distance $flop $inst] < [distance $previous $inst]} {
      set previous $flop
    }
  }
  set chain   [dict get $chain_of [plain_name $previous]]
  set members [dict get $chains $chain]
  set index   [lsearch -exact $members [plain_name $previous]]
  set next    [$block findInst [lindex $members [expr {$index + 1}]]]
  set link    [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  touch $link
  touch [[$previous findITerm SE] getNet]
  dict set chains $chain [linsert $members [expr {$index + 1}] [plain_name $inst]]
  dict set chain_of [plain_name $inst] $chain
  note "[$inst getName]: scan chain $chain after [$previous getName], before [$next getName]"
}

set chain_out [open $::env(ECO_CHAINS_OUT) w]
puts $chain_out "# chain  position  flop (scan data is inverted at every flop)"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $chain_out [format "%5d  %8d  %s" $chain $position $name]
    incr position
  }
}
close $chain_out

# ============================================================================
# Timing repair
# ============================================================================

# Only the new cells and nets may change: everything of release 1.0 is
# held, so that a repair never reaches into the signed-off logic.
set new_nets {}
foreach inst $::added_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match eco_* [$net getName]]} {
      lappend new_nets $net
    }
  }
}
set new_nets [lsort -unique $new_nets]
set held_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::added_insts $inst] < 0 && ![is_fill $inst]} {
    lappend held_insts $inst
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[lsearch -exact $new_nets $net] < 0} {
    $net setDoNotTouch 1
  }
}

# Release 1.0's extracted parasitics for every net it had, and placement
# estimates for the rest. Constraints are matched to registers when read,
# so the new flops join the crossing and port constraints only now; the
# budgets need the parasitics first, and the SDC's loads need them again.
proc load_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
  }
}
load_parasitics
read_sdc $::env(RESULTS_DIR)/eco_start.sdc
set_propagated_clock [all_clocks]
load_parasitics
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells eco_*]] -format end -group_path_count 10
report_checks -path_delay min -corner fast -to [get_pins -of_objects [get_cells {*beat_error* *status_data[30]* *status_ring[30]*}] -filter "direction == input"] -format end -group_path_count 10

set before [llength [$block getInsts]]
repair_design
repair_timing -hold -hold_margin 10 -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -setup -setup_margin 0
set repaired {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $held_insts $inst] < 0 && [lsearch -exact $::added_insts $inst] < 0 && ![is_fill $inst]} {
    lappend repaired $inst
    $inst setPlacementStatus PLACED
  }
}
note "repair added [llength $repaired] cells"
foreach inst $repaired {
  lappend ::added_insts $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

detailed_placement

# Release 1.0's cells stand where they stood
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name]} {
    if {[concat [$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
      incr moved
      note "moved $name"
    }
  }
}
note "cells of release 1.0 moved: $moved"
if {$moved > 0} {
  utl::error FLW 953 "$moved cells of release 1.0 moved"
}
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

filler_placement $::env(FILL_CELLS)
global_connect

# ============================================================================
# Routing
# ============================================================================

# Nets whose pins changed lose their wires and are routed again
foreach inst $::added_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach net $::touched_nets {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "nets with changed pins, routed again: $rerouted"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set antenna_count [check_antennas]
note "antenna violations after routing: $antenna_count"

# ============================================================================
# Results
# ============================================================================

foreach inst $::added_insts {
  note [format "added %-40s %-24s %s %s" [$inst getName] [[$inst getMaster] getName] \
    [micron [lindex [$inst getLocation] 0]] [micron [lindex [$inst getLocation] 1]]]
}
note "cells added besides fill: [llength $::added_insts]"
note "cells removed besides fill: [llength $::removed_cells]"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
