# ============================================================================
# splice.tcl : the routed changed nets spliced into the patched database
# ============================================================================
#
# Replays the wiring that route.tcl wrote for each changed net onto the
# patched database, in which every other net keeps the base's wiring, then
# checks that no cell of the base was added, removed, moved or resized.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_patched.odb metal_start.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set report [open $::env(METAL_REPORT) a]

proc note {text} {
  puts "metal: $text"
  puts $::report $text
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# The changed nets by name without escapes
set changed [dict create]
set names [open $::env(METAL_NETS)]
foreach line [split [string trim [read $names]] "\n"] {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "no changed net $name in the patched database"
  }
  dict set changed [plain $name] $net
}
close $names

# Instances by name without escapes, made on first need
set ::instances {}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {$::instances eq {}} {
    set ::instances [dict create]
    foreach inst [$::block getInsts] {
      dict set ::instances [plain [$inst getName]] $inst
    }
  }
  if {![dict exists $::instances $name]} {
    utl::error FLW 981 "no instance $name"
  }
  return [dict get $::instances $name]
}

proc must {object what} {
  if {$object eq "NULL" || $object eq ""} {
    utl::error FLW 982 "no $what"
  }
  return $object
}

# ----------------------------------------------------------------------------
# Steps of the wiring script
# ----------------------------------------------------------------------------

set encoder [odb::dbWireEncoder]
set spliced {}
set gained {}

# A lost or new net gets its wiring. A gained net's wiring is the base's,
# as the routing step read it from the DEF, with the branches to its new
# pins after it; it takes the place of the base's encoding of the same
# shapes.
proc net {name kind} {
  if {![dict exists $::changed $name]} {
    utl::error FLW 983 "wiring for $name, which is not a changed net"
  }
  set net [dict get $::changed $name]
  set wire [$net getWire]
  if {$kind eq "gained"} {
    if {$wire eq "NULL"} {
      utl::error FLW 984 "$name has lost the base's wiring"
    }
    odb::dbWire_destroy $wire
    lappend ::gained $net
  } elseif {$wire ne "NULL"} {
    utl::error FLW 984 "$name has wiring before the splice"
  }
  $::encoder begin [odb::dbWire_create $net]
  set ::ids [dict create]
  lappend ::spliced $name
}
proc path {layer type} {
  $::encoder newPath [must [$::tech findLayer $layer] "layer $layer"] $type
}
proc junction {id type} {
  $::encoder newPath [dict get $::ids $id] $type
}
proc point {id x y} {
  dict set ::ids $id [$::encoder addPoint $x $y]
}
proc point_ext {id x y ext} {
  dict set ::ids $id [$::encoder addPoint $x $y $ext]
}
proc via {id name} {
  dict set ::ids $id [$::encoder addVia [must [$::block findVia $name] "via $name"]]
}
proc tech_via {id name} {
  dict set ::ids $id [$::encoder addTechVia [must [$::tech findVia $name] "via $name"]]
}
proc rect {dx1 dy1 dx2 dy2} {
  $::encoder addRect $dx1 $dy1 $dx2 $dy2
}
proc iterm {inst mterm} {
  $::encoder addITerm [must [[find_inst $inst] findITerm $mterm] "pin $inst/$mterm"]
}
proc bterm {name} {
  $::encoder addBTerm [must [$::block findBTerm $name] "port $name"]
}
proc end {} {
  $::encoder end
}

source $::env(METAL_SPLICE)

set missing {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 985 "changed nets without wiring after the splice: $missing"
}
note "nets spliced from the routing step: [llength $spliced] of [dict size $changed]"

# ----------------------------------------------------------------------------
# The whole layout: opens and rule violations
# ----------------------------------------------------------------------------

set faults [check_wiring -verbose]
note "wiring faults (opens, dead ends, rings, joints by metal alone): $faults"
if {$faults != 0} {
  utl::error FLW 986 "$faults wiring faults after the splice"
}
detailed_route -check_only -output_drc $::env(METAL_FINAL_DRC)
set drc [open $::env(METAL_FINAL_DRC)]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
note "routing rule violations after the splice: $violations"
if {$violations != 0} {
  utl::error FLW 987 "$violations routing rule violations after the splice"
}

# ----------------------------------------------------------------------------
# Base layers unchanged
# ----------------------------------------------------------------------------

set start_cells [dict create]
set record [open $::env(METAL_CELLS)]
foreach line [split [string trim [read $record]] "\n"] {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $record

set end_cells [dict create]
foreach inst [$block getInsts] {
  dict set end_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set differ 0
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} {
    note "removed $name"
    incr differ
  } elseif {[dict get $end_cells $name] ne $entry} {
    note "changed $name: $entry to [dict get $end_cells $name]"
    incr differ
  }
}
dict for {name entry} $end_cells {
  if {![dict exists $start_cells $name]} {
    note "added $name"
    incr differ
  }
}
note "cells added, removed, moved or resized: $differ"
if {$differ > 0} {
  utl::error FLW 965 "$differ cells of the base changed"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
