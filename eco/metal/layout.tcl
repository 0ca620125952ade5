# ============================================================================
# layout.tcl : metal revision on the spares of the routed base
# ============================================================================

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_start.odb metal_start.sdc
set_propagated_clock [all_clocks]

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(METAL_REPORT) w]
set_thread_count $::env(NUM_CORES)

proc note {text} {
  puts "metal: $text"
  puts $::report $text
}

proc micron {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# The base as it stands
# ----------------------------------------------------------------------------

proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set start_cells [cell_record]
note "base: [dict size $start_cells] cells, fill included"

# ----------------------------------------------------------------------------
# Patch and anchors
# ----------------------------------------------------------------------------

source $::env(METAL_ANCHORS)

set groups {}
set patch_file [open $::env(METAL_PATCH)]
foreach line [split [read $patch_file] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  switch -- [lindex $words 0] {
    near     { lappend groups [dict create near [lindex $words 1] gates {} endpoint {}] }
    gate     {
      set group [lindex $groups end]
      dict lappend group gates [lrange $words 1 end]
      lset groups end $group
    }
    endpoint {
      set group [lindex $groups end]
      dict set group endpoint [lrange $words 1 end]
      lset groups end $group
    }
  }
}
close $patch_file

proc find_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain_name [plain [$inst getName]]
    if {$plain_name eq $name || [string first "$name\$" $plain_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 960 "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc find_net {name} {
  foreach candidate [list $name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 961 "no net $name"
}

proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  utl::error FLW 962 "net [$net getName] has no driver"
}

proc distance {first second} {
  return [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}]
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set centres [dict create]
dict for {cluster cells} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
note "spare clusters: [dict size $clusters]"

# A spare is free while its output drives nothing and every input is on
# its cluster's tie net
proc spare_free {inst cluster} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_lo"} {
      return 0
    }
  }
  return 1
}

proc free_spares {cluster master} {
  set free {}
  foreach inst [dict get $::clusters $cluster] {
    if {[[$inst getMaster] getName] eq $master && [spare_free $inst $cluster]} {
      lappend free $inst
    }
  }
  return $free
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net whose pins change is recorded; the nets that lose a pin are
# told apart in the report.
set touched {}
set lost {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    if {[lsearch -exact $::lost $old] < 0} {
      lappend ::lost $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  dict lappend ::new_pins $net [list [$iterm getInst] [[$iterm getMTerm] getName]]
}
set new_pins [dict create]

set suffix _ASAP7_75t_L
set used_spares {}

foreach group $groups {
  set target [find_register [dict get $group near]]
  set target_point [$target getLocation]
  lassign [dict get $group endpoint] endpoint_register endpoint_pin endpoint_signal

  # Nearest cluster with every cell that the group needs still free
  set needed [dict create]
  foreach gate [dict get $group gates] {
    dict incr needed [lindex $gate 1]$suffix
  }
  set order {}
  dict for {cluster centre} $centres {
    lappend order [list [distance $centre $target_point] $cluster]
  }
  set chosen ""
  foreach entry [lsort -real -index 0 $order] {
    set cluster [lindex $entry 1]
    set enough 1
    dict for {master count} $needed {
      if {[llength [free_spares $cluster $master]] < $count} {
        set enough 0
      }
    }
    if {$enough} {
      set chosen $cluster
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 963 "no cluster holds the spares for [dict get $group near]"
  }
  set centre [dict get $centres $chosen]
  note [format "%s: cluster %s, %s um from the register" [dict get $group near] $chosen [micron [distance $centre $target_point]]]

  # Signals: anchors by the nearest net of their function, the endpoint's
  # old next state, and the cluster's tie-high output
  set signals [dict create]
  set endpoint_iterm [[find_register $endpoint_register] findITerm $endpoint_pin]
  dict set signals old [$endpoint_iterm getNet]
  foreach gate [dict get $group gates] {
    foreach pin_signal [lrange $gate 2 end] {
      lassign [split $pin_signal =] pin signal
      if {[dict exists $signals $signal] || ![dict exists $metal_anchors $signal]} {
        continue
      }
      set best ""
      foreach name [dict get $metal_anchors $signal] {
        set net [find_net $name]
        set away [distance [net_point $net] $centre]
        if {$best eq "" || $away < $best_away} {
          set best $net
          set best_away $away
        }
      }
      dict set signals $signal $best
      note [format "  anchor %-14s net %-28s driver %s um from the cluster" $signal [plain [$best getName]] [micron $best_away]]
    }
  }
  if {[string match "*=tie_hi*" [dict get $group gates]]} {
    set tie_high [lindex [free_spares $chosen TIEHIx1$suffix] 0]
    set tie_high_iterm [$tie_high findITerm H]
    if {[$tie_high_iterm getNet] eq "NULL"} {
      set tie_net [odb::dbNet_create $block "metal_${chosen}_tie_hi"]
      $tie_high setDoNotTouch 0
      $tie_high_iterm connect $tie_net
    }
    dict set signals tie_hi [$tie_high_iterm getNet]
  }

  # Gates on free spares, in the patch's order
  foreach gate [dict get $group gates] {
    set name [lindex $gate 0]
    set master [lindex $gate 1]$suffix
    set inst [lindex [free_spares $chosen $master] 0]
    $inst setDoNotTouch 0
    set output [odb::dbNet_create $block "metal_$name"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        rewire $iterm $output
      }
    }
    foreach pin_signal [lrange $gate 2 end] {
      lassign [split $pin_signal =] pin signal
      if {![dict exists $signals $signal]} {
        utl::error FLW 964 "gate $name reads $signal before it is made"
      }
      rewire [$inst findITerm $pin] [dict get $signals $signal]
    }
    dict set signals $name $output
    lappend used_spares [list $inst $name $target]
    note [format "  %-14s on %-28s %s um from the register" $name [$inst getName] \
      [micron [distance [$inst getLocation] $target_point]]]
  }

  # The register takes the new next state; the old one is left unloaded
  rewire $endpoint_iterm [dict get $signals $endpoint_signal]
}

# ----------------------------------------------------------------------------
# The changed nets, for the routing step
# ----------------------------------------------------------------------------

# A net that loses a pin, or is new, is routed anew under M5 by the routing
# step. A net of the base that only gains pins keeps its wiring, and the
# routing step adds a branch from that wiring to each new pin. Every other
# net is held as it is.
note "nets with changed pins: [llength $touched]"
set net_list [open $::env(METAL_NETS) w]
foreach net $touched {
  set wire [$net getWire]
  if {[lsearch -exact $lost $net] >= 0} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set kind lost
    note "  [plain [$net getName]]: lost a pin, routed anew"
  } elseif {$wire ne "NULL"} {
    set kind gained
    note "  [plain [$net getName]]: gained [llength [dict get $new_pins $net]] pin(s), wiring kept, branch added"
  } else {
    set kind new
    note "  [plain [$net getName]]: new"
  }
  set pins {}
  if {$kind eq "gained"} {
    foreach pin [dict get $new_pins $net] {
      lappend pins [list [[lindex $pin 0] getName] [lindex $pin 1]]
    }
  }
  puts $net_list [list [$net getName] $kind $pins]
}
close $net_list
note "spares used: [llength $used_spares]"
close $report

# The base's cells as they stood, for the check after the splice
set record [open $::env(METAL_CELLS) w]
dict for {name entry} $start_cells {
  puts $record [list $name {*}$entry]
}
close $record

orfs_write_db $::env(RESULTS_DIR)/metal_patched.odb
write_def $::env(RESULTS_DIR)/metal_patched.def
