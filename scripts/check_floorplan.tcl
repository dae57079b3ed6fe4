# Floorplan and scan check

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok:   $message"
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

# Database named by CHECK_DB
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL: no database to check (CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}
puts "Checking [file tail $::env(CHECK_DB)]"

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($die_ratio - 1.5) > 0.005} {
  fail [format "die is %.3f x %.3f um, ratio %.3f instead of 1.5" [um [$die dx]] [um [$die dy]] $die_ratio]
} else {
  pass [format "die %.3f x %.3f um, width 1.5 times height" [um [$die dx]] [um [$die dy]]]
}
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
set low 45.0
set high 49.5
if {[info exists ::env(CHECK_UTILIZATION)] && !$::env(CHECK_UTILIZATION)} {
  puts [format "Utilization %.1f%% (%.1f%% with taps), %d cells, not held to the placement bounds at this stage" \
    $utilization $with_taps $cells]
} elseif {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% lies outside %.1f to %.1f%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%% (%.1f%% with taps), %d cells" $utilization $with_taps $cells]
}

# Memories: legal, fixed, facing their channels, with keep-outs
set expected_faces {fakeram_256x128 east fakeram7_128x64 east}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set act_buffers {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend act_buffers [$inst getName]
  }
}
set faces {}
foreach name [lsort $act_buffers] face {east west east} {
  dict set faces $name $face
}
if {[llength $macros] != 6} {
  fail "[llength $macros] memories instead of 6"
}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name reaches outside the core"
  }
  if {[$box xMin] % ($dbu / 1000) || [$box yMin] % ($dbu / 1000)} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }

  # Side of the signal pins after orientation
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set face [expr {[tcl::mathfunc::min {*}$pin_x] > $centre ? "east" : "west"}]
  if {[dict exists $faces $name]} {
    set want [dict get $faces $name]
  } else {
    set want [dict get $expected_faces [$master getName]]
  }
  if {$face ne $want} {
    fail "$name ([$master getName], [$inst getOrient]) has its pins on the $face side, not the $want side"
  } else {
    pass "$name ([$master getName], [$inst getOrient]) pins face $face"
  }

  # Keep-out: a halo, and no row or cell within it
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $dbu || [$halo xMax] < $dbu} {
    fail "$name has no halo of at least 1 um"
    continue
  }
  set keep_x0 [expr {[$box xMin] - [$halo xMin]}]
  set keep_y0 [expr {[$box yMin] - [$halo yMin]}]
  set keep_x1 [expr {[$box xMax] + [$halo xMax]}]
  set keep_y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_x1 && $keep_x0 < [$row_box xMax] && [$row_box yMin] < $keep_y1 && $keep_y0 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 3} {
  fail "$soft soft blockages over the memory pin channels instead of at least 3"
} else {
  pass "$soft soft blockages over the memory pin channels"
}

# Pins by edge
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set sides {
  act_* north pt_in* north pt_out* south code_* west res_* east ahb_* south
  core_clk south fabric_clk south core_rst_n south fabric_rst_n south scan_* south
}
set wrong 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  if {![llength [$bterm getBPins]] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    incr wrong
    continue
  }
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  if {$want eq ""} {
    fail "port $name belongs to no interface"
    incr wrong
  } elseif {[side_of $bterm] ne $want} {
    fail "port $name is on the [side_of $bterm] edge, not the $want edge"
    incr wrong
  }
}
if {!$wrong} {
  pass "$ports ports on their interface's edge"
}

# Pass-through pins straight down, and interleaved with the activation pins in element order
proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set misaligned 0
set previous -1
for {set bit 0} {$bit < 512} {incr bit} {
  set act [pin_x "act_data\[$bit\]"]
  set pt [pin_x "pt_in\[$bit\]"]
  if {$pt != [pin_x "pt_out\[$bit\]"] || !($previous < $act && $act < $pt)} {
    incr misaligned
  }
  set previous $pt
}
if {$misaligned} {
  fail "$misaligned pass-through bits are not under their pin or out of element order"
} else {
  pass "pt_out under pt_in and interleaved with act_data in element order for all 512 bits"
}

# Routing layers: signals up to M7, supply pins and mesh on M8 and M9
set max_layer ""
if {![catch {open $::env(PROJECT_DIR)/flow/config.mk} config]} {
  regexp -line {^export MAX_ROUTING_LAYER = (\S+)} [read $config] -> max_layer
  close $config
}
if {$max_layer ne "M7"} {
  fail "the flow routes signals up to '$max_layer', not M7"
} else {
  pass "signals route on M2 to M7"
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          fail "supply pin [$bterm getName] is on $layer"
        }
      } elseif {$layer ni $signal_layers} {
        fail "signal pin [$bterm getName] is on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] in {M8 M9}} {
        fail "signal net [$net getName] uses [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  if {![dict exists $layers M8] || ![dict exists $layers M9]} {
    fail "$name has no mesh on M8 and M9"
  } else {
    pass "$name grid on [lsort [dict keys $layers]]"
  }
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are unconnected"
} else {
  pass "every supply pin is connected"
}

# Scan chains, unless CHECK_SCAN=0 marks a database from before stitching
if {[info exists ::env(CHECK_SCAN)] && !$::env(CHECK_SCAN)} {
  puts "Scan chains not checked (CHECK_SCAN=0)"
  finish
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Port at the root of a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Source of a data pin, through repeaters: a port name or a flop
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Scan inputs and scan_out ports reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found $pin
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] \
    && ![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops registers are not scan flops"
} else {
  pass "all [dict size $scan_flops] flops are scan flops"
}

# Every scan enable on scan_en
set loose_enables 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [data_source [$inst findITerm SE]] ne "scan_en"} {
    incr loose_enables
  }
}
if {$loose_enables} {
  fail "$loose_enables scan enables are not driven by scan_en"
} else {
  pass "every scan enable is driven by scan_en"
}

# Walk each chain from scan_in to scan_out
set visited {}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 15 ? "core_clk" : "fabric_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$port getNet]]
  set length 0
  set last ""
  set mixed 0
  while {[llength $loads] == 1 && [string match *dbITerm* [lindex $loads 0]]} {
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $visited [$inst getName]]} {
      fail "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set visited [$inst getName] 1
    if {[dict get $scan_flops [$inst getName]] ne $clock} {
      incr mixed
    }
    incr length
    set last $inst
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] != 1 || [string match *dbITerm* [lindex $loads 0]] \
    || [[lindex $loads 0] getName] ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] does not end on scan_out\[$chain\] after $length flops"
    continue
  }
  if {$mixed} {
    fail "chain $chain holds $mixed flops that are not on $clock"
    continue
  }

  # A synchronizer's first stage takes a raw reset or another clock's flop
  set source [data_source [$last findITerm D]]
  if {$source in {core_rst_n fabric_rst_n}
      || ([string match *dbInst* $source] && [dict exists $scan_flops [$source getName]]
          && [dict get $scan_flops [$source getName]] ne $clock)} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
    continue
  }
  pass "chain $chain: $length flops on $clock"
}
if {[dict size $visited] != [dict size $scan_flops]} {
  fail "the chains hold [dict size $visited] of [dict size $scan_flops] scan flops"
} else {
  pass "the chains hold all [dict size $scan_flops] scan flops"
}

finish
