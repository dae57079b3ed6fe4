# Block views for the top level

# One corner a session, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours [dict create LVT L RVT R SLVT SL]

# Read the corner's libraries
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

# Read the routed block and its parasitics
read_db $::env(VIEW_RESULTS)/6_final.odb
read_spef $::env(VIEW_RESULTS)/6_final.spef

# Read the constraints without port drivers, so that the arcs leave out the
# driving cell, then time from the built tree
set view_sdc $::env(VIEW_DIR)/views.sdc
set source [open $::env(PROJECT_DIR)/constraints/func.sdc]
set text [read $source]
close $source
set sink [open $view_sdc w]
puts $sink [regsub -all -line {^set_driving_cell .*$} $text ""]
close $sink
set ::clock_tree_built 1
source $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model, and with the typical corner the abstract and SDC
write_timing_model -library_name gemv_slice_$corner $::env(VIEW_DIR)/gemv_slice_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/gemv_slice.lef
  write_sdc -no_timestamp $::env(VIEW_DIR)/gemv_slice.sdc
}
puts "Views: wrote the $corner corner to $::env(VIEW_DIR)"
