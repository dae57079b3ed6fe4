# Port slacks

# Write the worst setup and hold slack (ps) of every data port, one row a bit:
# port, side, setup slack, hold slack, with - where no path is timed. The block
# session and the model session both call it, so that their rows compare.
# The slack is the port's own, which is the worst of its paths and some 30
# times faster to get than the paths. An input of the list split, which has
# an input delay against each clock, also gets a row PORT@CLOCK for each
# clock, from its paths to that clock's registers, since its model has an arc
# to each clock. Call settle_port_slacks first.
proc write_port_slacks {path {split {}}} {
  set clocks {core_clk fabric_clk}
  set sink [open $path w]
  foreach {side ports} [list input [all_inputs] output [all_outputs]] {
    foreach port [lsort [lmap object $ports {get_full_name $object}]] {
      if {$port in $clocks} {
        continue
      }
      set row [list $port $side]
      foreach property {slack_max slack_min} {
        lappend row [slack_text [get_property [get_ports $port] $property]]
      }
      puts $sink [join $row "\t"]
      if {$side eq "input" && $port in $split} {
        foreach clock $clocks {
          set row [list $port@$clock $side]
          foreach kind {max min} {
            set slacks [lmap end [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] \
              -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {get_property $end slack}]
            lappend row [expr {[llength $slacks] ? [slack_text [tcl::mathfunc::min {*}$slacks]] : "-"}]
          }
          puts $sink [join $row "\t"]
        }
      }
    }
  }
  close $sink
}

proc slack_text {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.3f $slack] : "-"}]
}

# The inputs that a budget file gives an input delay against a second clock
proc split_ports {sdc_path} {
  set source [open $sdc_path]
  set text [read $source]
  close $source
  set ports {}
  foreach {line objects} [regexp -all -inline -line {^set_input_delay .* -add_delay (.+)$} $text] {
    foreach object [uplevel #0 [list subst $objects]] {
      lappend ports [get_full_name $object]
    }
  }
  return [lsort -unique $ports]
}

# Write the transition (ps) at every input, clocks included, one row a bit:
# port, rise, fall. The model session writes it for the calibration's index.
proc write_port_slews {path} {
  set sink [open $path w]
  foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
    set row [list $port]
    foreach property {slew_max_rise slew_max_fall} {
      lappend row [format %.3f [get_property [get_ports $port] $property]]
    }
    puts $sink [join $row "\t"]
  }
  close $sink
}

# Time once, then set every input's transition again. On the first search
# OpenSTA gives an input that reaches no check a slack (0 on scan_en, -963.6 ps
# on ahb_htrans[0] at SS), and after any change of the inputs it gives INF.
proc settle_port_slacks {} {
  sta::worst_slack_cmd max
  set_input_transition 0 [all_inputs]
}

# Write each budget line of a mode's constraints with its port bits: heading,
# side, clock, budget (ps) and the bits, for the model against block table
proc write_budget_lines {sdc_path path} {
  set source [open $sdc_path]
  set text [read $source]
  close $source
  set sink [open $path w]
  set heading ""
  set blank 1
  set lines 0
  foreach line [split $text "\n"] {
    if {$blank && [regexp {^# (.+)$} $line -> words]} {
      set heading $words
    }
    set blank [expr {$line eq ""}]
    if {![regexp {^set_(input|output)_delay \{\*\}\$(\w+) -max (\S+) (?:-add_delay )?(.+)$} $line -> side variable budget objects]} {
      continue
    }
    set ports [uplevel #0 [list subst $objects]]
    set clock [lindex [set ::$variable] 1]
    set names [join [lsort [lmap object $ports {get_full_name $object}]] " "]
    puts $sink [join [list $heading $side $clock $budget $names] "\t"]
    incr lines
  }
  close $sink
  if {$lines == 0} {
    error "no budget lines in $sdc_path"
  }
}
