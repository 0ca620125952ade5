# ============================================================================
# write_views.tcl : hand-off views of the routed block
# ============================================================================
# Environment: VIEWS_DB (routed .odb), VIEWS_DIR, VIEWS_STEP (def, layout
# or timing), and for timing VIEWS_CORNER, VIEWS_LIBS, VIEWS_SDC, VIEWS_SPEF.

set top   spmv_engine
set out   $::env(VIEWS_DIR)
set step  $::env(VIEWS_STEP)

# ============================================================================
# Routed DEF for sign-off
# ============================================================================

if {$step eq "def"} {
  read_db $::env(VIEWS_DB)
  write_def $out/final.def
  exit
}

# ============================================================================
# Layout views: abstract, netlist, parasitics, pin order
# ============================================================================

if {$step eq "layout"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]

  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$top.v

  # Parasitics
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$top.spef

  # Pin order
  # Each port with its edge and place, in order along the edge: west to
  # east on the south and north edges, south to north on the others.
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
      west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
    set edge  [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set along [expr {$edge in {south north} ? $x : $y}]
    lappend rows [list $edge $along [$bterm getName] $x $y]
  }
  set units [$block getDefUnits]
  set pins [open $out/$top.pins w]
  puts $pins "# pin order of $top, written from the routed layout: edge, port, x and y in um"
  foreach edge {south north west east} {
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge along name x y
      puts $pins [format "%-6s %-22s %9.3f %9.3f" $edge $name \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
  close $pins
  exit
}

# ============================================================================
# Timing view of one corner
# ============================================================================

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name ${top}_$::env(VIEWS_CORNER) $out/${top}_$::env(VIEWS_CORNER).lib
