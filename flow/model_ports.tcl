# Port timing of a block model

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tag [dict get {slow SS fast FF typical TT} $corner]
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work
set project_dir $::env(PROJECT_DIR)

# Wrap the model in a top with the block's ports
set declarations {}
set source [open $view_dir/gemv_slice.v]
while {[gets $source line] >= 0} {
  if {[regexp {^ (input|output) (?:\[\d+:\d+\] )?(\w+);$} $line -> direction name]} {
    lappend declarations $line $name
  } elseif {[llength $declarations]} {
    break
  }
}
close $source
if {![llength $declarations]} {
  error "no port declarations in $view_dir/gemv_slice.v"
}
set names [dict values $declarations]
set wrapper $work_dir/wrapper_${mode}_$corner.v
set sink [open $wrapper w]
puts $sink "module gemv_slice_top ([join $names {, }]);"
puts $sink [join [dict keys $declarations] "\n"]
puts $sink " gemv_slice block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $sink "endmodule"
close $sink

# Time the model with the mode's budget constraints. The clocks must
# propagate, or the timer takes the insertion delay out of the model's arcs.
# The corner's low-VT buffers give the port drivers, and no other corner is
# read.
read_liberty [lindex [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_*.lib*] 0]
read_liberty $::env(VIEW_LIB)
read_verilog $wrapper
link_design gemv_slice_top
set budget_sdc $view_dir/gemv_slice_${mode}_$corner.sdc
source $budget_sdc
set_propagated_clock [all_clocks]

# Write every port's slack in the model at each point
source $project_dir/flow/port_slacks.tcl
source $project_dir/flow/view_points.tcl
settle_port_slacks
foreach point [view_points] {
  set_view_point $point $budget_sdc $project_dir/constraints/$mode.sdc
  set name [expr {$point eq "budget" ? "" : "_$point"}]
  write_port_slacks $::env(VIEW_PORTS)$name.tsv [split_ports $budget_sdc]
  write_port_slews $::env(VIEW_PORTS)${name}_slews.tsv
}
puts "Views: timed every port of $::env(VIEW_LIB) in $mode at [llength [view_points]] points"
