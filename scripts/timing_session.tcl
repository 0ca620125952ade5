# ============================================================================
# timing_session.tcl : load a layout or netlist for timing reports
# ============================================================================

proc session_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_session: $name is not set"
  }
  return $::env($name)
}

proc session_file {path} {
  if {![file isfile $path]} {
    error "timing_session: missing file $path"
  }
  return $path
}

set design_file [session_file [session_setting TIMING_DESIGN]]
set parasitics  [session_setting TIMING_PARASITICS]
set sdc_file    [session_file [session_setting TIMING_SDC]]
set corner      [session_setting TIMING_CORNER]
set tree_built  [session_setting TIMING_TREE]
set platform    $::env(FLOW_HOME)/platforms/asap7

if {$corner ni {SS FF}} {
  error "timing_session: TIMING_CORNER is $corner, expected SS or FF"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The releases the platform itself reads
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_211120.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz
                 INVBUF_%s_220122.lib.gz SEQ_%s_220123.lib} {
    set name [format $group "${flavour}_${corner}_nldm"]
    read_liberty [session_file $platform/lib/NLDM/asap7sc7p5t_$name]
  }
}
read_liberty [session_file $platform/lib/NLDM/fakeregfile_128x64.lib]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

switch -glob -- $design_file {
  *.odb {
    read_db $design_file
  }
  *.def {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_def $design_file
  }
  *.v {
    read_verilog $design_file
    link_design spmv_engine
  }
  default {
    error "timing_session: $design_file is neither .odb, .def nor .v"
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

proc load_parasitics {parasitics platform} {
  switch -- $parasitics {
    none {
      puts "timing_session: no parasitics, wires count as ideal"
    }
    placement {
      set ::env(PLATFORM_DIR) $platform
      source flow/parasitics.tcl
      estimate_parasitics -placement
    }
    global_route {
      set ::env(PLATFORM_DIR) $platform
      source flow/parasitics.tcl
      estimate_parasitics -global_routing
    }
    default {
      read_spef [session_file $parasitics]
    }
  }
}

# The SDC sets port budgets from the mean clock arrival, which needs the
# parasitics first. Its loads then need the SPEF read again.
load_parasitics $parasitics $platform
set ::clock_tree_built $tree_built
read_sdc $sdc_file

# Clocks propagate through a built tree. Before the tree, a placed design's
# clock net is one unbuffered net, so its clocks stay ideal.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$parasitics ni {none placement global_route}} {
  load_parasitics $parasitics $platform
}

puts "timing_session: [file tail $design_file] at $corner, parasitics $parasitics, clock tree $tree_built"
