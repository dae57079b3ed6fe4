# Port slacks

# Write the worst setup and hold slack (ps) of every data port, one row a bit:
# port, side, setup slack, hold slack, with - where no path is timed. The block
# session and the model session both call it, so that their rows compare.
proc write_port_slacks {path} {
  set clocks {core_clk fabric_clk}
  set sink [open $path w]
  foreach {side option ports} [list input -from [all_inputs] output -to [all_outputs]] {
    foreach port [lsort [lmap object $ports {get_full_name $object}]] {
      if {$port in $clocks} {
        continue
      }
      set row [list $port $side]
      foreach path_delay {max min} {
        set worst -
        foreach end [sta::find_timing_paths $option [get_ports $port] -path_delay $path_delay \
          -group_path_count 1 -endpoint_path_count 1] {
          set slack [expr {[$end slack] * 1e12}]
          if {$worst eq "-" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend row [expr {$worst eq "-" ? "-" : [format %.3f $worst]}]
      }
      puts $sink [join $row "\t"]
    }
  }
  close $sink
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
    if {![regexp {^set_(input|output)_delay \{\*\}\$(\w+) -max (\S+) (.+)$} $line -> side variable budget objects]} {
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
