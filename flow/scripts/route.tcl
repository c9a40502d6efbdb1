set lib_corners {SS FF}
source flow/scripts/libraries.tcl
source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set design $::env(LEVEL)
set reports $build/reports
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
    read_db $build/5_cts.odb
} elseif {$step eq "detailed"} {
    read_db $build/5_1_grt.odb
} else {
    error "ROUTE_STEP must be global or detailed, not $step"
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/${design}_flow.sdc
set_dont_use $::env(DONT_USE)
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

if {$step eq "global"} {
    # GLOBAL ROUTE
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
    pin_access
    global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
    estimate_parasitics -global_routing
    puts "after global route:"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min

    # REPAIR ON ROUTED PARASITICS
    # Slew is repaired 10% under the limit, because extraction after the
    # detailed route read the scan-enable tree of pipe_route_11 up to 2.4%
    # over it (13 bitmap flops at 327.6 ps against 320 at SS).
    repair_design -slew_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -verbose
    repair_timing -hold -hold_margin $groute_hold_margin -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
    check_placement -verbose
    global_connect

    # REPORTS
    estimate_parasitics -global_routing
    report_design_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach corner $lib_corners {
        set skew_report $reports/5_1_grt_skew_[string tolower $corner].rpt
        report_clock_skew -setup -scenes $corner -digits 1 > $skew_report
        report_clock_skew -hold -scenes $corner -digits 1 >> $skew_report
        report_clock_latency -scenes $corner -digits 1 >> $skew_report
    }
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $reports/5_1_grt_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $reports/5_1_grt_hold.rpt

    write_db $build/5_1_grt.odb
} else {
    # DETAILED ROUTE
    if {![grt::have_routes]} {
        error "5_1_grt.odb holds no global routes"
    }
    detailed_route -output_drc $reports/6_route_drc.rpt -output_maze $build/logs/6_route_maze.log \
        -drc_report_iter_step 5 -verbose 1
    check_antennas -report_file $reports/6_route_antennas.rpt
    if {![design_is_routed]} {
        error "nets left unrouted"
    }
    report_design_area

    write_db $build/6_route.odb
}
