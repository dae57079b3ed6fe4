# Scan simulation netlist

set database $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)
if {![file exists $database]} {
  puts "FAIL: no database at $database"
  exit 1
}
read_db $database

# Collect the masters without logic (taps, fill, decap)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins || [regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

# Write the logic netlist
write_verilog -remove_cells $physical $netlist
puts "Netlist: [file tail $database] -> $netlist ([llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical-only masters left out)"
