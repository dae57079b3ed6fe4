# Clock tree set-up

# Estimate clock wires on M5, whose resistance is far below the platform's average
set_wire_rc -clock -layer M5

# Take the memories off the clock while the tree is built. The builder would give
# them a tree of their own, clocked well ahead of the registers around them.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ::memory_clock_pins $iterm
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::memory_clock_pins] memory clock pins taken off the tree"

# Place each clock gate at the centre of its registers, then legalize. The
# builder roots each gated subtree at its gate, and the rotation gates stood
# up to 100 um off the centre of registers spread over the whole die.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] register_x register_y
      set x [expr {$x + $register_x}]
      set y [expr {$y + $register_y}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    incr moved
  }
}
detailed_placement
puts "Clock tree: $moved clock gates placed at the centre of their registers"
