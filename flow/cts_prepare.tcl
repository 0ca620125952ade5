# ============================================================================
# cts_prepare.tcl : take the memory clocks off before the tree
# ============================================================================

# The tree builder would give the memories a macro tree of their own,
# clocked well ahead of the flops, and hold repair would pay for it. Their
# clock pins are taken off here and hung on the register tree afterwards.
set block [ord::get_db_block]
set ::memory_clocks {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net ne "NULL"} {
      lappend ::memory_clocks [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::memory_clocks] memory clock pins taken off the tree"
