# ============================================================================
# clock_fix.tcl : threshold of a register file's own clock buffers
# ============================================================================

# On S1 bank 0's register file was clocked after the latest register, 2.2 ps
# at SS and 3.3 ps at FF, through its own buffer from the tree's third
# level. The buffer's SLVT twin has the same footprint and pins, so the
# swap moves no cell and no wire.
set block [ord::get_db_block]
set db    [ord::get_db]

foreach line [split [read [open [file dirname [file normalize [info script]]]/clock_fixes.txt]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line memory_name flavour
  set memory [$block findInst [string map {[ \\[ ] \\]} $memory_name]]
  if {$memory eq "NULL"} {
    utl::error FLW 920 "clock fix: no register file $memory_name"
  }
  set swapped 0
  foreach pin {rclk wclk} {
    set net    [[$memory findITerm $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF\w+)_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> cell]} {
      utl::error FLW 921 "clock fix: $memory_name/$pin has no buffer of its own"
    }
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {[[$driver getMaster] getName] ne [$master getName]} {
      puts "clock fix: [$driver getName] [[$driver getMaster] getName] to [$master getName] for $memory_name"
      $driver swapMaster $master
      incr swapped
    }
  }
  if {$swapped == 0} {
    puts "clock fix: $memory_name already on $flavour buffers"
  }
}
