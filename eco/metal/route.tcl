# ============================================================================
# route.tcl : the changed nets routed under M5 in a session of their own
# ============================================================================
#
# The patched design is read from DEF into a fresh session. Every net whose
# pins did not change is held: its wires become special wires, which the
# router neither routes nor moves. The changed nets alone are then routed on
# M2 to M5, and their wiring is written as a script that the splice step
# replays onto the patched database. No cell is read or written here.

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/metal_patched.def
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set_thread_count $::env(NUM_CORES)

proc plain {name} {
  return [string map {\\ {}} $name]
}

# The changed nets by name without escapes: lost or new nets are routed
# anew, a gained net only from its kept wiring to its new pins
set changed [dict create]
set names [open $::env(METAL_NETS)]
foreach line [split [string trim [read $names]] "\n"] {
  lassign $line name kind pins
  set plain_pins {}
  foreach pin $pins {
    lappend plain_pins [list [plain [lindex $pin 0]] [lindex $pin 1]]
  }
  dict set changed [plain $name] [list $kind $plain_pins]
}
close $names

# Layers that the revision may use, by routing level
set top_level [[$tech findLayer M5] getRoutingLevel]

# One wire's steps, each junction named with a prefix; with a limit, no
# layer above M5 may be used
proc wire_steps {net wire prefix limit} {
  set decoder [odb::dbWireDecoder]
  set steps {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set layer [$decoder getLayer]
        if {$limit && [$layer getRoutingLevel] > $::top_level} {
          utl::error FLW 974 "[$net getName] routed on [$layer getName]"
        }
        lappend steps [list path [$layer getName] [$decoder getWireType]]
      }
      1 {
        lappend steps [list junction $prefix[$decoder getJunctionValue] [$decoder getWireType]]
      }
      4 {
        lappend steps [list point $prefix[$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        lappend steps [list point_ext $prefix[$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 - 7 {
        if {$op == 6} {
          set via [$decoder getVia]
          set step via
        } else {
          set via [$decoder getTechVia]
          set step tech_via
        }
        if {$limit && [[$via getTopLayer] getRoutingLevel] > $::top_level} {
          utl::error FLW 974 "[$net getName] uses [$via getName]"
        }
        lappend steps [list $step $prefix[$decoder getJunctionId] [$via getName]]
      }
      8 {
        lappend steps [list rect {*}[$decoder getRect]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
      }
      10 {
        # The tap of a gained net is its kept wiring, which the branch meets
        set bterm [plain [[$decoder getBTerm] getName]]
        if {![string match metal_tap_* $bterm]} {
          lappend steps [list bterm $bterm]
        }
      }
      12 {
        break
      }
      default {
        utl::error FLW 975 "[$net getName]: wire step $op is not replayed"
      }
    }
  }
  return $steps
}

# ----------------------------------------------------------------------------
# Hold every other net: its wires and vias become special shapes
# ----------------------------------------------------------------------------

set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]

# A shape's boxes by layer: a segment's own box, a via's boxes moved to its
# place
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

set kept_steps [dict create]
# Two boxes on one layer that overlap or touch
proc boxes_meet {first second} {
  lassign $first - ax1 ay1 ax2 ay2
  lassign $second - bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

set held 0
set held_shapes 0
set found 0
set taps 0
foreach net [$block getNets] {
  set name [plain [$net getName]]
  if {[dict exists $changed $name]} {
    incr found
    lassign [dict get $changed $name] kind pins
    set wire [$net getWire]
    if {$kind ne "gained"} {
      if {$wire ne "NULL"} {
        utl::error FLW 970 "changed net $name still has wiring"
      }
      continue
    }
    if {$wire eq "NULL"} {
      utl::error FLW 976 "gained net $name has no wiring"
    }
    # A gained net keeps only its new pins here. Its kept wiring, as read
    # from the DEF, is written out whole; the box of that wiring on M2 to
    # M5 nearest each new pin becomes one more pin of the net, which the
    # branch joins. The rest is held as another net's shapes (below); the
    # whole layout is checked after the splice.
    dict set kept_steps $name [wire_steps $net $wire k 0]
    set boxes {}
    # Taps are segments: not a via's pads, whose cuts would shut them in,
    # and not the router's patches, which are no segment to meet at a point
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shapes isPatch]} {
        continue
      }
      set box [lindex [shape_boxes $shape] 0]
      set layer [lindex $box 0]
      if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= $top_level} {
        lappend boxes $box
      }
    }
    set taps_of_net {}
    set pin_points {}
    foreach iterm [$net getITerms] {
      set pin [list [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
      if {[lsearch -exact $pins $pin] < 0} {
        continue
      }
      set pin_box [$iterm getBBox]
      set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      lappend pin_points [list $px $py]
      set best ""
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        set dx [expr {$px < $x1 ? $x1 - $px : ($px > $x2 ? $px - $x2 : 0)}]
        set dy [expr {$py < $y1 ? $y1 - $py : ($py > $y2 ? $py - $y2 : 0)}]
        set away [expr {hypot($dx, $dy)}]
        if {$best eq "" || $away < $best_away} {
          set best $box
          set best_away $away
        }
      }
      if {[lsearch -exact $taps_of_net $best] < 0} {
        lappend taps_of_net $best
      }
      puts [format "route: %s tap for %s on %s, %.2f um away" $name $pin [[lindex $best 0] getName] [expr {$best_away / double([$block getDbUnitsPerMicron])}]]
    }
    # Where the kept wiring loops back on itself, branches to two taps
    # close a ring, so a revision may ask for one tap a net: the box with
    # the least distance summed over the new pins
    if {[info exists ::env(METAL_SINGLE_TAP)] && [llength $taps_of_net] > 1} {
      set best ""
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        set sum 0.0
        foreach point $pin_points {
          lassign $point px py
          set dx [expr {$px < $x1 ? $x1 - $px : ($px > $x2 ? $px - $x2 : 0)}]
          set dy [expr {$py < $y1 ? $y1 - $py : ($py > $y2 ? $py - $y2 : 0)}]
          set sum [expr {$sum + hypot($dx, $dy)}]
        }
        if {$best eq "" || $sum < $best_sum} {
          set best $box
          set best_sum $sum
        }
      }
      set taps_of_net [list $best]
      puts [format "route: %s one tap on %s for %d pins" $name [[lindex $best 0] getName] [llength $pin_points]]
    }
    set tap [odb::dbBTerm_create $net metal_tap_[incr taps]]
    $tap setIoType INOUT
    set tap_pin [odb::dbBPin_create $tap]
    foreach box $taps_of_net {
      odb::dbBox_create $tap_pin {*}$box
    }
    $tap_pin setPlacementStatus FIRM

    # The rest of the kept wiring above M1 is held as the shapes of another
    # net, so that no branch crosses it: segments as they are, vias whole,
    # but a via that reaches into a tap box by its cut alone
    set hold [odb::dbNet_create $block metal_hold_$taps]
    set hold_wire [odb::dbSWire_create $hold ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set boxes [shape_boxes $shape]
      if {![$shape isVia]} {
        set box [lindex $boxes 0]
        if {[lsearch -exact $taps_of_net $box] < 0 && [[lindex $box 0] getRoutingLevel] >= 2} {
          odb::dbSBox_create $hold_wire {*}$box NONE
        }
        continue
      }
      set touches 0
      foreach box $boxes {
        foreach tap_box $taps_of_net {
          if {[lindex $box 0] eq [lindex $tap_box 0] && [boxes_meet $box $tap_box]} {
            set touches 1
          }
        }
      }
      if {!$touches} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $hold_wire $via $x $y NONE
        continue
      }
      foreach box $boxes {
        if {[[lindex $box 0] getType] eq "CUT"} {
          odb::dbSBox_create $hold_wire {*}$box NONE
        }
      }
    }
    $hold setSpecial
    odb::dbWire_destroy $wire
    set kept 0
    foreach iterm [$net getITerms] {
      set pin [list [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
      if {[lsearch -exact $pins $pin] >= 0} {
        incr kept
      } else {
        $iterm disconnect
      }
    }
    if {$kept != [llength $pins]} {
      utl::error FLW 977 "$name: $kept of [llength $pins] new pins found"
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if {$found != [dict size $changed]} {
  utl::error FLW 971 "$found of [dict size $changed] changed nets found in the patched design"
}
puts "route: $held nets held as special wiring ($held_shapes shapes), [dict size $changed] nets to route, $taps of them from kept wiring"

# ----------------------------------------------------------------------------
# Route the changed nets on M2 to M5
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -no_timing -verbose 1 \
  -output_drc $::env(METAL_ROUTE_DRC)

# The violations left here include the kept wiring's pieces, which are pins
# of the scratch design and not joined in it; the whole layout is checked
# for violations and opens after the splice
set drc [open $::env(METAL_ROUTE_DRC)]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "route: $violations violations in the scratch design (see $::env(METAL_ROUTE_DRC))"

# ----------------------------------------------------------------------------
# The changed nets' wiring, written as a script of encoder steps
# ----------------------------------------------------------------------------

# Points of a wire's steps with their layers: a point is on its path's
# layer, and a via's point on both of the via's layers
proc step_points {steps} {
  set points {}
  set layer ""
  set last {}
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        set layer [lindex $step 1]
      }
      point - point_ext {
        set last [lrange $step 2 3]
        lappend points [list $layer {*}$last]
      }
      via - tech_via {
        set via [$::tech findVia [lindex $step 2]]
        if {$via eq "NULL"} {
          set via [$::block findVia [lindex $step 2]]
        }
        foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend points [list [$via_layer getName] {*}$last]
        }
      }
    }
  }
  return $points
}

# Straight segments of a wire's steps, as {layer x1 y1 x2 y2}
proc step_segments {steps} {
  set segments {}
  set layer ""
  set previous {}
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        set layer [lindex $step 1]
        set previous {}
      }
      point {
        set here [lrange $step 2 3]
        if {$previous ne {}} {
          lappend segments [list $layer {*}$previous {*}$here]
        }
        set previous $here
      }
      default {
        set previous {}
      }
    }
  }
  return $segments
}

# A point joins something if another branch step or the kept wiring has it
proc connected {point counts kept_points} {
  return [expr {([dict exists $counts $point] && [dict get $counts $point] > 1)
                || [dict exists $kept_points $point]}]
}

# The router draws the branch over the part of the kept wiring that was its
# pin. A branch path that is one straight segment is cut back by the kept
# segments that it runs along on its layer: the part on them is dropped,
# since the kept wiring holds it, and what is left ends at a kept point.
proc drop_overlaps {kept branch} {
  set segments [step_segments $kept]
  # Points of the branch, counted, and of the kept wiring
  set counts [dict create]
  foreach point [step_points $branch] {
    dict incr counts [lrange $point 1 2]
  }
  set kept_points [dict create]
  set kept_vias [dict create]
  set kept_ends [dict create]
  set last {}
  foreach step $kept {
    switch -- [lindex $step 0] {
      point - point_ext {
        set last [lrange $step 2 3]
        dict set kept_points $last 1
        dict set kept_ends $last 1
      }
      via - tech_via {
        dict set kept_vias [list [lindex $step 2] {*}$last] 1
      }
    }
  }
  set paths {}
  foreach step $branch {
    if {[lindex $step 0] eq "path"} {
      lappend paths [list $step]
    } else {
      lset paths end [concat [lindex $paths end] [list $step]]
    }
  }
  set result {}
  set cut 0
  set piece 0
  foreach path $paths {
    # A via that the router put where the kept wiring has the same via
    if {[llength $path] == 3 && [lindex $path 1 0] eq "point" && [lindex $path 2 0] in {via tech_via}
        && [dict exists $kept_vias [list [lindex $path 2 2] {*}[lrange [lindex $path 1] 2 3]]]} {
      incr cut
      continue
    }
    if {!([llength $path] == 3 && [lindex $path 1 0] eq "point" && [lindex $path 2 0] eq "point")} {
      lappend result {*}$path
      continue
    }
    set layer [lindex $path 0 1]
    lassign [lrange [lindex $path 1] 2 3] ax ay
    lassign [lrange [lindex $path 2] 2 3] bx by
    if {$ax == $bx} {
      set axis y
      set across $ax
      set intervals [list [list [expr {min($ay, $by)}] [expr {max($ay, $by)}]]]
    } elseif {$ay == $by} {
      set axis x
      set across $ay
      set intervals [list [list [expr {min($ax, $bx)}] [expr {max($ax, $bx)}]]]
    } else {
      lappend result {*}$path
      continue
    }
    set touched 0
    set cut_ends [dict create]
    set segment_ends {}
    foreach segment $segments {
      lassign $segment kept_layer x1 y1 x2 y2
      if {$kept_layer eq $layer} {
        if {($axis eq "y" && $x1 == $x2 && $x1 == $across) || ($axis eq "x" && $y1 == $y2 && $y1 == $across)} {
          lappend segment_ends [list $x1 $y1] [list $x2 $y2]
        }
      }
    }
    foreach segment $segments {
      lassign $segment kept_layer x1 y1 x2 y2
      if {$kept_layer ne $layer} {
        continue
      }
      if {$axis eq "y" && $x1 == $x2 && $x1 == $across} {
        set low [expr {min($y1, $y2)}]
        set high [expr {max($y1, $y2)}]
      } elseif {$axis eq "x" && $y1 == $y2 && $y1 == $across} {
        set low [expr {min($x1, $x2)}]
        set high [expr {max($x1, $x2)}]
      } else {
        continue
      }
      set left {}
      foreach interval $intervals {
        lassign $interval from to
        if {$to <= $low || $from >= $high} {
          lappend left $interval
          continue
        }
        set touched 1
        if {$from < $low} {
          lappend left [list $from $low]
          dict set cut_ends $low 1
        }
        if {$to > $high} {
          lappend left [list $high $to]
          dict set cut_ends $high 1
        }
      }
      set intervals $left
    }
    # A stub along a kept segment that only touches its end, with its other
    # end free, is dropped like a piece left by the cut
    if {!$touched} {
      set ends [list [list $ax $ay] [list $bx $by]]
      set stub 0
      foreach end $ends other [lreverse $ends] {
        if {[dict exists $kept_ends $end] && [lsearch -exact $segment_ends $end] >= 0
            && ![connected $other $counts $kept_points]} {
          set stub 1
        }
      }
      if {$stub} {
        incr cut
      } else {
        lappend result {*}$path
      }
      continue
    }
    incr cut
    foreach interval $intervals {
      lassign $interval from to
      # A piece whose outer end joins nothing is the router's stub beyond the
      # kept segment's end, and is dropped
      set free 0
      foreach at [list $from $to] {
        set end [expr {$axis eq "y" ? [list $across $at] : [list $at $across]}]
        if {![dict exists $cut_ends $at] && ![connected $end $counts $kept_points]} {
          set free 1
        }
      }
      if {$free} {
        continue
      }
      lappend result [list path $layer [lindex $path 0 2]]
      foreach at [list $from $to] {
        if {$axis eq "y"} {
          lappend result [list point c[incr piece] $across $at]
        } else {
          lappend result [list point c[incr piece] $at $across]
        }
      }
    }
  }
  puts "route: $cut branch step(s) cut back or dropped on the kept wiring"
  return $result
}

# The kept wiring's steps with a point added inside each straight segment
# that a branch point meets on the segment's layer. The added point lies on
# the segment, so the shapes stay as they are, and the branch then meets
# the kept wiring at a point of it.
proc split_at_joints {kept branch} {
  set joints [step_points $branch]
  set result {}
  set layer ""
  set previous {}
  set added 0
  foreach step $kept {
    set kind [lindex $step 0]
    if {$kind eq "path" || $kind eq "junction"} {
      set layer [expr {$kind eq "path" ? [lindex $step 1] : $layer}]
      set previous {}
    } elseif {$kind eq "point" && $previous ne {}} {
      lassign $previous x1 y1
      lassign [lrange $step 2 3] x2 y2
      set inside {}
      foreach joint $joints {
        lassign $joint joint_layer x y
        if {$joint_layer ne $layer} {
          continue
        }
        if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
            || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
          lappend inside [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
        }
      }
      foreach joint [lsort -unique -real -index 0 $inside] {
        lappend result [list point j[incr added] {*}[lrange $joint 1 2]]
      }
    }
    if {$kind eq "point"} {
      set previous [lrange $step 2 3]
    } elseif {$kind eq "via" || $kind eq "tech_via"} {
      # The path goes on from the via's point on its other layer
      set via [$::tech findVia [lindex $step 2]]
      if {$via eq "NULL"} {
        set via [$::block findVia [lindex $step 2]]
      }
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    } elseif {$kind ne "path" && $kind ne "junction"} {
      set previous {}
    }
    lappend result $step
  }
  puts "route: $added point(s) added to kept wiring at branch joints"
  return $result
}

set splice [open $::env(METAL_SPLICE) w]
puts $splice "# Wiring of the metal revision's changed nets, written by eco/metal/route.tcl"
foreach net [$block getNets] {
  set name [plain [$net getName]]
  if {![dict exists $changed $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # A net left with one pin, such as an old next state, needs no wire
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      puts "route: $name has one pin and no wire"
      continue
    }
    utl::error FLW 973 "changed net $name was not routed"
  }
  puts $splice [list net $name [lindex [dict get $changed $name] 0]]
  # A gained net: the kept wiring as read from the DEF, with a point added
  # where a branch meets one of its segments, then the branches
  set branch [wire_steps $net $wire b 1]
  if {[dict exists $kept_steps $name]} {
    set branch [drop_overlaps [dict get $kept_steps $name] $branch]
    foreach step [split_at_joints [dict get $kept_steps $name] $branch] {
      puts $splice $step
    }
  }
  foreach step $branch {
    puts $splice $step
  }
  puts $splice [list end]
}
close $splice
puts "route: wiring of [dict size $changed] nets written to $::env(METAL_SPLICE)"
