read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set reports $::env(TOP_REPORTS)
set step $::env(TOP_ROUTE_STEP)

# Signals stop at M7, since M8 and M9 carry power only. The global router
# also gets M8, with no capacity, so that it sees M7 over the pipes
# (flow/hsr/settings.tcl).
set_routing_layers -signal $min_routing_layer-$groute_top_layer -clock $min_clock_layer-$groute_top_layer

if {$step eq "global"} {
    # GLOBAL ROUTE
    # The router writes a congestion report only where overflow is left, so
    # reports of an earlier run are removed first.
    file delete {*}[glob -nocomplain $reports/route_global_congestion*.rpt]
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
    set_global_routing_layer_adjustment $groute_top_layer 1.0
    channel_layer_adjustments
    edge_obstructions
    pin_access
    global_route -congestion_report_file $reports/route_global_congestion.rpt -allow_congestion -verbose
    estimate_parasitics -global_routing
    puts "after global route:"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
        > $reports/route_global_raw_hold.rpt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
        > $reports/route_global_raw_setup.rpt

    # PIPE CLOCK ON ROUTED WIRES
    # Each pipe's flops against the top's registers' mean, on routed wires.
    # Delay buffers added here and routed again moved the west pipes' branch
    # by up to 120 ps at FF, and repair_design then stopped with EST-0104, so
    # only the leaves' sizes change here, further down.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_root [[$block findBTerm clk] getNet]
    source [file dirname [info script]]/top_clock.tcl
    set balance [open $reports/route_global_balance.txt w]
    foreach corner {SS FF} {
        set top [mean_clock_arrival clk $corner]
        foreach number {0 1 2 3 4 5 6 7} {
            set flops [expr {[pin_arrival u_pipe$number/clk $corner] + $insertion($corner)}]
            puts $balance [format "%s u_pipe%d flops %+.1f ps against the top's registers (%.1f ps)" \
                $corner $number [expr {$flops - $top}] $top]
        }
    }
    close $balance
    puts [exec cat $reports/route_global_balance.txt]

    # REPAIR ON ROUTED PARASITICS
    # TOP_REPAIR=0 leaves timing repair out, as at the clock tree. Slew is
    # repaired with a margin, since the detailed router's detours and
    # neighbours slow the wires further.
    repair_design -slew_margin $groute_slew_margin
    global_route -start_incremental
    set resized_leaves [balance_pipe_leaves [lmap number {0 1 2 3 4 5 6 7} {string cat u_pipe $number}] 0]
    puts "top_route: [llength $resized_leaves] pipe leaves resized on the global routes ($resized_leaves)"
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/route_global_congestion_design.rpt
    estimate_parasitics -global_routing
    if {![info exists ::env(TOP_REPAIR)] || $::env(TOP_REPAIR)} {
        repair_timing -setup -setup_margin $setup_margin -verbose
        repair_hold $hold_margin
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/route_global_congestion_timing.rpt
    check_placement -verbose
    global_connect

    # OVERFLOW
    # Overflow left by the global route is fixed in the floorplan or the
    # placement, never handed to the detailed router. The congested database
    # is kept apart for the congestion map.
    set overflow 0
    foreach congestion_file [glob -nocomplain $reports/route_global_congestion*.rpt] {
        set congestion [open $congestion_file]
        incr overflow [regexp -all {violation type} [read $congestion]]
        close $congestion
    }
    if {$overflow} {
        write_db [file rootname $::env(TOP_OUT)]_congested.odb
        error "top_route: $overflow congested gcells remain after global route"
    }

    # PIPE SIDE EDGES
    # A guide across a closed pipe side edge (top_libs.tcl) is a via that the
    # detailed router can land only on the pipe's obstruction. The check
    # counted 18 such guides on top_route_15's global routes, made before
    # the closures.
    set crossings [pipe_side_crossings]
    set crossing_report [open $reports/route_global_side_crossings.txt w]
    puts $crossing_report "# Guides across the closed pipe side edges: net, layer, pipe, side, edge x (um), guide y (um)"
    foreach crossing $crossings {
        puts $crossing_report $crossing
    }
    close $crossing_report
    puts "top_route: [llength [pipe_side_edges]] pipe side edges closed, [llength $crossings] guides cross them"
    if {[llength $crossings]} {
        write_db [file rootname $::env(TOP_OUT)]_congested.odb
        error "top_route: [llength $crossings] guides cross a closed pipe side edge ($reports/route_global_side_crossings.txt)"
    }

    # REPORTS
    estimate_parasitics -global_routing
    write_pipe_clock $reports/route_global_pipe_clock.txt [lmap number {0 1 2 3 4 5 6 7} {string cat u_pipe $number}]
    report_design_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_clock_skew -setup -digits 1 > $reports/route_global_skew.rpt
    report_clock_skew -hold -digits 1 >> $reports/route_global_skew.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $reports/route_global_setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $reports/route_global_hold.rpt
} elseif {$step eq "detailed"} {
    # DETAILED ROUTE
    if {![grt::have_routes]} {
        error "top_route: $::env(TOP_DB) holds no global routes"
    }
    # TOP_DROUTE_ITERATIONS bounds the router's rounds for a pass that must
    # reach extraction in a fixed time, leaving its markers to sign-off.
    set iterations {}
    if {[info exists ::env(TOP_DROUTE_ITERATIONS)]} {
        set iterations [list -droute_end_iter $::env(TOP_DROUTE_ITERATIONS)]
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    # The markers are written after every round, so a run stopped by hand
    # still shows what it was fighting.
    detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$iterations
    check_antennas -report_file $reports/route_antennas.rpt
    if {![design_is_routed]} {
        error "top_route: nets left unrouted"
    }
    report_design_area
} else {
    error "top_route: TOP_ROUTE_STEP must be global or detailed, not $step"
}

write_db $::env(TOP_OUT)
