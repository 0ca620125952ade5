# ============================================================================
# cts_prepare.tcl : take the memory clock gates off before the tree
# ============================================================================

# Each register file port is clocked through a clock gate of its own. The
# tree builder would give those gates a tree of their own, clocked well
# ahead of the flops, so their clock pins are taken off here and hung on the
# register tree afterwards, as the ungated memories are in release 1.3.
set block [ord::get_db_block]
set ::memory_gates {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set gated_net [[$inst findITerm $pin] getNet]
    set gate      ""
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 930 "cts: [$inst getName]/$pin is not driven by a clock gate"
    }
    # The gate's own delay adds to the tree's, so it takes its SLVT twin,
    # which has the same footprint and pins, before the tap is chosen
    regexp {^(ICG\w+)_ASAP7_75t_(L|R|SL)$} [[$gate getMaster] getName] -> cell flavour
    $gate swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]

    set clock_pin [$gate findITerm CLK]
    set net       [$clock_pin getNet]
    lappend ::memory_gates [list [$inst getName] $pin [$gate getName] [$net getName]]
    $clock_pin disconnect
  }
}
puts "cts: [llength $::memory_gates] memory clock gates taken off the tree"
