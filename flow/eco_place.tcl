# Placement of ECO cells among fixed ones

# Place the given cells at legal sites near where they stand, moving no other
# cell. Only filler and decap cells around them are taken out, within a
# window that grows until the legaliser fits them, and the gaps are filled
# again. Every other cell is held LOCKED meanwhile and gets its status back.
proc place_new_cells {insts {window 3.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }

  while {$window <= 24.0} {
    # Take out the spacers within the window of a new cell
    set reach [expr {int($window * $dbu)}]
    set boxes {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
    set spacers 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      lassign [$other getLocation] x y
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbInst_destroy $other
          incr spacers
          break
        }
      }
    }

    # Legalise the new cells alone
    foreach inst [$block getInsts] {
      if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    foreach inst $insts {
      $inst setPlacementStatus PLACED
    }
    set legal [expr {![catch {detailed_placement} message]}]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
      }
    }
    puts "ECO placement: $spacers spacers taken out within $window um, legal $legal"
    if {$legal} {
      break
    }
    set window [expr {$window * 2}]
  }
  if {!$legal} {
    error "ECO placement: the new cells do not fit within 24 um of their places"
  }

  # Fill the gaps again and check
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
