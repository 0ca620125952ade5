# ============================================================================
# check_placed.tcl : placed database against its constraints and supplies
# ============================================================================
# Environment: CHECK_DB (placed .odb), CHECK_SDC (one constraint file),
# CHECK_LIBS (Liberty files). Exits 1 on any fault.

set faults 0

proc fault {text} {
  global faults
  puts "FAULT $text"
  incr faults
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# Queries that find nothing
# Every object query of the constraint files is counted, so a name that no
# longer exists in the netlist is caught even where the command accepts it.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

set sdc $::env(CHECK_SDC)
read_sdc $sdc
foreach query $::empty_queries {
  fault "$sdc: $query matches nothing"
}

# Unconstrained endpoints
if {![check_setup -verbose -unconstrained_endpoints]} {
  fault "$sdc: unconstrained endpoints, listed above"
}

# ============================================================================
# Macros
# ============================================================================

set grid  [[ord::get_db_tech] getManufacturingGrid]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set macros {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fault "macro $name has orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
}

# Overlaps
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

if {[llength $macros] != 8} {
  fault "[llength $macros] macros placed, 8 expected"
}

# ============================================================================
# Supplies
# ============================================================================

# Supply pins of cells and macros
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 10} {
  fault "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}

# Grid connectivity
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fault "supply net [$net getName]: $message"
  }
}

puts "check_placed: $faults faults"
exit [expr {$faults > 0}]
