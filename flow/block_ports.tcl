# Block port slacks at the view points

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tag [dict get {slow SS fast FF typical TT} $corner]
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work
set project_dir $::env(PROJECT_DIR)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set started [clock seconds]

# Read the corner's libraries, the routed block and its parasitics. Only
# this corner is loaded, since with several the fast view would take the slow
# clock-to-output.
foreach vt $::env(VIEW_VT) {
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
    if {![string match *FAKE* $file]} {
      read_liberty $file
    }
  }
}
foreach memory {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $library_dir/$memory.lib
}
read_db $::env(VIEW_RESULTS)/6_final.odb
read_spef $view_dir/gemv_slice_$corner.spef

# Time the block under the budget file that the model gets, with the derates
# of the block's own constraints. Under its own constraints the port budgets
# count from a reference register, which moves with the clock port's driver.
set budget_sdc $view_dir/gemv_slice_${mode}_$corner.sdc
set own_sdc $project_dir/constraints/$mode.sdc
source $budget_sdc
set source [open $own_sdc]
foreach line [regexp -all -inline -line {^set_timing_derate .*$} [read $source]] {
  eval $line
}
close $source
set_propagated_clock [all_clocks]
puts "Block ports: read the $corner corner in $mode in [expr {[clock seconds] - $started}] s"

# Write the port slacks at every point, or at the points of VIEW_POINTS
source $project_dir/flow/port_slacks.tcl
source $project_dir/flow/view_points.tcl
set points [expr {[info exists ::env(VIEW_POINTS)] ? $::env(VIEW_POINTS) : [view_points]}]
settle_port_slacks
set loads [view_point_loads budget]
foreach point $points {
  set_view_point $point $budget_sdc $own_sdc

  # Read the parasitics again when the port loads change. OpenSTA keeps the
  # output nets' reduced parasitics from the first loads, and with set_load
  # alone it reads the same slack at 1.44 fF as at 4 fF, and drops the wire
  # at 11.52 fF. The new parasitics make the next search a first one again.
  if {[view_point_loads $point] ne $loads} {
    read_spef $view_dir/gemv_slice_$corner.spef
    settle_port_slacks
    set_view_point $point $budget_sdc $own_sdc
    set loads [view_point_loads $point]
  }
  set name [expr {$point eq "budget" ? "" : "_$point"}]
  write_port_slacks $work_dir/block_${mode}_$corner$name.tsv [split_ports $budget_sdc]
  puts "Block ports: $point at [expr {[clock seconds] - $started}] s"
}
