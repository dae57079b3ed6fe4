# Threshold voltage mix

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL: no database to count (CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)

# Count the standard cells of each flavour, taps, fill and decap aside
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
if {!$total} {
  puts "FAIL: no standard cells in [file tail $::env(CHECK_DB)]"
  exit 1
}

foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "%-5s %7d cells %5.1f%%" $label [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
# Hold SLVT to 35% of the cells
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > 35.0} {
  puts [format "FAIL: SLVT share %.1f%% is over 35%%" $share]
  exit 1
}
puts [format "count_vt: SLVT share %.1f%% of %d cells, within 35%%" $share $total]
