source flow/scripts/libraries.tcl
source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set design $::env(LEVEL)

read_db $build/3_pdn.odb
read_sdc flow/sdc/${design}_flow.sdc
source $platform_dir/setRC.tcl
# Synthesis reads the same list from the Makefile.
set_dont_use $::env(DONT_USE)
set_max_fanout $max_fanout [current_design]

source flow/scripts/scan_swap.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
global_connect

source flow/scripts/scan_stitch.tcl

# SUPPLY CHECKS
# The cells are not on rows yet, so the grid check takes the fixed
# instances only, and every cell's supply pins are checked by net.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/reports/4_1_global_$net.rpt
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]"
}

write_db $build/4_1_global.odb
