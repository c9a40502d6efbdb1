# ECO on the pipe's routed database: the last setup and hold margins are
# mended on the database's own extraction (flow/scripts/top_extract.tcl,
# run in a session of its own before this one), and only the nets that the
# repair touched are routed again.
set lib_corners {SS FF}
source flow/scripts/libraries.tcl
source $::env(SETTINGS)
source flow/scripts/top_droute.tcl
source flow/scripts/eco_procs.tcl
set build $::env(BUILD_DIR)
set design $::env(LEVEL)
set reports $build/reports
set spef $::env(ECO_SPEF)

# MARGINS
# Sign-off read hold at FF 3.9 ps under this flow's extraction on the
# input-port paths of pipe_route_12 (+4.8 ps against +8.7 ps): the input
# budget is referred to the register nearest the clock's mean arrival, and
# the two extractions pick different registers. Hold is therefore repaired
# to 14 ps here, which leaves about 10 ps at sign-off. The final stage swaps
# logic on paths under recovery_setup_slack to SLVT; the ECO does the same
# to 60 ps first (swap_to_slvt), so that the hold repair sees the faster
# cells.
set eco_hold_margin 14
set eco_setup_slack 60
set eco_rounds 4

read_db $build/6_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/${design}_flow.sdc
set_dont_use $::env(DONT_USE)
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
global_route -start_incremental

# ROUTED PARASITICS
# Nets that the repair changes are estimated from placement; the rest keep
# the extraction, read once for each corner. The input budgets' reference
# register is chosen when the SDC is read, so it is read again on the
# extracted wires.
proc read_extraction {} {
    estimate_parasitics -placement
    foreach corner $::lib_corners {
        read_spef -corner $corner $::spef
    }
}
read_extraction
read_sdc flow/sdc/${design}_flow.sdc
read_extraction
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
set before [net_snapshot $block]
set masters [master_snapshot $block]

# SETUP
set swaps [swap_to_slvt $eco_setup_slack $eco_rounds eco]

# HOLD
# Each swap marks its nets for new parasitics, and the repair then stops
# with EST-0104, so the extraction is read again: the wires are unchanged,
# and a swap changes only pin capacitances, which come from the Liberty.
# Buffers are added on the extracted wires; setup is checked by the repair
# as it goes.
read_extraction
repair_timing -hold -hold_margin $eco_hold_margin -verbose
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min

legalize_new_cells $block $masters
set rerouted [unroute_changed_nets $block $before]
puts "eco: [dict size $swaps] cells to SLVT, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
global_connect
if {$rerouted} {
    route_with_retry eco $reports/6_eco_drc.rpt {}
    check_antennas -report_file $reports/6_eco_antennas.rpt
    if {![design_is_routed]} {
        error "eco: nets left unrouted"
    }
}
report_design_area
write_db $build/6_eco.odb
