# Floorplan geometry shared by the hooks

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set die_x1 [expr {[$die_box xMax] / double($dbu)}]
set die_y1 [expr {[$die_box yMax] / double($dbu)}]

# Height stack from the north edge
set north_rows 4.0
set band_height 47.0
set band_gap 4.0
set macro_top [expr {$core_y1 - $north_rows - $band_height - $band_gap}]

# Column widths from the west edge
set code_channel 6.0
set sign_channel 4.0
set lane_channel 20.0

# Keep-out around every memory, as wide as the rows that tapcell cuts there
set macro_halo_x $::env(MACRO_ROWS_HALO_X)
set macro_halo_y $::env(MACRO_ROWS_HALO_Y)

# Memory instances by role, found by master and taken in instance name order,
# so that the activation buffer words go west to east as in the RTL
proc memories_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set code_buffers [memories_of fakeram_256x128]
set act_buffers [memories_of fakeram7_64x256]
set sign_stores [memories_of fakeram7_128x64]
if {[llength $code_buffers] != 2 || [llength $act_buffers] != 3 || [llength $sign_stores] != 1} {
  error "expected 2 code buffers, 3 activation buffers and 1 sign store, found\
    [llength $code_buffers], [llength $act_buffers] and [llength $sign_stores]"
}

# Memory sizes
proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}]
}
proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}]
}
