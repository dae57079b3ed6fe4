# Constraint check for one mode

# Database and mode from CHECK_DB and MODE (func or shift)
set mode $::env(MODE)
set sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
if {![file exists $::env(CHECK_DB)] || ![file exists $sdc]} {
  puts "FAIL: missing $::env(CHECK_DB) or $sdc"
  exit 1
}

# Slow corner views of the flavours in use, and the memories
utl::suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach memory {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$memory.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Read the constraints, and fail on any message, such as a name that matches nothing
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set failures 0
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "FAIL: $line"
    incr failures
  }
}

# Registers behind a clock gate
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        dict set gated [string map {\\ {}} [$load getName]] 1
      }
    }
  }
}

# Run check_setup and fail on what it lists. In shift mode OpenSTA passes no clock
# edge through a clock gate whose test enable is held at 1, so pins behind a gate
# or fed from one are listed there but not counted.
proc behind_gate {name} {
  global gated
  if {[string match */* $name]} {
    if {[dict exists $gated [file dirname $name]]} {
      return 1
    }
    set sink [get_pins $name]
  } else {
    set sink [get_ports $name]
  }
  foreach start [get_fanin -to $sink -startpoints_only -only_cells -flat] {
    if {[dict exists $gated [get_full_name $start]]} {
      return 1
    }
  }
  return 0
}
utl::redirectStringBegin
check_setup -verbose
set report [utl::redirectStringEnd]
set excused 0
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (is|are) } $line]} {
    puts $line
    continue
  }
  if {$mode eq "shift" && [regexp {^\S+$} $line] && [behind_gate $line]} {
    incr excused
    continue
  }
  puts "FAIL: $line"
  incr failures
}
if {$excused} {
  puts "note: $excused pins behind clock gates are untimed by OpenSTA in shift mode"
}

if {$failures} {
  puts "check_constraints $mode: $failures failures"
  exit 1
}
puts "check_constraints $mode: clean"
