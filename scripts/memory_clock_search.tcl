# ============================================================================
# memory_clock_search.tcl : memory clock arrival for each threshold
# ============================================================================

source scripts/timing_session.tcl

set corner_name [string tolower $::env(TIMING_CORNER)]
set core_clock  [get_clocks clk]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    error "memory_clock_search: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Register window
set arrivals {}
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] ne "fakeregfile_128x64"} {
    lappend arrivals [arrival $pin]
  }
}
puts [format "window %s %.1f %.1f %.1f" $corner_name [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]

# Cells of one flavour, by the library cell's name
proc twin {cell flavour} {
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> base]} {
    error "memory_clock_search: [get_full_name $cell] has no threshold twin"
  }
  return [get_lib_cells */${base}_ASAP7_75t_$flavour]
}

# Each memory's two gates take one flavour, and the buffers that drive them
# another; the arrival at the memory's pins is given for every pair
foreach memory [get_cells -filter "ref_name == fakeregfile_128x64"] {
  set name  [get_full_name $memory]
  set base  [string range $name 0 end-6]
  set gates [get_cells [list $base.read_gate.latch_gate $base.write_gate.latch_gate]]
  if {[llength $gates] != 2} {
    error "memory_clock_search: $name has no two clock gates"
  }
  # Gates hung on the tree itself have no buffer, shown as "-"
  set buffers {}
  set on_tree 0
  foreach gate $gates {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]] -filter "direction == output"]]
    if {![string match clkbuf_memory_* [get_full_name $driver]]} {
      if {![string match clkbuf_* [get_full_name $driver]]} {
        error "memory_clock_search: [get_full_name $gate] is driven neither by a memory clock buffer nor by the tree"
      }
      incr on_tree
      continue
    }
    if {[lsearch -exact [lmap cell $buffers {get_full_name $cell}] [get_full_name $driver]] < 0} {
      lappend buffers $driver
    }
  }
  if {$on_tree == 1} {
    error "memory_clock_search: only one gate of $name hangs on the tree"
  }
  set buffer_flavours [expr {$on_tree ? {-} : {L R SL}}]
  set original [lmap cell [concat $gates $buffers] {get_property $cell ref_name}]
  foreach gate_flavour {L R SL} {
    foreach gate $gates {
      replace_cell $gate [twin $gate $gate_flavour]
    }
    foreach buffer_flavour $buffer_flavours {
      foreach buffer $buffers {
        replace_cell $buffer [twin $buffer $buffer_flavour]
      }
      set times [lmap pin {rclk wclk} {arrival [get_pins $name/$pin]}]
      puts [format "choice %s %s %s %s %.1f %.1f" $corner_name $name $gate_flavour $buffer_flavour {*}$times]
    }
  }
  foreach cell [concat $gates $buffers] master $original {
    replace_cell $cell [get_lib_cells */$master]
  }
}
puts "memory_clock_search: done at $corner_name"
