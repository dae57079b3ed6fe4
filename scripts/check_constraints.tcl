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

# Run check_setup and fail on what it lists
utl::redirectStringBegin
check_setup -verbose
set report [utl::redirectStringEnd]
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (is|are) } $line]} {
    puts $line
    continue
  }
  puts "FAIL: $line"
  incr failures
}

if {$failures} {
  puts "check_constraints $mode: $failures failures"
  exit 1
}
puts "check_constraints $mode: clean"
