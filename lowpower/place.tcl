# ============================================================================
# place.tcl : spare clusters, then the revision tie pairs
# ============================================================================

source [file dirname [file normalize [info script]]]/insert.tcl

# Revision tie pairs
# The unused tie of each bit has no net, so placement leaves it anywhere. It
# is put against its bit's tie, and detailed placement legalizes both.
set block [ord::get_db_block]
set pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "ring.revision.bits*.other_tie" $name]} {
    continue
  }
  set partner [$block findInst [string range $name 0 end-9]value_tie]
  if {$partner eq "NULL"} {
    utl::error FLW 932 "place: no tie beside $name"
  }
  lassign [$partner getLocation] x y
  $inst setLocation [expr {$x + [[$partner getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  incr pairs
}
if {$pairs != 32} {
  utl::error FLW 933 "place: $pairs revision tie pairs placed, expected 32"
}
puts "place: $pairs revision tie pairs placed"
