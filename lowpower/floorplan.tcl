# ============================================================================
# floorplan.tcl : scan flops, then keep the revision ties
# ============================================================================

source [file dirname [file normalize [info script]]]/../flow/scan_replace.tcl

# Revision ties
# Each bit of REVISION comes from a tie cell of its own, with an unused tie
# of the other value beside it. Repair must neither share, buffer nor resize
# them, or a metal revision could no longer change one bit alone.
set block [ord::get_db_block]
set kept  0
foreach inst [$block getInsts] {
  if {![string match "ring.revision.bits*_tie" [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr kept
}
if {$kept != 64} {
  utl::error FLW 931 "floorplan: $kept revision ties found, expected 64"
}
puts "floorplan: $kept revision ties kept"
