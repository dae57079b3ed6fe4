# Slack through the nets that an ECO touched

# Times a layout at one corner and mode and gives the worst setup or hold
# slack at any pin of the listed nets, so every path through a touched net
# counts. Fails under TOUCHED_LIMIT (ps). TOUCHED_NETS names the net lists.
set corner $::env(TOUCHED_CORNER)
set mode $::env(TOUCHED_MODE)
set check $::env(TOUCHED_CHECK)
set limit $::env(TOUCHED_LIMIT)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the corner's libraries and the layout
foreach file [lsort [glob $library_dir/asap7sc7p5t_*_LVT_${corner}_nldm_*.lib*]] {
  read_liberty $file
}
foreach memory {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $library_dir/$memory.lib
}
read_db $::env(TOUCHED_DB)
read_spef $::env(TOUCHED_SPEF)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Gather the nets
set block [ord::get_db_block]
set names [dict create]
foreach file $::env(TOUCHED_NETS) {
  if {![file exists $file]} {
    puts "FAIL: touched paths: no net list $file"
    exit 1
  }
  set handle [open $file]
  foreach name [split [read -nonewline $handle] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $handle
}

# Take the worst slack at their pins
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set worst 1e9
set worst_pin ""
set pins 0
dict for {name unused} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL: touched paths: net $name is not in the layout"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    incr pins
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$pins == 0} {
  puts "FAIL: touched paths: no timed pin on [dict size $names] nets"
  exit 1
}
puts [format "Touched paths: %d nets, %d pins, worst %s slack at %s %s %.2f ps at %s" \
  [dict size $names] $pins $check $corner $mode $worst $worst_pin]
if {$worst < $limit} {
  puts [format "FAIL: touched paths: %s slack %.2f ps under %s ps" $check $worst $limit]
  exit 1
}
puts "Touched paths: PASS"
