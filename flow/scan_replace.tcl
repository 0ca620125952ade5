# ============================================================================
# scan_replace.tcl : swap flip-flops for their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Synchronizer flops
# ----------------------------------------------------------------------------

# The netlist is flat, so a synchronizer is known by its registers: a
# level holding first_stage and data_out is a sync_2ff, one holding
# released, released_sync and reset is a reset_sync. Their flops stay
# plain and off every chain.
proc register_level {name} {
  set register [regsub {\$_[A-Z0-9_]+$} $name {}]
  set register [regsub {\[[0-9]+\]$} $register {}]
  set dot [string last . $register]
  return [list [string range $register 0 [expr {$dot - 1}]] \
               [string range $register [expr {$dot + 1}] end]]
}

set registers_at [dict create]
foreach inst [$block getInsts] {
  lassign [register_level [$inst getName]] level register
  dict lappend registers_at $level $register
}

set synchronizer_levels {}
dict for {level registers} $registers_at {
  if {"first_stage" in $registers && "data_out" in $registers} {
    lappend synchronizer_levels $level
  }
  if {"released_sync" in $registers && "reset" in $registers} {
    lappend synchronizer_levels $level
  }
}
set ::synchronizer_levels $synchronizer_levels

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
set kept        {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name        [$inst getName]
  if {[lindex [register_level $name] 0] in $synchronizer_levels} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    if {[string match DFF* $master_name] || [string match ASYNC* $master_name]} {
      lappend kept "$name ($master_name)"
    }
    continue
  }
  if {$edge eq "L"} {
    lappend kept "$name ($master_name)"
    continue
  }

  # SDFHx1 to x4 all drive QN only, as the plain flops do
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  set location    [$inst getLocation]
  set nets        {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $synchronizer_levels] synchronizers left plain"
foreach entry $kept {
  puts "scan: left plain $entry"
}

# Constraints that named the old flops went with them, so read them again
read_sdc $::env(FLOW_SDC_SOURCE)
