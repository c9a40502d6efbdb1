source flow/scripts/libraries.tcl
source $::env(SETTINGS)
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macro supplies are M4 rails across its whole width. M5 straps over each
# macro take them up to the core's M6 straps, which cross the macro.
define_pdn_grid -name macro -macro -cells fakeregfile_128x64 -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid macro -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# pdngen also turns every rail and strap end that meets the die edge into a
# pin. Only the M6 straps stay pins, so the top joins the grid from M7 alone.
foreach name {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ne $grid_pin_layer} {
                odb::dbBox_destroy $shape
            }
        }
        if {![llength [$bpin getBoxes]]} {
            odb::dbBPin_destroy $bpin
        }
    }
}

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/3_pdn_$net.rpt
}

write_db $build/3_pdn.odb
