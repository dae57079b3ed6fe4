# Overrun flag ECO on the routed database

# The cones come from scripts/eco_cones.py (OVERRUN_PATCH), and the nets to
# route again go to OVERRUN_TOUCHED. Run on its own, the script reads
# OVERRUN_DB, writes OVERRUN_OUT and takes the platform's fill cells from
# FILL_CELLS. Synthesis buffers in the cones are left out and their nets
# joined, because the repair after routing sizes and buffers the new nets
# anyway (OVERRUN_KEEP_BUFFERS=1 keeps them).
package require json

if {[info exists ::env(OVERRUN_DB)]} {
  read_db $::env(OVERRUN_DB)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set keep_buffers [expr {[info exists ::env(OVERRUN_KEEP_BUFFERS)] && $::env(OVERRUN_KEEP_BUFFERS)}]
set handle [open $::env(OVERRUN_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle
set boundary [dict get $patch boundary]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_point {points from} {
  set best [lindex $points 0]
  foreach point $points {
    if {[distance $point $from] < [distance $best $from]} {
      set best $point
    }
  }
  return $best
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]]
}

proc microns {point} {
  return [format "(%.2f, %.2f) um" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

set touched {}
proc touch {net} {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched [$net getName] 1
  }
}

# Keep the start placement
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}

# Join the nets of the cones' buffers, and send constants to one tie each
set alias {}
if {!$keep_buffers} {
  foreach cell [dict get $patch cells] {
    if {[dict get $cell buffer]} {
      set output [lindex [dict get $cell outputs] 0]
      dict for {pin net} [dict get $cell pins] {
        if {$pin ne $output} {
          dict set alias [dict get $cell pins $output] $net
        }
      }
    }
  }
}
dict for {net reference} $boundary {
  if {[dict get $reference kind] eq "constant"} {
    dict set alias $net constant_[dict get $reference value]
  }
}
proc resolve {net} {
  while {[dict exists $::alias $net]} {
    set net [dict get $::alias $net]
  }
  return $net
}

# Create the flops as scan flops, as flow/scan_replace.tcl does
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set nodes {}
set new_nets {}
set flops {}
set altered {}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  if {[dict get $register status] eq "altered"} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "altered register $name is not in the database"
    }
    dict set altered $name [list $inst [resolve [dict get $register pins D]]]
    continue
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "added register $name is already in the database"
  }
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  dict set flops $name $inst
  dict set nodes $name [list $inst [list D [resolve [dict get $register pins D]] QN [dict get $register pins QN]]]
}

# Create the gates and the ties
set gates {}
foreach cell [dict get $patch cells] {
  if {!$keep_buffers && [dict get $cell buffer]} {
    continue
  }
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [db_name overrun[dict get $cell name]]]
  set pins {}
  dict for {pin net} [dict get $cell pins] {
    lappend pins $pin [resolve $net]
  }
  dict set nodes [dict get $cell name] [list $inst $pins]
  dict set gates [dict get $cell name] $inst
}
foreach {value master pin} {0 TIELOx1_ASAP7_75t_L L 1 TIEHIx1_ASAP7_75t_L H} {
  if {[lsearch [dict values $alias] constant_$value] >= 0} {
    set inst [odb::dbInst_create $block [$db findMaster $master] overrun_tie_$value]
    dict set nodes overrun_tie_$value [list $inst [list $pin constant_$value]]
    dict set gates overrun_tie_$value $inst
  }
}

# Create the new nets, and note the members of each
set members {}
dict for {node entry} $nodes {
  lassign $entry inst pins
  foreach {pin net} $pins {
    if {[dict exists $boundary $net]} {
      set reference [dict get $boundary $net]
      if {![dict exists $reference instance] || ![dict exists $flops [dict get $reference instance]]} {
        continue
      }
    }
    if {![dict exists $new_nets $net]} {
      dict set new_nets $net [odb::dbNet_create $block [db_name overrun_[string trim $net _]]]
    }
    [$inst findITerm $pin] connect [dict get $new_nets $net]
    dict lappend members $net $node
  }
}
puts "Overrun ECO: [dict size $flops] flops and [dict size $gates] gates created, [dict size $alias] synthesis buffers and constants joined"

# Nets equal to a boundary net through buffers, with their pins' places. The
# branches of port buffers are left out, and so are hold cells, so that no new
# path starts behind a delay cell.
proc equal_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [centre_of [$iterm getInst]]
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && ![llength [$output getBTerms]]} {
          lappend nets $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
    lappend found $net $points
  }
  return $found
}

# Look up every boundary net in the database
set references {}
dict for {net reference} $boundary {
  if {[dict exists $new_nets $net] || [dict get $reference kind] eq "constant"} {
    continue
  }
  switch [dict get $reference kind] {
    register -
    macro {
      set inst [$block findInst [db_name [dict get $reference instance]]]
      if {$inst eq "NULL"} {
        error "boundary [dict get $reference instance] is not in the database"
      }
      set root [[$inst findITerm [dict get $reference pin]] getNet]
    }
    port {
      set bterm [$block findBTerm [dict get $reference port]]
      if {$bterm eq "NULL"} {
        error "no port [dict get $reference port]"
      }
      set root [$bterm getNet]
    }
    default {
      error "boundary net $net is [dict get $reference kind]"
    }
  }
  if {$root eq "NULL"} {
    error "boundary $reference has no net in the database"
  }
  dict set references $net [equal_nets $root]
}

# Altered registers' D pins are fixed points of their cones' outputs
set fixed {}
dict for {name entry} $altered {
  lassign $entry inst net
  dict lappend fixed $net [centre_of $inst]
}

# Move each new cell to the mean of its pins' targets: the nearest pin of a
# boundary net, the centre of the other pins of a new net, and the clock leaf
proc relax {iterations} {
  for {set step 0} {$step < $iterations} {incr step} {
    dict for {node entry} $::nodes {
      set from [dict get $::position $node]
      set targets {}
      foreach {pin net} [lindex $entry 1] {
        if {[dict exists $::references $net]} {
          set points {}
          foreach {equal pin_points} [dict get $::references $net] {
            lappend points [nearest_point $pin_points $from]
          }
          lappend targets [nearest_point $points $from]
          continue
        }
        set others {}
        foreach member [dict get $::members $net] {
          if {$member ne $node} {
            lappend others [dict get $::position $member]
          }
        }
        if {[dict exists $::fixed $net]} {
          lappend others {*}[dict get $::fixed $net]
        }
        if {[llength $others]} {
          lappend targets [mean_point $others]
        }
      }
      if {[dict exists $::clock_points $node]} {
        lappend targets [nearest_point [dict get $::clock_points $node] $from]
      }
      if {[llength $targets]} {
        dict set ::position $node [mean_point $targets]
      }
    }
  }
}
set anchors {}
dict for {net entry} $references {
  lappend anchors [lindex $entry 1 0]
}
set position {}
dict for {node entry} $nodes {
  dict set position $node [mean_point $anchors]
}
set clock_points {}
relax 80

# Clock net that reaches the core_clk port through buffers alone
proc ungated {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Flop that drives a scan input, through buffers and hold cells
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Ungated core_clk leaves whose sinks are all CSR flops, with the chain
# steps inside each
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk_regs [$net getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match u_csr.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      set sinks {}
      break
    }
    lappend sinks $inst
  }
  if {![llength $sinks] || ![ungated $net]} {
    continue
  }
  set steps {}
  foreach inst $sinks {
    set source [scan_source [$inst findITerm SI]]
    if {$source ne "NULL" && [[$source findITerm CLK] getNet] eq $net} {
      lappend steps [list $source $inst]
    }
  }
  if {[llength $steps]} {
    dict set leaves [$net getName] [list $net [lmap inst $sinks {centre_of $inst}] $steps]
  }
}
puts "Overrun ECO: [dict size $leaves] ungated CSR leaves with a chain step inside"
if {![dict size $leaves]} {
  error "no ungated CSR leaf for the new flops"
}

# Take the leaf nearest each flop's logic, then settle the places again
set groups {}
dict for {name inst} $flops {
  set from [dict get $position $name]
  set best {}
  dict for {leaf entry} $leaves {
    set gap [distance [nearest_point [lindex $entry 1] $from] $from]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $leaf $gap]
    }
  }
  dict lappend groups [lindex $best 0] $name
  dict set clock_points $name [lindex [dict get $leaves [lindex $best 0]] 1]
}
relax 40

# Put each leaf's new flops into the step of its chain with the least detour,
# nearest first
set insertions {}
dict for {leaf names} $groups {
  set centre [mean_point [lmap name $names {dict get $position $name}]]
  set best {}
  foreach step [lindex [dict get $leaves $leaf] 2] {
    lassign $step first second
    set detour [expr {[distance [centre_of $first] $centre] + [distance $centre [centre_of $second]] - [distance [centre_of $first] [centre_of $second]]}]
    if {$best eq {} || $detour < [lindex $best 1]} {
      set best [list $step $detour]
    }
  }
  lassign [lindex $best 0] first second
  set order {}
  set from [centre_of $first]
  set left $names
  while {[llength $left]} {
    set next [lindex $left 0]
    foreach name $left {
      if {[distance [dict get $position $name] $from] < [distance [dict get $position $next] $from]} {
        set next $name
      }
    }
    lappend order $next
    set from [dict get $position $next]
    set left [lsearch -all -inline -not -exact $left $next]
  }
  lappend insertions [list $leaf $first $second $order]
}

# Join each boundary pin to its nearest equal net
set branches 0
dict for {node entry} $nodes {
  lassign $entry inst pins
  set from [dict get $position $node]
  foreach {pin net} $pins {
    if {![dict exists $references $net]} {
      continue
    }
    set best {}
    foreach {equal points} [dict get $references $net] {
      set gap [distance [nearest_point $points $from] $from]
      if {$best eq {} || $gap < [lindex $best 1]} {
        set best [list $equal $gap]
      }
    }
    set equal [lindex $best 0]
    [$inst findITerm $pin] connect $equal
    touch $equal
    if {$equal ne [lindex [dict get $references $net] 0]} {
      incr branches
    }
  }
}
puts "Overrun ECO: [dict size $references] boundary nets joined, $branches pins on a buffered branch"

# Move the altered registers to their new cones
set idle {}
dict for {name entry} $altered {
  lassign $entry inst net
  set old_net [[$inst findITerm D] getNet]
  [$inst findITerm D] disconnect
  if {[dict exists $new_nets $net]} {
    [$inst findITerm D] connect [dict get $new_nets $net]
  } else {
    set equal [lindex [dict get $references $net] 0]
    [$inst findITerm D] connect $equal
    touch $equal
  }
  lappend idle $old_net
  puts "Overrun ECO: $name D moved from [$old_net getName] to [[[$inst findITerm D] getNet] getName]"
}

# Remove the cells left driving nothing, then their inputs' drivers in turn.
# Registers and memories stay, with a note.
set removed {}
while {[llength $idle]} {
  set idle [lassign $idle net]
  if {[loads_of $net]} {
    touch $net
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    puts "Overrun ECO: [$inst getName] ([$master getName]) drives nothing now and is kept"
    continue
  }
  set busy 0
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
      if {[loads_of $other]} {
        set busy 1
      }
    } else {
      lappend inputs $other
    }
  }
  if {$busy} {
    touch $net
    continue
  }
  puts "Overrun ECO: removed [$inst getName] ([$master getName])"
  lappend removed [$master getName]
  odb::dbInst_destroy $inst
  foreach other $outputs {
    dict unset touched [$other getName]
    odb::dbNet_destroy $other
  }
  lappend idle {*}$inputs
}

# Clock, scan enable and chain step of the new flops
foreach insertion $insertions {
  lassign $insertion leaf first second order
  set clock_net [lindex [dict get $leaves $leaf] 0]
  set enable [[$second findITerm SE] getNet]
  set scan_net [[$second findITerm SI] getNet]
  [$second findITerm SI] disconnect
  touch $scan_net
  touch $clock_net
  touch $enable
  foreach name $order {
    set inst [dict get $flops $name]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $scan_net
    set scan_net [[$inst findITerm QN] getNet]
  }
  [$second findITerm SI] connect $scan_net
  puts "Overrun ECO: $leaf, chain step [$first getName] -> [join $order { -> }] -> [$second getName]"
}
foreach net [dict values $new_nets] {
  touch $net
}

# Put the new cells at their targets
set core [$block getCoreArea]
set targets {}
dict for {node entry} $nodes {
  set inst [lindex $entry 0]
  set master [$inst getMaster]
  lassign [dict get $position $node] x y
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend targets [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
}

# Clear the spacers within 2 um and one row of every target
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict lappend spacers [expr {[[$inst getBBox] yMin] / $row_height}] $inst
  }
}
set margin [expr {2 * $dbu}]
set cleared 0
foreach target $targets {
  lassign $target x_min y_min x_max y_max
  for {set row [expr {$y_min / $row_height - 1}]} {$row <= ($y_max - 1) / $row_height + 1} {incr row} {
    if {![dict exists $spacers $row]} {
      continue
    }
    set kept {}
    foreach inst [dict get $spacers $row] {
      set box [$inst getBBox]
      if {[$box xMax] > $x_min - $margin && [$box xMin] < $x_max + $margin} {
        odb::dbInst_destroy $inst
        incr cleared
      } else {
        lappend kept $inst
      }
    }
    dict set spacers $row $kept
  }
}

# Legalise the new cells alone, fill the gaps, and give every start cell its
# status back
set new_names {}
dict for {node entry} $nodes {
  dict set new_names [[lindex $entry 0] getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] ni {NONE UNPLACED LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
filler_placement $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 0]
  }
}
check_placement
global_connect

# Stop if a start cell other than a spacer has moved
set moved 0
dict for {name entry} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
    puts "Overrun ECO: [$inst getName] moved"
    incr moved
  }
}
if {$moved} {
  error "$moved start cells moved"
}
set displaced 0
dict for {node entry} $nodes {
  set displaced [expr {max($displaced, [distance [centre_of [lindex $entry 0]] [dict get $position $node]])}]
}
puts [format "Overrun ECO: new cells placed up to %.2f um from their targets" [expr {$displaced / double($dbu)}]]
foreach insertion $insertions {
  foreach name [lindex $insertion 3] {
    puts "Overrun ECO: $name at [microns [centre_of [dict get $flops $name]]] on [lindex $insertion 0]"
  }
}

# Nets to route again, without their wiring
set handle [open $::env(OVERRUN_TOUCHED) w]
set routed 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
  incr routed
}
close $handle

# Counts
set added {}
dict for {node entry} $nodes {
  dict incr added [[[lindex $entry 0] getMaster] getName]
}
puts "Overrun ECO: [dict size $nodes] cells added"
foreach master [lsort [dict keys $added]] {
  puts [format "  %4d %s" [dict get $added $master] $master]
}
set removed_masters {}
foreach master $removed {
  dict incr removed_masters $master
}
puts "Overrun ECO: [llength $removed] cells removed"
foreach master [lsort [dict keys $removed_masters]] {
  puts [format "  %4d %s" [dict get $removed_masters $master] $master]
}
puts "Overrun ECO: $cleared spacers cleared and the gaps filled again, no start cell moved"
puts "Overrun ECO: $routed nets touched, listed in $::env(OVERRUN_TOUCHED)"

if {[info exists ::env(OVERRUN_OUT)]} {
  write_db $::env(OVERRUN_OUT)
}
