# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps on M5 and M6. M5 runs over the memories and lands on their M4 pins. M6
# keeps a wider pitch to leave tracks for the rotation band.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Mesh on M8 and M9, joined to M6 by M7 straps under the M9 straps. VDD and VSS
# alternate every 10.8 um in both directions.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.128
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.6

# Vias. Above M5 the default cut arrays stand closer than the spacing rules allow.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories: the M5 straps reach their M4 supply pins. The grid's halo stays
# 0.08 um inside the rows' halo: at the full 1.08 um the rail on the last row's
# edge under a memory overlapped it by 3 nm, lost its vias to M5 for the
# memory's whole width, and drew 3.05% of drop at the west edge in the second
# layout's sign-off run.
set memory_halo_x [expr {$::env(MACRO_ROWS_HALO_X) - 0.08}]
set memory_halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - 0.08}]
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo [list $memory_halo_x $memory_halo_y $memory_halo_x $memory_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}
