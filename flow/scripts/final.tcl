set lib_corners {SS FF}
source flow/scripts/libraries.tcl
source $::env(SETTINGS)
source flow/scripts/eco_procs.tcl
set build $::env(BUILD_DIR)
set design $::env(LEVEL)
set reports $build/reports

read_db $build/6_eco.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/${design}_flow.sdc

# FILL
filler_placement $fill_masters
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/6_final_$net.rpt
}

# DATABASE
# extract_parasitics drops the router's patches from the database, so the
# database and the DEF are written first.
write_db $build/6_final.odb
write_def $build/6_final.def

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# REPORTS
# The SPEF is read once for each corner, so the fast corner is not timed
# with the slow corner's annotation.
foreach corner $lib_corners {
    read_spef -corner $corner $build/6_final.spef
}

# SETUP RECOVERY
# Each logic cell on a path under the target takes its SLVT twin, which has
# the same footprint and pins, so the wiring and the parasitics stand.
set block [ord::get_db_block]
set swaps [swap_to_slvt $recovery_setup_slack $recovery_rounds final]

# The swaps are made again on the written database, which keeps the
# patches, and its DEF is written anew for the GDS.
if {[dict size $swaps]} {
    set written [odb::dbDatabase_create]
    odb::read_db $written $build/6_final.odb
    set written_block [[$written getChip] getBlock]
    dict for {name master} $swaps {
        [$written_block findInst $name] swapMaster [$written findMaster $master]
    }
    odb::write_db $written $build/6_final.odb
    odb::write_def $written_block $build/6_final.def
    odb::dbDatabase_destroy $written
}
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $build/6_final.v

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $lib_corners {
    set skew_report $reports/6_final_skew_[string tolower $corner].rpt
    report_clock_skew -setup -scenes $corner -digits 1 > $skew_report
    report_clock_skew -hold -scenes $corner -digits 1 >> $skew_report
    report_clock_latency -scenes $corner -digits 1 >> $skew_report
    puts [format "clk mean register arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/6_final_hold.rpt
report_cell_usage
