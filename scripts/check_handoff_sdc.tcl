# ============================================================================
# check_handoff_sdc.tcl : hand-off SDCs load alone and time as the project's
# ============================================================================

set top      spmv_engine
set platform $::env(FLOW_HOME)/platforms/asap7

# {direction side clock budget ports} of every port delay that counts from a
# reference register, and {clock {pin early late}} of those registers
proc referenced_delays {file} {
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+?)\}\] (\[get_ports \{.+\}\])$}
  set channel [open $file]
  set delays {}
  set references {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp $pattern $line -> direction budget clock side pin ports]} {
      error "port delay without a reference register: $line"
    }
    lappend delays [list $direction $side $clock $budget $ports]
    if {![dict exists $references $clock]} {
      with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin"
      }
      dict set references $clock [list $pin $early $late]
    }
  }
  close $channel
  return [list $delays $references]
}

# Worst slack of the paths that the arguments select
proc worst_path_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side path for $args"
  }
  return $worst
}

proc slack_figures {label} {
  puts "FIGURE $label setup_all [worst_slack -max]"
  puts "FIGURE $label hold_all [worst_slack -min]"
  puts "FIGURE $label setup_inputs [worst_path_slack max -from [all_inputs -no_clocks]]"
  puts "FIGURE $label hold_inputs [worst_path_slack min -from [all_inputs -no_clocks]]"
  puts "FIGURE $label setup_outputs [worst_path_slack max -to [all_outputs]]"
  puts "FIGURE $label hold_outputs [worst_path_slack min -to [all_outputs]]"
}

# ============================================================================
# Timing session: the kit, the hand-off netlist and its SPEF
# ============================================================================

if {[info exists ::env(HANDOFF_SESSION)]} {
  set corner $::env(HANDOFF_CORNER)
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_211120.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz INVBUF_%s_220122.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}_${corner}_nldm]
    }
    read_liberty $::env(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_verilog $::env(VIEWS_NETLIST)
  link_design $top
  read_spef $::env(VIEWS_SPEF)

  # Every message from here on counts
  puts "check: constraints follow"
  if {$::env(HANDOFF_SESSION) eq "handoff"} {
    read_sdc $::env(HANDOFF_SDC)
    slack_figures handoff
    exit
  }

  # The project's constraints as the timer writes them out, with the
  # hand-off file's reference registers where they differ
  if {$::env(HANDOFF_SESSION) eq "same"} {
    source /opt/signoff/sdc.tcl
    read_sdc $::env(HANDOFF_SDC)
    slack_figures project
    set written $::env(HANDOFF_SDC)
    lassign [referenced_delays $written] delays references
    foreach delay $delays {
      puts "DELAY [join $delay { }]"
    }
    dict for {clock reference} $references {
      puts "REFERENCE $clock $reference [mean_clock_arrival $clock]"
    }
    exit
  }

  # The project's constraints, as sign-off reads them
  set ::clock_tree_built 1
  read_sdc constraints/$::env(HANDOFF_MODE)$::env(VIEWS_SDC_SUFFIX).sdc
  read_spef $::env(VIEWS_SPEF)
  slack_figures project

  set written $::env(HANDOFF_LIB_DIR)/project.sdc
  write_sdc -digits 6 $written

  # Two registers can lie within a hair of the mean arrival, and the timer
  # that wrote the hand-off file may then have taken the other one
  set channel [open $written]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] -(?:min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]
        && [dict exists $::env(HANDOFF_REFERENCES) $clock]} {
      set named [string map {[ \\[ ] \\]} [dict get $::env(HANDOFF_REFERENCES) $clock]]
      set line [string map [list "\[get_pins {$pin}\]" "\[get_pins {$named}\]"] $line]
    }
    lappend lines $line
  }
  close $channel
  set same [join $lines \n]
  set channel [open $::env(HANDOFF_LIB_DIR)/project_same.sdc w]
  puts -nonewline $channel $same
  close $channel
  lassign [referenced_delays $written] delays references
  foreach delay $delays {
    puts "DELAY [join $delay { }]"
  }
  dict for {clock reference} $references {
    puts "REFERENCE $clock $reference [mean_clock_arrival $clock]"
  }
  exit
}

# ============================================================================
# Checks of each hand-off SDC
# ============================================================================

set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $text"
  } else {
    incr ::failed
    puts "FAIL $text"
  }
}

# Output of one session in OpenSTA, the timer that sign-off uses, whatever
# runs this script. The router's timer takes a reference register's arrival
# from the other side for output delays. A crash, a time-out or, with the
# hand-off file, a message after the constraints start fails.
proc run_session {role mode corner sdc} {
  set ::env(HANDOFF_SESSION) $role
  set ::env(HANDOFF_MODE)    $mode
  set ::env(HANDOFF_CORNER)  $corner
  set ::env(HANDOFF_SDC)     $sdc
  set status [catch {
    exec timeout $::env(CHECK_TIMEOUT_S) sta -no_init -exit \
      -threads $::env(CHECK_THREADS) [info script] 2>@1
  } output]
  unset ::env(HANDOFF_SESSION)
  set label "$mode $corner, $role constraints"
  set messages {}
  set counting 0
  foreach line [split $output \n] {
    if {$line eq "check: constraints follow"} {
      set counting 1
    } elseif {$counting && [regexp -nocase {warning|error|STA-[0-9]+} $line]} {
      lappend messages $line
    }
  }
  verdict [expr {!$status && $counting}] "$label: session ran"
  if {$role eq "handoff"} {
    verdict [expr {![llength $messages]}] "$label: no warning or error"
  } elseif {[llength $messages]} {
    puts "  $label: [llength $messages] messages, which sign-off judges"
  }
  foreach line [lsort -unique [lrange $messages 0 9]] {
    puts "  $line"
  }
  if {$status} {
    puts [join [lrange [split $output \n] end-9 end] \n]
  }
  return $output
}

proc figures {output} {
  set found {}
  foreach line [split $output \n] {
    if {[regexp {^FIGURE (\S+) (\S+) (\S+)$} $line -> label name value]} {
      dict set found $label $name $value
    }
  }
  return $found
}

# {direction side clock ports} to value, from the hand-off file's text
proc plain_delays {text} {
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay (\[get_ports \{.+\}\])$}
  set delays {}
  foreach line [split $text \n] {
    if {[regexp $pattern $line -> direction value clock side ports]} {
      dict set delays [list $direction $side $clock $ports] $value
    }
  }
  return $delays
}

set modes   [expr {[info exists ::env(VIEWS_MODES)] ? $::env(VIEWS_MODES) : "func shift"}]
set corners [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : "SS FF"}]
foreach name {CHECK_TIMEOUT_S CHECK_THREADS} value {900 2} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# Clock gates
# The kit's clock gates time CLK to GCLK only when ENA or SE is high, which
# OpenSTA reads as no clock at all once scan_en holds SE at 1. Run-time
# copies without that condition time the gated registers in shift, as
# sign-off does.
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_handoff_[pid]]
file mkdir $work
set ::env(HANDOFF_LIB_DIR) $work
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set channel [open $platform/lib/NLDM/$name]
    set liberty [read $channel]
    close $channel
    set channel [open $work/$name w]
    puts -nonewline $channel [string map {{when : "(ENA) + (!ENA * SE)";} {}} $liberty]
    close $channel
  }
}

foreach mode $modes {
  foreach corner $corners {
    set sdc $::env(VIEWS_DIR)/${top}_${mode}_${corner}.sdc
    if {![file isfile $sdc]} {
      verdict 0 "$mode $corner: $sdc exists"
      continue
    }
    set channel [open $sdc]
    set text [read $channel]
    close $channel

    # Stand-alone text
    verdict [expr {![regexp -line {^\s*(source|read_sdc|include)\s} $text]}] "$mode $corner: reads no other file"
    verdict [expr {![regexp {reference_pin|at_mean_arrival|clock_tree_built} $text]}] "$mode $corner: no reference register or helper"
    verdict [expr {![regexp {[\s\{\["]/[A-Za-z]} $text]}] "$mode $corner: no absolute path"

    # Reference registers that the hand-off file names in its header
    set named {}
    foreach line [split $text \n] {
      if {[regexp {^#   (\S+)\s+(\S+/CLK)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+$} $line -> clock pin]} {
        lappend named $clock $pin
      }
    }
    verdict [expr {[llength $named] > 0}] "$mode $corner: header names the reference registers"
    set ::env(HANDOFF_REFERENCES) $named

    set handoff [figures [run_session handoff $mode $corner $sdc]]
    set output  [run_session project $mode $corner $sdc]

    # Where the project's session took other reference registers, the
    # comparison runs on its constraints with the hand-off file's
    set differ 0
    foreach line [split $output \n] {
      if {[regexp {^REFERENCE (\S+) (\S+) } $line -> clock pin] && [dict exists $named $clock]
          && [dict get $named $clock] ne [string map {\\ {} \{ {} \} {}} $pin]} {
        puts "  $mode $corner: $clock reference $pin here, [dict get $named $clock] in the hand-off file"
        set differ 1
      }
    }
    if {$differ} {
      set output [run_session same $mode $corner $::env(HANDOFF_LIB_DIR)/project_same.sdc]
    }
    set project [figures $output]

    # Slack against the project's constraints, within 1 ps
    foreach name {setup_all hold_all setup_inputs hold_inputs setup_outputs hold_outputs} {
      if {![dict exists $handoff handoff $name] || ![dict exists $project project $name]} {
        verdict 0 "$mode $corner: $name slack reported"
        continue
      }
      set ours   [dict get $handoff handoff $name]
      set theirs [dict get $project project $name]
      verdict [expr {abs($ours - $theirs) <= 1.0}] \
        [format "%s %s: %s slack %.3f ps, project's %.3f ps" $mode $corner $name $ours $theirs]
    }

    # Budgets: each plain delay is the project's budget moved by the
    # reference register's arrival, whose early and late lie around the mean
    set references {}
    foreach line [split $output \n] {
      if {[regexp {^REFERENCE (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock pin early late mean]} {
        dict set references $clock [list $early $late $mean]
      }
    }
    set expected {}
    foreach line [split $output \n] {
      if {![regexp {^DELAY (input|output) (min|max) (\S+) (\S+) (.+)$} $line -> direction side clock budget ports]} continue
      lassign [dict get $references $clock] early late
      set arrival [expr {$side eq "max" ? $late : $early}]
      set value [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
      dict set expected [list $direction $side $clock $ports] $value
    }
    set written [plain_delays $text]
    set wrong {}
    set largest 0.0
    dict for {key value} $expected {
      if {![dict exists $written $key]} {
        lappend wrong $key
        continue
      }
      set gap [expr {abs([dict get $written $key] - $value)}]
      set largest [expr {max($largest, $gap)}]
      if {$gap > 1.0} {
        lappend wrong $key
      }
    }
    dict for {key value} $written {
      if {![dict exists $expected $key]} {
        lappend wrong $key
      }
    }
    verdict [expr {[dict size $expected] && ![llength $wrong]}] [format \
      "%s %s: %d port delays are the budgets moved by the reference arrival, within %.3f ps" \
      $mode $corner [dict size $written] $largest]
    foreach key [lrange $wrong 0 4] {
      puts "  differs or missing: $key"
    }
    dict for {clock times} $references {
      lassign $times early late mean
      verdict [expr {$early <= $mean && $mean <= $late && abs(($early + $late) / 2 - $mean) <= 1.0}] \
        [format "%s %s: %s reference early %.3f, late %.3f, mean of registers %.3f ps" \
          $mode $corner $clock $early $late $mean]
    }
  }
}

file delete -force $work
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
