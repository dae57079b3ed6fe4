# Clock tree insertion delay and skew

# Report what cannot be read, and stop
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Take a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the settings
set db [setting CLOCK_DB ""]
if {$db eq "" || ![file exists $db]} {
  fail "no database to measure (CLOCK_DB '$db')"
}
set corner [setting CLOCK_CORNER SS]
if {$corner ni {SS TT FF}} {
  fail "corner '$corner' is none of SS, TT and FF"
}
set project [setting PROJECT_DIR [file dirname [file dirname [file normalize [info script]]]]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set modes [setting CLOCK_MODES {func shift}]
foreach mode $modes {
  if {![file exists $project/constraints/$mode.sdc]} {
    fail "no constraints for mode $mode ($project/constraints/$mode.sdc)"
  }
}
set max_skew [setting CLOCK_MAX_SKEW_PS ""]
set max_latency [setting CLOCK_MAX_LATENCY_PS ""]
foreach {name value} [list CLOCK_MAX_SKEW_PS $max_skew CLOCK_MAX_LATENCY_PS $max_latency] {
  if {$value ne "" && ![string is double -strict $value]} {
    fail "$name '$value' is not a number"
  }
}
set tag [file tail [file dirname $db]]_[file rootname [file tail $db]]
set work [setting CLOCK_DIR $project/build/clock_tree/$tag]
file mkdir $work
puts "clock_tree: $db at $corner, modes $modes"

# Read the layout
if {[catch {read_db $db} message]} {
  fail "could not read $db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  fail "$db holds no placed block"
}

# Check that every buffer and gate below the clock ports drives a load. The
# tree builder's dummy loads (clkload*) are left with no output net on purpose.
set clock_cells 0
set dummies 0
set unloaded {}
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    lappend frontier [$bterm getNet]
  }
}
if {![llength $frontier]} {
  fail "no input port drives a clock net in $db"
}
set seen {}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {$output eq "NULL"} {
      fail "no output pin found on clock cell [$inst getName] ($master)"
    }
    set out_net [$output getNet]
    if {$out_net eq "NULL" && [string match clkload* [$inst getName]]} {
      incr dummies
      continue
    }
    incr clock_cells
    set loads 0
    if {$out_net ne "NULL"} {
      foreach load [$out_net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$out_net getBTerms]]
      lappend frontier $out_net
    }
    if {!$loads} {
      lappend unloaded "[$inst getName] ($master)"
    }
  }
}
if {[llength $unloaded]} {
  fail "[llength $unloaded] of the clock buffers and gates drive no load, such as [lindex $unloaded 0]"
}
puts "clock_tree: all $clock_cells clock buffers and gates drive a load ($dummies dummy loads of the tree builder)"

# Read the corner's Liberty for the flavours in use, and the memories
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set flavours {}
set memories {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    dict set flavours [dict get {L LVT R RVT SL SLVT} $suffix] 1
  } elseif {[[$inst getMaster] isBlock]} {
    dict set memories $name 1
  }
}
set libraries {}
foreach vt [dict keys $flavours] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # Take the oldest of several releases, which is the one the platform names
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      fail "no $group $vt Liberty at $corner under $lib_dir"
    }
    lappend libraries [lindex $files 0]
  }
}
foreach memory [dict keys $memories] {
  if {![file exists $lib_dir/$memory.lib]} {
    fail "no Liberty for the memory $memory"
  }
  lappend libraries $lib_dir/$memory.lib
}
utl::suppress_message STA 1212
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "could not read $library: $message"
  }
}
puts "clock_tree: read [llength $libraries] Liberty files ([join [dict keys $flavours]] at $corner, [dict size $memories] memories)"

# Extract the routed wires with the kit's rules
set rules $flow_home/platforms/asap7/rcx_patterns.rules
if {![file exists $rules]} {
  fail "no extraction rules at $rules"
}
set spef $work/$corner.spef
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  fail "extraction failed: $message"
}
write_spef $spef
if {[catch {read_spef $spef} message]} {
  fail "could not read the extracted parasitics: $message"
}
file delete $spef
puts "clock_tree: parasitics extracted and read"

# Find the clock pins of the registers and memories
source $project/flow/clock_nets.tcl
set sinks [all_registers -clock_pins]
set expected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
    incr expected
  }
}
if {![llength $sinks]} {
  fail "no register or memory clock pins found"
}
if {[llength $sinks] != $expected} {
  fail "[llength $sinks] clock pins found for $expected registers and memories"
}

# Group a sink by what lies between it and the clock port. The port registers
# are those that flow/port_registers.tcl finds, outside any clock gate.
source $project/flow/port_registers.tcl
set port_set [port_registers]
proc sink_group {iterm} {
  global clock_nets port_set
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    dict set clock_nets [$net getName] $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  dict set clock_nets [$net getName] $net
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return memory
  }
  if {$gated} {
    return gated
  }
  return [expr {[dict exists $port_set [[$iterm getInst] getName]] ? "port" : "ungated"}]
}

set clock_nets {}
set groups {}
set lost {}
foreach pin $sinks {
  set group [sink_group [sta::sta_to_db_pin $pin]]
  if {$group eq ""} {
    lappend lost [get_full_name $pin]
  }
  dict set groups $pin $group
}
if {[llength $lost]} {
  fail "[llength $lost] clock pins trace back to no clock port through buffers and gates, such as [lindex $lost 0]"
}

# Check the clock nets for routing and parasitics
set open_nets {}
set drivers {}
dict for {name net} $clock_nets {
  if {[$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    dict set drivers [string map {\\ {}} [[$driver getInst] getName]/[[$driver getMTerm] getName]] 1
  } else {
    dict set drivers [[lindex [$net getBTerms] 0] getName] 1
  }
}
if {[llength $open_nets]} {
  fail "[llength $open_nets] clock nets have no routing to extract, such as [lindex $open_nets 0]"
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "could not read the parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name] && [dict exists $drivers [string map {\\ {}} $name]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] clock nets carry no parasitics, such as the one driven by [lindex $bare 0]"
}
puts "clock_tree: [llength $sinks] clock pins on [dict size $clock_nets] routed and extracted clock nets"

# Summarize a list of arrivals
proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list [llength $values] $low $high [expr {$total / [llength $values]}] [expr {$high - $low}]]
}

# Measure each mode
set ::clock_tree_built 1
set rows {}
foreach mode $modes {
  puts "clock_tree: $mode mode"
  if {[catch {source $project/constraints/$mode.sdc} message]} {
    fail "could not read constraints/$mode.sdc: $message"
  }
  set_propagated_clock [all_clocks]

  # Drop the derates, and take the late arrival as each pin's insertion delay
  unset_timing_derate

  # Collect the rising edge arrival at each clock pin
  set arrivals {}
  set earliest {}
  set latest {}
  set unclocked {}
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set group [dict get $groups $pin]
    dict lappend arrivals [list $clock $group] $arrival
    if {$group eq "memory"} {
      continue
    }
    if {![dict exists $earliest $clock] || $arrival < [lindex [dict get $earliest $clock] 0]} {
      dict set earliest $clock [list $arrival [get_full_name $pin] $group]
    }
    if {![dict exists $latest $clock] || $arrival > [lindex [dict get $latest $clock] 0]} {
      dict set latest $clock [list $arrival [get_full_name $pin] $group]
    }
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins have no single clock arrival in $mode mode, such as [lindex $unclocked 0]"
  }

  # Print a table for each clock
  foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
    set period [get_property [get_clocks $clock] period]
    puts [format "\n%s, %s mode at %s, period %g ps, insertion delay in ps" $clock $mode $corner $period]
    puts [format "%-10s %6s %8s %8s %8s %8s" group sinks min max mean skew]
    set all {}
    set registers {}
    set table {}
    foreach group {port gated ungated memory} {
      if {![dict exists $arrivals [list $clock $group]]} {
        continue
      }
      set values [dict get $arrivals [list $clock $group]]
      lappend table [list $group {*}[summary $values]]
      lappend all {*}$values
      if {$group ne "memory"} {
        lappend registers {*}$values
      }
    }
    if {[llength $registers]} {
      lappend table [list registers {*}[summary $registers]]
    }
    lappend table [list all {*}[summary $all]]
    foreach row $table {
      puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
      lappend rows [list $mode $clock {*}$row]
    }
    foreach {label ends} [list earliest $earliest latest $latest] {
      if {[dict exists $ends $clock]} {
        lassign [dict get $ends $clock] arrival name group
        puts [format "%s register %s (%s) at %.1f" $label $name $group $arrival]
      }
    }
  }
  puts ""
}

# Write the figures
set csv $work/$corner.csv
set file [open $csv w]
puts $file "corner,mode,clock,group,sinks,min_ps,max_ps,mean_ps,skew_ps"
foreach row $rows {
  puts $file [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" $corner {*}$row]
}
close $file
puts "clock_tree: wrote $csv"

# Hold the registers' skew and every insertion delay to the limits given
set failures 0
foreach row $rows {
  lassign $row mode clock group count low high mean skew
  if {$max_skew ne "" && $group eq "registers" && $skew > $max_skew} {
    puts [format "FAIL: %s register skew %.1f ps in %s mode is over CLOCK_MAX_SKEW_PS %s" $clock $skew $mode $max_skew]
    incr failures
  }
  if {$max_latency ne "" && $group eq "all" && $high > $max_latency} {
    puts [format "FAIL: %s insertion delay %.1f ps in %s mode is over CLOCK_MAX_LATENCY_PS %s" $clock $high $mode $max_latency]
    incr failures
  }
}
if {$failures} {
  puts "clock_tree: $failures limits exceeded at $corner"
  exit 1
}
if {$max_skew eq "" && $max_latency eq ""} {
  puts "clock_tree: done at $corner, no limits given"
} else {
  puts "clock_tree: done at $corner, within the limits"
}
