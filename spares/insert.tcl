# ============================================================================
# insert.tcl : spare cell clusters after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set spare_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set spare_mix {}
foreach line [split [read [open $spare_dir/plan.txt]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    clusters { set spare_count [lindex $line 1] }
    distance { }
    gate     { lappend spare_mix [lindex $line 1] [lindex $line 2] }
    flop     { set spare_flop [lindex $line 1] }
    tie_high { set spare_tie_hi [lindex $line 1] }
    tie_low  { set spare_tie_lo [lindex $line 1] }
    default  { utl::error FLW 910 "spare plan: cannot read '$line'" }
  }
}

# ----------------------------------------------------------------------------
# Registers and their clocks
# ----------------------------------------------------------------------------

proc spare_clock_port {iterm} {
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

set dbu [$block getDbUnitsPerMicron]
set work $::env(RESULTS_DIR)
set register_file [open $work/spare_registers.txt w]
set by_name [dict create]
set clock_of [dict create]
set register_points {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master]} {
    continue
  }
  set name  [string map {\\ {}} [$inst getName]]
  set unit  [lindex [split $name .] 0]
  set clock [spare_clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 911 "register $name has no clock port"
  }
  lassign [$inst getLocation] x y
  puts $register_file [format "%s %s %s %.3f %.3f" $name $unit $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict set by_name $name $inst
  dict set clock_of $name $clock
  lappend register_points [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $register_file

set macro_file [open $work/spare_macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $macro_file [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $macro_file

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
exec python3 $spare_dir/clusters.py --registers $work/spare_registers.txt \
  --macros $work/spare_macros.txt --count $spare_count --margin 1.5 \
  --core [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
         [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}] \
  --out $work/spare_clusters.txt >@ stdout

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chains [dict create]
set chain_of [dict create]
foreach line [split [read [open $work/3_1_scan_chains.txt]] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name
  dict lappend chains $chain $name
  dict set chain_of $name $chain
}

# ----------------------------------------------------------------------------
# Clock of each cluster's flop
# ----------------------------------------------------------------------------

# A bank's or lane's registers sit behind their unit's clock gate, so a
# spare flop takes the clock net that most registers nearest its cluster
# share, gate included; a fix that uses it then stops with its unit.
set centres {}
foreach line [split [read [open $work/spare_clusters.txt]] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend centres [list [lindex $line 0] [lindex $line 2] [lindex $line 3] [lindex $line 4]]
}
set votes [dict create]
foreach point $register_points {
  lassign $point name x y
  set best ""
  set best_distance 1e30
  foreach centre $centres {
    lassign $centre cluster clock cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $cluster
    }
  }
  set net [[[dict get $by_name $name] findITerm CLK] getNet]
  dict incr votes [list $best [$net getName]]
}
set cluster_clock_net [dict create]
foreach centre $centres {
  lassign $centre cluster clock
  set best_count -1
  foreach vote [lsort [dict keys $votes]] {
    lassign $vote vote_cluster net_name
    set net [$block findNet $net_name]
    if {$vote_cluster == $cluster && [dict get $votes $vote] > $best_count
        && [spare_clock_port [lindex [$net getITerms] 0]] eq $clock} {
      set best_count [dict get $votes $vote]
      dict set cluster_clock_net $cluster $net
    }
  }
  if {![dict exists $cluster_clock_net $cluster]} {
    dict set cluster_clock_net $cluster [[$block findBTerm $clock] getNet]
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_flops {}

foreach line [split [read [open $work/spare_clusters.txt]] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line cluster unit clock cx cy
  set x0 [expr {round($cx * $dbu)}]
  set y0 [expr {round($cy * $dbu)}]
  set prefix "spare_${cluster}"

  # Cells in four rows round the centre; the detailed placement legalizes them
  set masters {}
  foreach {master count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }
  lappend masters $spare_flop $spare_tie_hi $spare_tie_lo
  set start [expr {$x0 - $dbu}]
  set column_x [dict create 0 $start 1 $start 2 $start 3 $start]
  set index 0
  set cells {}
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 912 "no master $master_name"
    }
    set kind [lindex [split $master_name _] 0]
    set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
    set row  [expr {$index % 4}]
    set x    [dict get $column_x $row]
    $inst setLocation $x [expr {$y0 + ($row - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    dict set column_x $row [expr {$x + [$master getWidth]}]
    lappend cells $inst
    incr index
  }

  # Tie-off of every input
  set tie_lo  [lindex $cells end]
  set flop    [lindex $cells end-2]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_lo"]
  [$tie_lo findITerm L] connect $tie_net
  foreach inst [lrange $cells 0 end-3] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  [$flop findITerm D] connect $tie_net
  [$flop findITerm CLK] connect [dict get $cluster_clock_net $cluster]
  [lindex $cells end-1] setDoNotTouch 1
  $tie_lo setDoNotTouch 1
  $tie_net setDoNotTouch 1
  lappend spare_flops [list $flop $clock $x0 $y0 $cluster]
}

# ----------------------------------------------------------------------------
# Spare flops into the chains
# ----------------------------------------------------------------------------

# The core chains stay balanced within one flop: each spare flop takes the
# nearest link of a chain that is still below the cap, first the lower cap
# for every chain and then the upper one for the remainder.
set core_total 0
set core_chains {}
dict for {chain names} $chains {
  if {[dict get $clock_of [lindex $names 0]] eq "clk"} {
    incr core_total [llength $names]
    lappend core_chains $chain
  }
}
foreach spare $spare_flops {
  if {[lindex $spare 1] eq "clk"} {
    incr core_total
  }
}
set lower_cap [expr {$core_total / [llength $core_chains]}]

proc link_candidates {x y clock} {
  upvar by_name by_name chain_of chain_of clock_of clock_of
  set candidates {}
  dict for {name chain} $chain_of {
    if {[dict get $clock_of $name] ne $clock} {
      continue
    }
    lassign [[dict get $by_name $name] getLocation] fx fy
    lappend candidates [list [expr {hypot($fx - $x, $fy - $y)}] $name $chain]
  }
  return [lsort -real -index 0 $candidates]
}

set pending $spare_flops
foreach cap [list $lower_cap [expr {$lower_cap + 1}]] {
  set left {}
  foreach spare $pending {
    lassign $spare flop clock x0 y0 cluster
    set after ""
    foreach candidate [link_candidates $x0 $y0 $clock] {
      lassign $candidate distance name chain
      if {$clock ne "clk" || [llength [dict get $chains $chain]] < $cap} {
        set after $name
        break
      }
    }
    if {$after eq ""} {
      lappend left $spare
      continue
    }
    set after_inst [dict get $by_name $after]
    [$flop findITerm SE] connect [[$after_inst findITerm SE] getNet]
    set names [dict get $chains $chain]
    set position [lsearch -exact $names $after]
    if {$position == [llength $names] - 1} {
      set next_pin [[$block findInst "scan_out_gate_$chain"] findITerm A]
    } else {
      set next_pin [[dict get $by_name [lindex $names [expr {$position + 1}]]] findITerm SI]
    }
    # Placement may have buffered the link, so the spare takes the net that
    # reaches the next scan input
    set link [$next_pin getNet]
    if {$link eq "NULL"} {
      utl::error FLW 914 "chain $chain has no link after $after"
    }
    $next_pin disconnect
    [$flop findITerm SI] connect $link
    set new_link [odb::dbNet_create $block "spare_${cluster}_scan_link"]
    [$flop findITerm QN] connect $new_link
    $next_pin connect $new_link
    set spare_name [$flop getName]
    dict set by_name $spare_name $flop
    dict set clock_of $spare_name $clock
    dict set chains $chain [linsert $names [expr {$position + 1}] $spare_name]
    puts [format "spares: cluster %2d flop on %s (%s) after %s in chain %d, %.1f um away" \
      $cluster $clock [[[$flop findITerm CLK] getNet] getName] $after $chain [expr {$distance / double($dbu)}]]
  }
  set pending $left
}
if {[llength $pending] > 0} {
  utl::error FLW 913 "[llength $pending] spare flops find no chain link"
}

# ----------------------------------------------------------------------------
# Chains with the spare flops
# ----------------------------------------------------------------------------

set chain_file [open $work/scan_chains.txt w]
puts $chain_file "# chain  position  flop (scan data is inverted at every flop)"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $chain_file [format "%5d  %8d  %s" $chain $position $name]
    incr position
  }
}
close $chain_file
global_connect
