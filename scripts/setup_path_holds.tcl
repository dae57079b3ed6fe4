# Hold cells on the worst setup paths

# Times a layout at SS in one mode and lists the hold cells (hold<N>, from the
# resizer's hold repair) on the worst setup paths, one path an endpoint. A hold
# cell whose output reaches more than one endpoint sits ahead of a branch point
# and delays every path behind it, long ones too, so the script fails on any
# such cell on those paths. SETUP_PATHS sets the count (100), SETUP_SPEF the
# extraction to read (without it, wires are estimated from placement).
set db_file $::env(HOLD_DB)
set mode [expr {[info exists ::env(SETUP_MODE)] ? $::env(SETUP_MODE) : "func"}]
set count [expr {[info exists ::env(SETUP_PATHS)] ? $::env(SETUP_PATHS) : 100}]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the slow corner and the layout
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_LVT_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
foreach memory {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $library_dir/$memory.lib
}
read_db $db_file
puts "Setup path holds: $db_file at SS, $mode, $count paths"
if {[info exists ::env(SETUP_SPEF)]} {
  read_spef $::env(SETUP_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Time from the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Endpoints that an output pin reaches through logic, counted up to a limit
proc reached_endpoints {iterm limit} {
  set found 0
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] && $found < $limit} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr found
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr found
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Walk the worst paths
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $count} {
  puts "Setup path holds: FAIL, [llength $paths] paths found, $count asked"
  exit 1
}
set shared {}
set on_paths {}
set rank 0
foreach path $paths {
  incr rank
  set slack [get_property $path slack]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set reached [reached_endpoints [sta::sta_to_db_pin $pin] 1000]
    lappend cells "[$inst getName] ([[$inst getMaster] getName], $reached endpoints)"
    dict set on_paths [$inst getName] 1
    if {$reached > 1} {
      dict set shared [$inst getName] $reached
    }
  }
  if {$rank <= 10} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "Setup path holds: %3d %7.1f ps %s -> %s, hold cells: %s" $rank $slack $start $end \
      [expr {[llength $cells] ? [join $cells ", "] : "none"}]]
  }
}
puts "Setup path holds: [dict size $on_paths] hold cells on the $count worst paths, [dict size $shared] of them reaching more than one endpoint"
if {[dict size $shared]} {
  dict for {name reached} $shared {
    puts "Setup path holds: $name reaches $reached endpoints"
  }
  puts "Setup path holds: FAIL"
  exit 1
}
puts "Setup path holds: PASS"
