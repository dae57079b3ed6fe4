# Operating points of the views

# Index of the calibrated tables: input and clock transition (ps) and output
# load (fF). The first transition is the budget's ideal input edge, and the
# loads are those of write_timing_model's own tables.
set view_slews {0 10 20 40 80 160 320}
set view_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Points at which the model is compared with the block. own_driver takes the
# port drivers of the block's own constraints. weak_driver is a weaker driver
# with twice the loads, which the calibration never uses.
set view_checks {budget own_driver weak_driver}

# Points of the calibration, in the order that they are timed: the clock
# slew alone, then data slew and output load together. Both driver points come
# last, because set_input_transition does not replace a driving cell.
proc view_points {} {
  set points {budget}
  for {set index 1} {$index < [llength $::view_slews]} {incr index} {
    lappend points clock_$index
  }
  for {set index 0} {$index < [llength $::view_slews]} {incr index} {
    lappend points data_$index
  }
  return [concat $points own_driver weak_driver]
}

# The output loads of a point, as a key that changes when they do
proc view_point_loads {point} {
  if {[regexp {^data_(\d+)$} $point -> index]} {
    return [lindex $::view_loads $index]
  }
  return [expr {$point eq "weak_driver" ? "budget x2" : "budget"}]
}

# Set the loads of the budget file, times factor
proc set_budget_loads {budget_sdc factor} {
  set source [open $budget_sdc]
  set text [read $source]
  close $source
  set lines [regexp -all -inline -line {^set_load (\S+) (.+)$} $text]
  if {![llength $lines]} {
    error "no port loads in $budget_sdc"
  }
  foreach {line load objects} $lines {
    uplevel #0 [list eval "set_load [expr {$load * $factor}] $objects"]
  }
}

# Set the port drivers and loads of one point, after the budget file
proc set_view_point {point budget_sdc own_sdc} {
  set clocks [get_ports {core_clk fabric_clk}]
  set data [all_inputs -no_clocks]
  if {$point eq "budget"} {
    set_input_transition 0 [all_inputs]
    set_budget_loads $budget_sdc 1
  } elseif {[regexp {^data_(\d+)$} $point -> index]} {
    set_input_transition [lindex $::view_slews $index] $data
    set_input_transition 0 $clocks
    set_load [lindex $::view_loads $index] [all_outputs]
  } elseif {[regexp {^clock_(\d+)$} $point -> index]} {
    set_input_transition 0 $data
    set_input_transition [lindex $::view_slews $index] $clocks
    set_budget_loads $budget_sdc 1
  } elseif {$point eq "own_driver"} {
    set source [open $own_sdc]
    set drivers [regexp -all -inline -line {^set_driving_cell .*$} [read $source]]
    close $source
    if {![llength $drivers]} {
      error "no port drivers in $own_sdc"
    }
    foreach line $drivers {
      uplevel #0 $line
    }
    set_budget_loads $budget_sdc 1
  } elseif {$point eq "weak_driver"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_budget_loads $budget_sdc 2
  } else {
    error "unknown view point $point"
  }
}
