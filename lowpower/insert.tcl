# ============================================================================
# insert.tcl : spare clusters, chain links shared out by length
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set spare_dir [file normalize [file dirname [info script]]/../spares]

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
    distance { set spare_distance [lindex $line 1] }
    gate     { lappend spare_mix [lindex $line 1] [lindex $line 2] }
    flop     { set spare_flop [lindex $line 1] }
    tie_high { set spare_tie_hi [lindex $line 1] }
    tie_low  { set spare_tie_lo [lindex $line 1] }
    default  { utl::error FLW 910 "spare plan: cannot read '$line'" }
  }
}

# The plan's count is for the die named in SPARE_PLAN_DIE_NM. Another outline
# keeps that density of clusters, so the count follows its die area.
if {[info exists ::env(SPARE_PLAN_DIE_NM)]} {
  lassign $::env(SPARE_PLAN_DIE_NM) plan_width plan_height
  set die [$block getDieArea]
  set dbu_nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
  set die_share [expr {double([$die dx]) * [$die dy] / ($dbu_nm * $dbu_nm) / (double($plan_width) * $plan_height)}]
  set spare_count [expr {round($spare_count * $die_share)}]
  puts [format "spares: %d clusters at the plan's density, die %.4f of the plan's" $spare_count $die_share]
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
exec python3 [file dirname [file normalize [info script]]]/clusters.py --registers $work/spare_registers.txt \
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
set voter_points [dict create]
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
  dict lappend voter_points [list $best [$net getName]] [list $x $y]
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

# Where several units' registers meet, the chosen clock may hold little more
# than a quarter of a cluster's registers, and the detailed placement can
# tip it below. Such a cluster moves halfway, at most 4 um, towards the
# registers on its chosen clock.
set cluster_centre [dict create]
foreach centre $centres {
  lassign $centre cluster clock cx cy
  dict set cluster_centre $cluster [list $cx $cy]
  set total 0
  dict for {vote count} $votes {
    if {[lindex $vote 0] == $cluster} {
      incr total $count
    }
  }
  set key [list $cluster [[dict get $cluster_clock_net $cluster] getName]]
  if {$total == 0 || ![dict exists $votes $key] || [dict get $votes $key] >= 0.35 * $total} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point [dict get $voter_points $key] {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength [dict get $voter_points $key]]
  set dx [expr {($sum_x / $count - $cx) / 2.0}]
  set dy [expr {($sum_y / $count - $cy) / 2.0}]
  set length [expr {hypot($dx, $dy)}]
  if {$length > 4.0} {
    set dx [expr {$dx * 4.0 / $length}]
    set dy [expr {$dy * 4.0 / $length}]
  }

  # The move must keep every register of the cluster within the plan's
  # distance less 2 um, which the later placement may use up
  set reach [expr {$spare_distance - 2.0}]
  set points {}
  dict for {vote vote_points} $voter_points {
    if {[lindex $vote 0] == $cluster} {
      lappend points {*}$vote_points
    }
  }
  for {set halving 0} {$halving < 4} {incr halving} {
    set farthest 0.0
    foreach point $points {
      set farthest [expr {max($farthest, hypot([lindex $point 0] - $cx - $dx, [lindex $point 1] - $cy - $dy))}]
    }
    if {$farthest <= $reach} {
      break
    }
    set dx [expr {$dx / 2.0}]
    set dy [expr {$dy / 2.0}]
  }
  if {$farthest > $reach} {
    set dx 0.0
    set dy 0.0
  }
  dict set cluster_centre $cluster [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
  puts [format "spares: cluster %d holds %d of %d registers on its clock, moved %.1f um" \
          $cluster [dict get $votes $key] $total [expr {hypot($dx, $dy)}]]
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
  lassign $line cluster unit clock
  lassign [dict get $cluster_centre $cluster] cx cy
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

# Each core chain is one vertical strip of the core, about 10 um wide, so
# a cluster lies beside one or two chains only. Taking the nearest link in
# cluster order fills those chains to the cap first and sends a late
# cluster's flop across the die. The core spare flops are therefore shared
# out together: every core chain ends within one flop of the others, and
# the longest link is the shortest for which such a share exists.

# Places of the chain flops and scan-out gates
set place [dict create]
dict for {chain names} $chains {
  foreach name $names {
    dict set place $name [[dict get $by_name $name] getLocation]
  }
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate eq "NULL"} {
    utl::error FLW 915 "chain $chain has no scan-out gate"
  }
  dict set place "scan_out_gate_$chain" [$gate getLocation]
}

# A link is as long as the farther of the flop's two neighbours
proc spare_best_link {flop chain} {
  upvar chains chains place place
  lassign [$flop getLocation] x y
  set names [dict get $chains $chain]
  lappend names "scan_out_gate_$chain"
  set reach {}
  foreach name $names {
    lassign [dict get $place $name] fx fy
    lappend reach [expr {hypot($fx - $x, $fy - $y)}]
  }
  set best {}
  for {set position 0} {$position < [llength $names] - 1} {incr position} {
    set before [lindex $reach $position]
    set after  [lindex $reach [expr {$position + 1}]]
    set length [expr {max($before, $after)}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $position $before $after]
    }
  }
  return $best
}

# Shortest link of each spare flop into each chain of its clock
set core_total 0
set core_chains {}
dict for {chain names} $chains {
  if {[dict get $clock_of [lindex $names 0]] eq "clk"} {
    incr core_total [llength $names]
    lappend core_chains $chain
  }
}
set core_spares {}
set link_length [dict create]
foreach spare $spare_flops {
  lassign $spare flop clock x0 y0 cluster
  if {$clock eq "clk"} {
    incr core_total
    lappend core_spares $cluster
  }
  dict for {chain names} $chains {
    if {[dict get $clock_of [lindex $names 0]] eq $clock} {
      dict set link_length $cluster $chain [lindex [spare_best_link $flop $chain] 0]
    }
  }
}

# Flops each core chain must and may take
set lower_cap [expr {$core_total / [llength $core_chains]}]
set lower_room [dict create]
set upper_room [dict create]
foreach chain $core_chains {
  set count [llength [dict get $chains $chain]]
  dict set lower_room $chain [expr {max(0, $lower_cap - $count)}]
  dict set upper_room $chain [expr {$lower_cap + 1 - $count}]
}

# A flop takes a chain with room, or the place of a flop there that can
# move on to another chain within the bar
proc spare_augment {cluster bar} {
  upvar link_length link_length chain_share chain_share chain_load chain_load
  upvar chain_room chain_room tried tried
  foreach {chain length} [lsort -real -stride 2 -index 1 [dict get $link_length $cluster]] {
    if {$length > $bar || [dict exists $tried $chain]} {
      continue
    }
    dict set tried $chain 1
    if {[dict get $chain_load $chain] < [dict get $chain_room $chain]} {
      dict incr chain_load $chain
      dict set chain_share $cluster $chain
      return 1
    }
    dict for {other other_chain} $chain_share {
      if {$other_chain == $chain && [spare_augment $other $bar]} {
        dict set chain_share $cluster $chain
        return 1
      }
    }
  }
  return 0
}

# Every chain first gets the flops that bring it to the lower cap, and the
# rest then go to chains below the upper cap. A move along an augmenting
# path never takes a flop from a chain without giving it another.
proc spare_share_out {bar} {
  upvar core_chains core_chains core_spares core_spares link_length link_length
  upvar lower_room lower_room upper_room upper_room
  upvar chain_share chain_share chain_load chain_load chain_room chain_room tried tried
  set chain_share [dict create]
  set chain_load [dict create]
  foreach chain $core_chains {
    dict set chain_load $chain 0
  }

  set chain_room $lower_room
  foreach cluster $core_spares {
    set tried [dict create]
    spare_augment $cluster $bar
  }
  if {[dict size $chain_share] < [tcl::mathop::+ {*}[dict values $lower_room]]} {
    return 0
  }

  set chain_room $upper_room
  foreach cluster $core_spares {
    if {![dict exists $chain_share $cluster]} {
      set tried [dict create]
      spare_augment $cluster $bar
    }
  }
  return [expr {[dict size $chain_share] == [llength $core_spares]}]
}

# Smallest bar with a balanced share
set lengths {}
foreach cluster $core_spares {
  lappend lengths {*}[dict values [dict get $link_length $cluster]]
}
set lengths [lsort -real -unique $lengths]
set low 0
set high [expr {[llength $lengths] - 1}]
if {![spare_share_out [lindex $lengths $high]]} {
  utl::error FLW 913 "the core chains cannot take [llength $core_spares] spare flops within one flop of each other"
}
while {$low < $high} {
  set middle [expr {($low + $high) / 2}]
  if {[spare_share_out [lindex $lengths $middle]]} {
    set high $middle
  } else {
    set low [expr {$middle + 1}]
  }
}
set bar [lindex $lengths $low]
spare_share_out $bar
puts [format "spares: %d core spare flops shared out with links within %.1f um" \
  [llength $core_spares] [expr {$bar / double($dbu)}]]

# Links, each at the best place in its chain as it then stands
foreach spare $spare_flops {
  lassign $spare flop clock x0 y0 cluster
  if {$clock eq "clk"} {
    set chain [dict get $chain_share $cluster]
  } else {
    set chain [lindex [lsort -real -stride 2 -index 1 [dict get $link_length $cluster]] 0]
  }
  lassign [spare_best_link $flop $chain] length position before_length after_length
  set names [dict get $chains $chain]
  set after [lindex $names $position]
  set after_inst [dict get $by_name $after]
  [$flop findITerm SE] connect [[$after_inst findITerm SE] getNet]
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
  dict set place $spare_name [$flop getLocation]
  dict set chains $chain [linsert $names [expr {$position + 1}] $spare_name]
  puts [format "spares: cluster %2d flop on %s (%s) after %s in chain %d, links %.1f and %.1f um" \
    $cluster $clock [[[$flop findITerm CLK] getNet] getName] $after $chain \
    [expr {$before_length / double($dbu)}] [expr {$after_length / double($dbu)}]]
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
