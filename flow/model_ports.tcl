# Port timing of a block model

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work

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
read_liberty $::env(VIEW_LIB)
read_verilog $wrapper
link_design gemv_slice_top
source $view_dir/gemv_slice_${mode}_$corner.sdc
set_propagated_clock [all_clocks]

# Write every port's slack in the model
source $::env(PROJECT_DIR)/flow/port_slacks.tcl
write_port_slacks $::env(VIEW_PORTS)
puts "Views: timed every port of $::env(VIEW_LIB) in $mode"
