# Memory placement
source $::env(FLOW_DIR)/setup.tcl

# Place one memory by its lower-left corner, snapped to the site grid
proc place_memory {inst x y orient} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set bbox [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  puts [format "Memory %-20s %-16s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] [$inst getOrient]]
}

# Code buffers at the west edge, pins facing east
set code_height [height_of [lindex $code_buffers 0]]
set code_width [width_of [lindex $code_buffers 0]]
set code_y [expr {$macro_top - $code_height}]
lassign $code_buffers code_west code_east
place_memory $code_west $core_x0 $code_y MY
set code_east_x [expr {$core_x0 + $code_width + $code_channel}]
place_memory $code_east $code_east_x $code_y MY

# Sign store under the west end of the band, pins facing east
set sign_x [expr {$code_east_x + $code_width + $code_channel}]
set sign_y [expr {$macro_top - [height_of [lindex $sign_stores 0]]}]
place_memory [lindex $sign_stores 0] $sign_x $sign_y MY

# Activation buffer in one row under the band. AB0 and AB1 face a shared lane
# channel, and AB2 faces the east region.
set act_width [width_of [lindex $act_buffers 0]]
set act_y [expr {$macro_top - [height_of [lindex $act_buffers 0]]}]
lassign $act_buffers act_0 act_1 act_2
set act_0_x [expr {$sign_x + [width_of [lindex $sign_stores 0]] + $sign_channel}]
place_memory $act_0 $act_0_x $act_y MY
set act_1_x [expr {$act_0_x + $act_width + $lane_channel}]
place_memory $act_1 $act_1_x $act_y R0
set act_2_x [expr {$act_1_x + $act_width}]
place_memory $act_2 $act_2_x $act_y MY
set east_width [expr {$core_x1 - $act_2_x - $act_width}]
puts [format "East region %.1f um wide" $east_width]
if {$east_width < 30.0} {
  error "east region is only [format %.1f $east_width] um wide"
}

# Keep-out around each memory
set keep_x [expr {round($macro_halo_x * $dbu)}]
set keep_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [concat $code_buffers $sign_stores $act_buffers] {
  $inst setHalo $keep_x $keep_y $keep_x $keep_y 0
}

# Keep logic out of the narrow pin channels. Soft blockages still admit buffers,
# which the memory inputs need for hold.
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDefUnits]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
set code_top [expr {$code_y + $code_height}]
soft_blockage [expr {$core_x0 + $code_width}] $code_y $code_east_x $code_top
soft_blockage [expr {$code_east_x + $code_width}] $code_y $sign_x $code_top
soft_blockage [expr {$act_0_x - $sign_channel}] $sign_y $act_0_x $macro_top
