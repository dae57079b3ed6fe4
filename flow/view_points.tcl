# Operating points of the views

# Port drivers and output loads (fF) of the calibration. The drivers span the
# transitions of the tables' index, at each port's own load in the model, and
# the loads are those of write_timing_model's own tables. The first point of
# each is the budget's ideal input edge.
set view_drivers {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L INVx1_ASAP7_75t_L INVxp67_ASAP7_75t_L}
set view_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Points at which the model is compared with the block besides those of the
# calibration. own_driver takes the port drivers of the block's own
# constraints. weak_driver is a driver that the calibration never uses, with
# twice the loads.
set view_checks {budget own_driver weak_driver}

# Points in the order that they are timed: the data drivers with the output
# loads, clocks ideal, then the clock drivers. The driver points come last,
# because set_input_transition does not replace a driving cell.
proc view_points {} {
  set points {budget}
  foreach group {data clock} {
    for {set index 0} {$index <= [llength $::view_drivers]} {incr index} {
      lappend points ${group}_$index
    }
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

proc set_driver {cell ports} {
  set_driving_cell -lib_cell $cell -pin Y $ports
}

# Set the port drivers and loads of one point, after the budget file. While
# the clock drivers change, the data inputs keep one driver, whose own effect
# the calibration takes out again.
proc set_view_point {point budget_sdc own_sdc} {
  set clocks [get_ports {core_clk fabric_clk}]
  set data [all_inputs -no_clocks]
  if {$point eq "budget"} {
    set_input_transition 0 [all_inputs]
    set_budget_loads $budget_sdc 1
  } elseif {[regexp {^data_(\d+)$} $point -> index]} {
    if {$index == 0} {
      set_input_transition 0 $data
    } else {
      set_driver [lindex $::view_drivers $index-1] $data
    }
    set_input_transition 0 $clocks
    set_load [lindex $::view_loads $index] [all_outputs]
  } elseif {[regexp {^clock_(\d+)$} $point -> index]} {
    set_driver BUFx4_ASAP7_75t_L $data
    if {$index == 0} {
      set_input_transition 0 $clocks
    } else {
      set_driver [lindex $::view_drivers $index-1] $clocks
    }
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
    set_driver BUFx2_ASAP7_75t_L [all_inputs]
    set_budget_loads $budget_sdc 2
  } else {
    error "unknown view point $point"
  }
}
