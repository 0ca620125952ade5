# ============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode and corner
# ============================================================================

set top    spmv_engine
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set origin constraints/$mode$::env(VIEWS_SDC_SUFFIX).sdc
set out    $::env(VIEWS_DIR)/${top}_${mode}_${corner}.sdc

# ============================================================================
# Routed block at one corner
# ============================================================================

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The budgets count from the built tree, and the loads need the SPEF again
set ::clock_tree_built 1
read_sdc $origin
read_spef $::env(VIEWS_SPEF)

# ============================================================================
# Constraints as the timer holds them
# ============================================================================

# Drivers and loads stay, because the file reproduces sign-off's timing of
# the block, which assumes them. Only the timing models leave the drivers
# out.
set raw $out.raw
write_sdc -digits 3 $raw
set channel [open $raw]
set written [split [string trimright [read $channel]] \n]
close $channel
file delete $raw

# ============================================================================
# Port delays against the tree
# ============================================================================

# {early late} arrival of the clock's rising edge at a register clock pin
proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff_sdc: no rising $clock arrival at $pin"
  }
  return [list $early $late]
}

# Sign-off's timer adds the reference register's late arrival to a -max
# delay and its early arrival to a -min one, inputs and outputs alike, with
# no credit for shared clock path. Each delay is written with that arrival
# folded in, so that it counts from the clock pin. The router's timer takes
# the other side for output delays, so the file is checked in OpenSTA.
set delay_line {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+?)\}\] (\[get_ports \{.+\}\])$}
set body {}
set references {}
foreach line $written {
  if {[string match {#*} $line]} continue
  if {[string match {current_design *} $line]} {
    lappend body $line "set_units -time ps -capacitance fF"
    continue
  }
  if {![regexp {^set_(input|output)_delay } $line]} {
    lappend body $line
    continue
  }
  if {![regexp $delay_line $line -> command direction value clock side pin ports]} {
    error "handoff_sdc: port delay not against the built tree: $line"
  }
  if {![dict exists $references $clock]} {
    dict set references $clock [list $pin {*}[rising_arrival $clock $pin]]
  }
  lassign [dict get $references $clock] reference early late
  if {$pin ne $reference} {
    error "handoff_sdc: $clock has two reference registers, $reference and $pin"
  }
  set arrival [expr {$side eq "max" ? $late : $early}]
  set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  lappend body [format {%s %.3f -clock [get_clocks {%s}] -%s -add_delay %s} \
    $command $value $clock $side $ports]
}

# ============================================================================
# Exceptions with their reasons
# ============================================================================

# The mode file with the project files it sources, line by line
proc origin_lines {file} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^source (constraints/\S+)$} $line -> inner]} {
      lappend lines {*}[origin_lines $inner]
    } else {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

set exception_commands {
  set_case_analysis set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing set_clock_groups
}
set reasons {}
set comment {}
set collections {}
foreach line [origin_lines $origin] {
  if {[regexp {^# =+$} $line] || $line eq ""} {
    set comment {}
  } elseif {[string match {#*} $line]} {
    lappend comment $line
  } elseif {[regexp {^(\w+)} $line -> command] && $command in $exception_commands} {
    if {[llength $comment]} {
      lappend reasons "#" {*}$comment
    }
    set comment {}
    dict for {name value} $collections {
      set line [string map [list \$$name $value] $line]
    }
    lappend reasons "#   $line"
  } else {
    if {[regexp {^set (\w+) +(\[get_\w+ .*\])$} $line -> name value]} {
      dict set collections $name $value
    } elseif {[regexp {^set (\w+) +\$::env\((\w+)\)$} $line -> name variable]} {
      dict set collections $name $::env($variable)
    }
    set comment {}
  }
}

# ============================================================================
# Hand-off file
# ============================================================================

set ruler "# [string repeat = 76]"
set header [list $ruler \
  "# [file tail $out] : [file tail $origin] resolved at $corner" \
  $ruler \
  "# Generated by scripts/handoff_sdc.tcl from $origin" \
  "# and the routed layout with its parasitics at $corner. Do not edit." \
  "# Units: ps and fF, as the ASAP7 libraries." \
  "#" \
  "# Port delays count from the clock edge at the block's clock pin. Each is" \
  "# the budget plus the reference register's clock arrival, late for -max" \
  "# and early for -min as sign-off takes it, and output delays subtract it." \
  "# Inputs are driven by the buffer that sign-off assumes." \
  "#" \
  [format "#   %-9s %-52s %8s %8s %8s" Clock "Reference register" Early Late Mean]]
foreach clock [lsort [dict keys $references]] {
  lassign [dict get $references $clock] pin early late
  lappend header [format "#   %-9s %-52s %8.3f %8.3f %8.3f" \
    $clock $pin $early $late [mean_clock_arrival $clock]]
}
lappend header "" $ruler "# Exceptions" $ruler \
  "# As the mode's constraints give them, with their reasons. The same" \
  "# follow below in the timer's expanded form." {*}$reasons \
  "" $ruler "# Constraints" $ruler ""

# A committed copy must equal a rebuilt one, so nothing may name this machine
set text [join [concat $header $body] \n]\n
if {[regexp {[\s\{\["]/[A-Za-z]} $text] || [regexp -line {^source |-reference_pin|at_mean_arrival} $text]} {
  error "handoff_sdc: $out would name a file or the sign-off helper"
}
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "handoff_sdc: wrote $out"
