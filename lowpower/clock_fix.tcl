# ============================================================================
# clock_fix.tcl : thresholds of the memory clock gates and buffers
# ============================================================================

# The gated memory clocks are hung on the tree by an estimate before
# routing. On the routed layout each register file's two gates and their
# buffers take the threshold twins listed in clock_fixes.txt, chosen from
# the arrivals at SS and FF. A twin has the same footprint and pins, so the
# swap moves no cell and no wire.
set block [ord::get_db_block]
set db    [ord::get_db]

proc twin {inst flavour} {
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> cell]} {
    utl::error FLW 941 "clock fix: [$inst getName] has no threshold twin"
  }
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
  if {[[$inst getMaster] getName] ne [$master getName]} {
    puts "clock fix: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
  }
}

# A derivative in another outline names its own choice in MEMORY_CLOCK_FIXES
set fixes [file dirname [file normalize [info script]]]/clock_fixes.txt
if {[info exists ::env(MEMORY_CLOCK_FIXES)]} {
  set fixes $::env(MEMORY_CLOCK_FIXES)
}

foreach line [split [read [open $fixes]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line memory_name gate_flavour buffer_flavour
  set base [string range $memory_name 0 end-6]
  foreach port {read write} {
    set gate [$block findInst [string map {[ \\[ ] \\]} $base.${port}_gate.latch_gate]]
    if {$gate eq "NULL"} {
      utl::error FLW 942 "clock fix: no $port gate for $memory_name"
    }
    set driver ""
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # A gate hung on the tree itself takes no buffer flavour ("-")
    if {$buffer_flavour eq "-"} {
      if {$driver eq "" || [string match clkbuf_memory_* [$driver getName]]} {
        utl::error FLW 946 "clock fix: the $port gate of $memory_name is listed without a buffer but has one"
      }
      twin $gate $gate_flavour
      continue
    }
    if {$driver eq "" || ![string match clkbuf_memory_* [$driver getName]]} {
      utl::error FLW 943 "clock fix: the $port gate of $memory_name has no memory clock buffer"
    }
    twin $gate $gate_flavour
    twin $driver $buffer_flavour
  }
}

# Free-running taps
# A memory gate hung below a lane's or bank's gate would lose the accesses
# made while that gate is closed, so every memory gate's clock must reach
# the clk port through buffers alone.
foreach inst [$block getInsts] {
  if {![string match "*_gate.latch_gate" [$inst getName]] || ![string match ICGx2* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 32} {incr level} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      utl::error FLW 944 "clock fix: [$inst getName] is clocked through [expr {$driver eq "" ? "no driver" : [$driver getName]}], not through buffers from clk"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$level == 32} {
    utl::error FLW 945 "clock fix: [$inst getName] is more than 32 buffers from clk"
  }
}
puts "clock fix: every memory clock gate is clocked through buffers from clk"
