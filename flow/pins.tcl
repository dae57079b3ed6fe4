# Pin placement
source $::env(FLOW_DIR)/setup.tcl

# Ports matching a pattern, in bit order
proc ports_of {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend found [list $index $name]
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# One pin on the die edge nearest to x and y
proc put_pin {name layer x y} {
  if {$layer eq "M4"} {
    set size {0.5 0.024}
  } elseif {$layer eq "M6"} {
    set size {0.5 0.032}
  } else {
    set size {0.024 0.5}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# North edge: activation and pass-through bits interleaved in element order
set act_data [ports_of {act_data\[*\]}]
set pt_in [ports_of {pt_in\[*\]}]
set north {}
foreach act_bit $act_data pt_bit $pt_in {
  if {[llength $north] == 512} {
    lappend north act_valid act_ready
  }
  lappend north $act_bit $pt_bit
}

# Spread the north slots over the core width on the M5 track grid
set track 0.048
set track_offset 0.012
set slot_tracks [expr {int(($core_x1 - $core_x0) / [llength $north] / $track)}]
set slot [expr {$slot_tracks * $track}]
set first_track [expr {round((($core_x0 + $core_x1) / 2.0 - $slot * ([llength $north] - 1) / 2.0 - $track_offset) / $track)}]
set first_x [expr {$track_offset + $first_track * $track}]
puts [format "North pins: %d slots, %.3f um apart, from x = %.3f" [llength $north] $slot $first_x]
set free_south {}
set index 0
foreach name $north {
  set x [expr {$first_x + $index * $slot}]
  put_pin $name M5 $x $die_y1
  if {[string match pt_in* $name]} {
    put_pin [string map {pt_in pt_out} $name] M5 $x 0
  } else {
    lappend free_south $x
  }
  incr index
}

# South edge: clocks at the centre, then resets, test and the AHB-Lite slave, in
# the slots that pt_out leaves free
set south [list core_clk fabric_clk core_rst_n fabric_rst_n scan_en]
foreach scan_in [ports_of {scan_in\[*\]}] scan_out [ports_of {scan_out\[*\]}] {
  lappend south $scan_in $scan_out
}
foreach pattern {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* \
  ahb_hreadyout ahb_hresp ahb_hrdata*} {
  lappend south {*}[ports_of $pattern]
}
set centre [expr {($core_x0 + $core_x1) / 2.0}]
set by_distance [lmap entry [lsort -real -index 0 [lmap x $free_south {list [expr {abs($x - $centre)}] $x}]] {
  lindex $entry 1
}]
foreach name $south x [lrange $by_distance 0 [expr {[llength $south] - 1}]] {
  if {$x eq ""} {
    error "south edge has no free slot for $name"
  }
  put_pin $name M5 $x 0
}

# West edge: the code link below the code buffers, alternating M4 and M6
set west [concat code_valid [ports_of {code_data\[*\]}] code_credit]
set west_y0 [expr {$core_y0 + 0.5}]
set west_y1 [expr {$macro_top - [height_of [lindex $code_buffers 0]] - $macro_halo_y}]
set west_step [expr {($west_y1 - $west_y0) / ([llength $west] - 1)}]
if {$west_step < 0.064} {
  error "code link pins are [format %.3f $west_step] um apart below the code buffers"
}
set index 0
foreach name $west {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  put_pin $name $layer 0 [expr {$west_y0 + $index * $west_step}]
  incr index
}

# East edge: the result link beside the accumulator, centred on the activation buffer row
set east [concat res_valid res_ready [ports_of {res_data\[*\]}]]
set east_step 0.48
set east_y0 [expr {$macro_top - [height_of [lindex $act_buffers 0]] / 2.0 - $east_step * ([llength $east] - 1) / 2.0}]
set index 0
foreach name $east {
  put_pin $name M4 $die_x1 [expr {$east_y0 + $index * $east_step}]
  incr index
}

# Every signal port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "port [$bterm getName] has no place"
  }
}
