# Scan steps by chain

# Walks every chain of the database in STEPS_DB from scan_in to scan_out and
# reports its steps: how many cross from one clock leaf to another, their
# length from flop to flop, and the hold cells on them.
set db_file $::env(STEPS_DB)
read_db $db_file
set block [ord::get_db_block]
puts "Scan steps: reading $db_file"

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Next scan input or scan_out port from a net, through buffers, with the hold
# cells passed
proc next_load {net} {
  set found {}
  set holds 0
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
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
          incr holds
        }
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $holds]
}

set failed 0
set totals {flops 0 crossings 0 length 0.0 holds 0}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  lassign [next_load [$port getNet]] loads holds
  set flops 0
  set crossings 0
  set length 0.0
  set longest 0.0
  set previous ""
  while {[llength $loads] == 1 && [string match *dbITerm* [lindex $loads 0]]} {
    set inst [[lindex $loads 0] getInst]
    incr flops
    if {$previous ne ""} {
      lassign [centre_of $previous] x0 y0
      lassign [centre_of $inst] x1 y1
      set step [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      set length [expr {$length + $step}]
      set longest [expr {max($longest, $step)}]
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr crossings
      }
    }
    set previous $inst
    lassign [next_load [[$inst findITerm QN] getNet]] loads step_holds
    incr holds $step_holds
    if {$flops > 100000} {
      break
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getName] ne "scan_out\[$chain\]"} {
    puts "Scan steps: FAIL, chain $chain does not reach scan_out\[$chain\] after $flops flops"
    set failed 1
    continue
  }
  puts [format "Scan steps: chain %2d, %4d flops, %4d steps across leaves, %8.1f um of steps (longest %5.1f um), %4d hold cells" \
    $chain $flops $crossings $length $longest $holds]
  dict incr totals flops $flops
  dict incr totals crossings $crossings
  dict set totals length [expr {[dict get $totals length] + $length}]
  dict incr totals holds $holds
}
puts [format "Scan steps: all chains, %d flops, %d steps across leaves, %.1f um of steps, %d hold cells" \
  [dict get $totals flops] [dict get $totals crossings] [dict get $totals length] [dict get $totals holds]]
if {$failed} {
  exit 1
}
