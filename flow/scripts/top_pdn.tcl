read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The strip's rows get M1 and M2 followpins, stacked straight up to M7. M7
# straps (one every 5.4 um, 12% of the M7 tracks) feed the pipes' M6 pins and
# leave the north row's signals room to cross the south row. M8 and M9 spread
# the current with each net every 25 um, half the 50 um bump pitch. The bump
# sources and the strap offsets that line up with them come with the bump map.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0

# Cut pitches above M6 follow the deck's via spacing (45 nm on V6, 57 nm on
# V8), which pdngen's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PIPES
# Each pipe brings its own grid up to M6 pins. The top's M7 straps cross
# those pins and take vias wherever they overlap.
define_pdn_grid -macro -name pipes -cells hsr_pipe -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

write_db $::env(TOP_OUT)
