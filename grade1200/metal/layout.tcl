# ============================================================================
# layout.tcl : release 1.7 patch on the spares of release 1.6
# ============================================================================

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_start.odb metal_start.sdc
set_propagated_clock [all_clocks]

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

proc distance {first second} {
  return [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}]
}

# ----------------------------------------------------------------------------
# The base as it stands
# ----------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
note "base: [dict size $start_cells] cells, fill included"

# ----------------------------------------------------------------------------
# Patch, anchors and held registers
# ----------------------------------------------------------------------------

source $::env(METAL_ANCHORS)

set edits {}
set near ""
set patch_file [open $::env(METAL_PATCH)]
foreach line [split [read $patch_file] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  switch -- [lindex $words 0] {
    near      { set near [lindex $words 1] }
    gate      { lappend edits [list gate $near {*}[lrange $words 1 end]] }
    connect   -
    moveloads -
    reroute   -
    tie       { lappend edits $words }
  }
}
close $patch_file

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "no instance $name"
  }
  return $inst
}

proc find_register {name} {
  if {[dict exists $::metal_held $name]} {
    return [find_inst [dict get $::metal_held $name]]
  }
  set found {}
  foreach inst [$::block getInsts] {
    set plain_name [plain [$inst getName]]
    if {$plain_name eq $name || [string first "$name\$" $plain_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 971 "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 972 "no net $name"
  }
  return $net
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
  utl::error FLW 973 "net [$net getName] has no driver"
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

# A spare gate is free while its output drives nothing and every input is
# on its cluster's tie net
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

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net whose pins change is recorded, and the nets that lose a pin are
# told apart in the report
set touched {}
set lost {}
set new_pins [dict create]
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    if {[lsearch -exact $::lost $old] < 0} {
      lappend ::lost $old
    }
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
  dict lappend ::new_pins $net [list [$iterm getInst] [[$iterm getMTerm] getName]]
}

# The anchor's net nearest a point, or its one net where loads move
proc anchor_net {name point} {
  set best ""
  foreach net_name [dict get $::metal_anchors $name] {
    set net [find_net $net_name]
    set away [distance [net_point $net] $point]
    if {$best eq "" || $away < $::best_away} {
      set best $net
      set ::best_away $away
    }
  }
  return $best
}

proc single_net {name} {
  set nets [dict get $::metal_anchors $name]
  if {[llength $nets] != 1} {
    utl::error FLW 974 "anchor $name has [llength $nets] nets, one is needed"
  }
  return [find_net [lindex $nets 0]]
}

# Cells in the combinational fan-in of a pin, back to registers and ports
proc fan_in {iterm} {
  set cone [dict create]
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $cone [$inst getName]] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeregfile)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $cone
}

set suffix _ASAP7_75t_L
set signals [dict create]
set patch_cells {}
set used_spares 0

proc signal_net {name point} {
  if {[dict exists $::signals $name]} {
    return [dict get $::signals $name]
  }
  if {[dict exists $::metal_anchors $name]} {
    set net [anchor_net $name $point]
    note [format "  anchor %-18s net %-22s driver %s um away" $name [plain [$net getName]] [micron $::best_away]]
    return $net
  }
  utl::error FLW 975 "signal $name is read before it is made"
}

foreach edit $edits {
  switch -- [lindex $edit 0] {
    gate {
      lassign $edit - near name kind
      set master $kind$suffix
      set target_point [[find_register $near] getLocation]

      # Nearest cluster with a free spare of the kind
      set order {}
      dict for {cluster centre} $centres {
        lappend order [list [distance $centre $target_point] $cluster]
      }
      set inst ""
      foreach entry [lsort -real -index 0 $order] {
        set cluster [lindex $entry 1]
        foreach candidate [dict get $clusters $cluster] {
          if {[[$candidate getMaster] getName] eq $master && [spare_free $candidate $cluster]} {
            set inst $candidate
            break
          }
        }
        if {$inst ne ""} {
          break
        }
      }
      if {$inst eq ""} {
        utl::error FLW 976 "no free $master for $name"
      }
      $inst setDoNotTouch 0
      set point [$inst getLocation]
      set output [odb::dbNet_create $block "metal_$name"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          rewire $iterm $output
        }
      }
      foreach pin_signal [lrange $edit 4 end] {
        lassign [split $pin_signal =] pin signal
        if {$signal eq "tie_lo"} {
          continue
        }
        rewire [$inst findITerm $pin] [signal_net $signal $point]
      }
      dict set signals $name $output
      lappend patch_cells [$inst getName]
      incr used_spares
      note [format "%-16s %-8s on %-24s cluster %2s, %s um from %s" $name $kind [$inst getName] $cluster \
        [micron [distance $point $target_point]] $near]
    }
    connect {
      lassign $edit - register pin signal
      set inst [find_register $register]
      set iterm [$inst findITerm $pin]
      rewire $iterm [signal_net $signal [$inst getLocation]]
      note "connect [plain [$inst getName]]/$pin to $signal"
    }
    moveloads {
      lassign $edit - anchor signal
      set net [single_net $anchor]
      set to [signal_net $signal [net_point $net]]
      set moved 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $patch_cells [[$iterm getInst] getName]] < 0} {
          rewire $iterm $to
          incr moved
        }
      }
      if {$moved == 0} {
        utl::error FLW 977 "anchor $anchor has no load to move"
      }
      note "moveloads $anchor ([plain [$net getName]]): $moved pins to $signal"
    }
    reroute {
      lassign $edit - register pin anchor signal
      set inst [find_register $register]
      set cone [fan_in [$inst findITerm $pin]]
      set net [single_net $anchor]
      set moving {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
          lappend moving $iterm
        }
      }
      if {[llength $moving] != 1} {
        utl::error FLW 978 "reroute of $anchor into $register/$pin finds [llength $moving] pins"
      }
      set iterm [lindex $moving 0]
      rewire $iterm [signal_net $signal [[$iterm getInst] getLocation]]
      note "reroute $anchor at [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] to $signal"
    }
    tie {
      set bit [lindex $edit 1]
      set pair [dict create]
      foreach inst [$block getInsts] {
        if {[regexp "^ring\\.revision\\.bits\\\[$bit\\\]\\.(high|low)\\.(value|other)_tie\$" [plain [$inst getName]] -> - role]} {
          dict set pair $role $inst
        }
      }
      if {[dict size $pair] != 2} {
        utl::error FLW 979 "REVISION bit $bit has no tie pair"
      }
      set value_output ""
      set other_output ""
      foreach iterm [[dict get $pair value] getITerms] {
        if {[$iterm isOutputSignal]} { set value_output $iterm }
      }
      foreach iterm [[dict get $pair other] getITerms] {
        if {[$iterm isOutputSignal]} { set other_output $iterm }
      }
      set other_net [$other_output getNet]
      if {$other_net eq "NULL"} {
        set other_net [odb::dbNet_create $block "metal_revision_$bit"]
        $other_output connect $other_net
      }
      [dict get $pair other] setDoNotTouch 0
      set loads {}
      foreach iterm [[$value_output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        utl::error FLW 980 "REVISION bit $bit drives [llength $loads] pins"
      }
      rewire [lindex $loads 0] $other_net
      note "tie $bit: [plain [[dict get $pair value] getName]] to [plain [[dict get $pair other] getName]]"
    }
  }
}

# ----------------------------------------------------------------------------
# The changed nets, for the routing step
# ----------------------------------------------------------------------------

# A net that loses a pin, or is new, is routed anew under M5 by the routing
# step. A net of the base that only gains pins keeps its wiring, and the
# routing step adds a branch from that wiring to each new pin.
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
note "spares used: $used_spares"
close $report

# The base's cells as they stood, for the check after the splice
set record [open $::env(METAL_CELLS) w]
dict for {name entry} $start_cells {
  puts $record [list $name {*}$entry]
}
close $record

orfs_write_db $::env(RESULTS_DIR)/metal_patched.odb
write_def $::env(RESULTS_DIR)/metal_patched.def
