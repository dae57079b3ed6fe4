# Fault: a clock buffer left driving nothing

# Read the database named by FAULT_DB
if {![info exists ::env(FAULT_DB)] || ![file exists $::env(FAULT_DB)]} {
  puts "FAIL: no database to damage (FAULT_DB)"
  exit 1
}
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Pick the first leaf buffer of the register tree by name
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend leaves [$inst getName]
  }
}
if {![llength $leaves]} {
  puts "FAIL: no leaf clock buffer in $::env(FAULT_DB)"
  exit 1
}
set buffer [$block findInst [lindex [lsort $leaves] 0]]
set input [[$buffer findITerm A] getNet]
set output [[$buffer findITerm Y] getNet]

# Hang its loads on its input net, as a step that moves a group up the tree
# would, and leave the buffer on its empty net
set moved 0
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $buffer} {
    $iterm disconnect
    $iterm connect $input
    incr moved
  }
}
if {!$moved} {
  puts "FAIL: [$buffer getName] has no load to move"
  exit 1
}
puts "Fault: $moved loads of [$buffer getName] moved to [$input getName], the buffer drives nothing"
write_db $::env(FAULT_DB)
