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
