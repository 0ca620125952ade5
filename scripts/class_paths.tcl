# ============================================================================
# class_paths.tcl : cells, wire and thresholds of each class's worst path
# ============================================================================

source scripts/timing_session.tcl

set list_file [session_file [session_setting CLASS_LIST]]
set delay     [expr {[session_setting CLASS_CHECK] eq "hold" ? "min" : "max"}]

proc threshold {cell} {
  foreach {suffix flavour} {_SL SLVT _L LVT _R RVT} {
    if {[string match *${suffix} $cell]} {
      return $flavour
    }
  }
  return other
}

set channel [open $list_file]
set count 0
while {[gets $channel line] >= 0} {
  lassign $line label expected startpoint endpoint
  set to [get_pins -quiet [string map {\[ \\\[ \] \\\]} $endpoint]]
  if {$to eq ""} {
    set to [get_ports -quiet [string map {\[ \\\[ \] \\\]} $endpoint]]
  }
  if {$to eq ""} {
    error "class_paths: no pin or port $endpoint"
  }
  set path [lindex [find_timing_paths -to $to -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    error "class_paths: no timed path to $endpoint"
  }

  # Output pins carry the cells' delays, input pins the wires'
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set mix [dict create SLVT 0 LVT 0 RVT 0 other 0]
  set previous ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
        set wire_delay [expr {$wire_delay + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
        set cell [get_property [$pin instance] ref_name]
        incr cells
        dict incr mix [threshold $cell]
      }
    }
    set previous $arrival
  }
  puts [format "CLASS_PATH %s slack %.2f cells %d cell_ps %.1f wire_ps %.1f slvt %d lvt %d rvt %d other %d from %s to %s" \
    $label [get_property $path slack] $cells $cell_delay $wire_delay \
    [dict get $mix SLVT] [dict get $mix LVT] [dict get $mix RVT] [dict get $mix other] $startpoint $endpoint]
  incr count
}
close $channel
puts "class_paths: done, $count paths"
