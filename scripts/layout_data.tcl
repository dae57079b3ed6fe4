# Layout data for the record pictures

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the settings
set db [setting PICTURE_DB ""]
if {$db eq "" || ![file exists $db]} {
  fail "no database to draw (PICTURE_DB '$db')"
}
set project [setting PROJECT_DIR [file dirname [file dirname [file normalize [info script]]]]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform $flow_home/platforms/asap7
set constraints $project/constraints/func.sdc
foreach file [list $constraints $platform/setRC.tcl] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
set data [setting PICTURE_DATA ""]
if {$data eq ""} {
  fail "no folder for the data (PICTURE_DATA)"
}
file mkdir $data
puts "layout_data: $db into $data"

# Read the layout
if {[catch {read_db $db} message]} {
  fail "could not read $db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  fail "$db holds no placed block"
}
set dbu [expr {double([$block getDefUnits])}]

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc write_table {path header rows} {
  set sink [open $path w]
  puts $sink [join $header \t]
  foreach row $rows {
    puts $sink [join $row \t]
  }
  close $sink
  puts "layout_data: wrote [llength $rows] rows to [file tail $path]"
}

# Trace each clock from its port through buffers and gates. Every net on the
# way is a clock net, and every driver on it a clock-tree cell.
set clock_rows {}
set clock_nets {}
set clock_cells {}
foreach clock {core_clk fabric_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no connected port $clock"
  }
  lassign [port_point $port] root_x root_y
  set frontier [list [list [$port getNet] port $clock $root_x $root_y]]
  set level 0
  while {[llength $frontier]} {
    incr level
    set next {}
    foreach item $frontier {
      lassign $item net driver_kind driver_name driver_x driver_y
      dict set clock_nets [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match ICG* $master_name] && $pin eq "CLK"} {
          set kind gate
          set output [$inst findITerm GCLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
          set kind buffer
          set output [$inst findITerm Y]
        } elseif {[$master isBlock]} {
          set kind memory
          set output NULL
        } elseif {[$master isSequential]} {
          set kind register
          set output NULL
        } else {
          fail "clock $clock reaches $master_name [plain [$inst getName]]/$pin"
        }
        lassign [pin_point $iterm] sink_x sink_y
        set sink_name [plain [$inst getName]]
        lappend clock_rows [list $clock $level $driver_kind $driver_name $driver_x $driver_y \
          $kind $sink_name $sink_x $sink_y]
        if {$output ne "NULL"} {
          dict set clock_cells [$inst getId] $kind
          if {[$output getNet] ne "NULL"} {
            lassign [pin_point $output] out_x out_y
            lappend next [list [$output getNet] $kind $sink_name $out_x $out_y]
          }
        }
      }
    }
    set frontier $next
  }
  puts "layout_data: $clock traced through $level levels"
}
write_table $data/clock.tsv {clock level driver_kind driver driver_x driver_y sink_kind sink sink_x sink_y} $clock_rows

# List the cells. Taps and fill carry no logic and are left out.
set cell_rows {}
set index_of [dict create]
set memory_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$master isBlock]} {
    lappend memory_rows [list $name [$master getName] {*}$corners [$inst getOrient]]
    continue
  }
  if {[dict exists $clock_cells [$inst getId]]} {
    set kind [dict get $clock_cells [$inst getId]]
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set kind hold
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind logic
  }
  dict set index_of [$inst getId] [llength $cell_rows]
  lappend cell_rows [list [llength $cell_rows] $name [$master getName] {*}$corners $kind]
}
if {![llength $memory_rows]} {
  fail "no memories in $db"
}
write_table $data/cells.tsv {index name master x0 y0 x1 y1 kind} $cell_rows
write_table $data/memories.tsv {name master x0 y0 x1 y1 orientation} $memory_rows

# List the driver and loads of each signal net, for the unit assignment, with
# the scan inputs apart, because the chains cross from unit to unit
set net_rows {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getId]]} {
    continue
  }
  set driver ""
  set loads {}
  set scan_loads {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {![dict exists $index_of $id]} {
      continue
    }
    set index [dict get $index_of $id]
    if {[$iterm isOutputSignal]} {
      set driver $index
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_loads $index
    } else {
      lappend loads $index
    }
  }
  if {[llength $loads] + [llength $scan_loads] + ($driver ne "") > 1} {
    lappend net_rows [list [plain [$net getName]] $driver [join $loads ,] [join $scan_loads ,]]
  }
}
write_table $data/nets.tsv {net driver loads scan_loads} $net_rows

# List the ports
set pin_rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  lappend pin_rows [list [plain [$bterm getName]] [$bterm getIoType] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
write_table $data/pins.tsv {name direction x0 y0 x1 y1} $pin_rows

# Read the slow corner's Liberty for the flavours in use, and the memories
set lib_dir $platform/lib/NLDM
set flavours {}
set memories {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    dict set flavours [dict get {L LVT R RVT SL SLVT} $suffix] 1
  } elseif {[[$inst getMaster] isBlock]} {
    dict set memories $name 1
  }
}
set libraries {}
foreach vt [dict keys $flavours] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # Take the oldest of several releases, which is the one the platform names
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {![llength $files]} {
      fail "no $group $vt Liberty at SS under $lib_dir"
    }
    lappend libraries [lindex $files 0]
  }
}
foreach memory [dict keys $memories] {
  if {![file exists $lib_dir/$memory.lib]} {
    fail "no Liberty for the memory $memory"
  }
  lappend libraries $lib_dir/$memory.lib
}
utl::suppress_message STA 1212
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "could not read $library: $message"
  }
}
puts "layout_data: read [llength $libraries] Liberty files at SS"

# Extract a routed layout. A database without wires is timed on the
# placement estimate instead, and the picture says so.
source $platform/setRC.tcl
set routed 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    lappend open_nets [plain [$net getName]]
  }
}
if {$routed && [llength $open_nets]} {
  fail "[llength $open_nets] nets have no wires in a routed database, such as [lindex $open_nets 0]"
}
if {$routed} {
  set rules $platform/rcx_patterns.rules
  if {![file exists $rules]} {
    fail "no extraction rules at $rules"
  }
  set spef $data/extracted.spef
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    fail "extraction failed: $message"
  }
  write_spef $spef
  if {[catch {read_spef $spef} message]} {
    fail "could not read the extracted parasitics: $message"
  }
  file delete $spef
  set parasitics extraction
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "layout_data: parasitics from $parasitics"

# Time func mode against the built tree, if there is one
set tree_buffers [llength [lsearch -all [dict values $clock_cells] buffer]]
set ::clock_tree_built [expr {$tree_buffers > 0}]
if {[catch {source $constraints} message]} {
  fail "could not read $constraints: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# Take the worst setup path over every path group
set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  fail "no setup path found"
}
set worst [lindex $ends 0]
set slack [get_property $worst slack]
if {![string is double -strict $slack]} {
  fail "worst setup path has no slack ($slack)"
}

# List its pins from the startpoint on, each with its cell and location
set path_rows {}
set started 0
set startpoint [get_full_name [get_property $worst startpoint]]
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  set name [get_full_name $pin]
  if {$name eq $startpoint} {
    set started 1
  }
  if {!$started} {
    continue
  }
  set arrival [get_property $point arrival]
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm $name]
    lassign [port_point $bterm] x y
    set cell ""
    set master port
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [pin_point $iterm] x y
    set cell [plain [[$iterm getInst] getName]]
    set master [[[$iterm getInst] getMaster] getName]
  }
  lappend path_rows [list [llength $path_rows] [plain $name] $cell $master $x $y $arrival]
}
if {[llength $path_rows] < 2} {
  fail "worst setup path from $startpoint has [llength $path_rows] points"
}
write_table $data/path.tsv {order pin cell master x y arrival_ps} $path_rows

# Keep the timing report beside the data. It searches again, which frees the path found above.
set endpoint [plain [get_full_name [get_property $worst endpoint]]]
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $data/worst_setup.rpt

# Describe the block and the timing
set die [$block getDieArea]
write_table $data/block.tsv {key value} [list \
  [list database [file normalize $db]] \
  [list die "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"] \
  [list corner SS] \
  [list mode func] \
  [list parasitics $parasitics] \
  [list clocks $clocks] \
  [list slack_ps $slack] \
  [list startpoint [plain $startpoint]] \
  [list endpoint $endpoint]]
puts "layout_data: worst setup slack $slack ps, [plain $startpoint] to $endpoint"
puts "layout_data: done"
