read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set reports $::env(TOP_REPORTS)
set block [ord::get_db_block]

# ROUTED PARASITICS
# The last setup and hold misses show only on extracted wires, so the repair
# reads the routed database's own extraction (flow/scripts/top_extract.tcl),
# once for each corner. Nets that the repair changes are estimated from
# placement.
set_routing_layers -signal $min_routing_layer-$groute_top_layer -clock $min_clock_layer-$groute_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
set_global_routing_layer_adjustment $groute_top_layer 1.0
global_route -start_incremental
estimate_parasitics -placement
foreach corner $lib_corners {
    read_spef -corner $corner $::env(TOP_SPEF)
}
puts "before the ECO:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Each net's pins, their cells and places, to find the nets that the repair
# touches.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}

# REPAIR
# Routed nets that detour run slower than their estimates, so slew is
# repaired first. Setup is repaired by sizing and threshold voltage only:
# rebuffering builds its nets from the stored global routes and stopped there
# with RSZ-0074.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
repair_hold $eco_hold_margin
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "top_eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect

# ECO ROUTE
# TOP_DROUTE_ITERATIONS bounds the router as in the detailed route stage.
if {$rerouted} {
    set iterations {}
    if {[info exists ::env(TOP_DROUTE_ITERATIONS)]} {
        set iterations [list -droute_end_iter $::env(TOP_DROUTE_ITERATIONS)]
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$iterations
    check_antennas -report_file $reports/eco_antennas.rpt
    if {![design_is_routed]} {
        error "top_eco: nets left unrouted"
    }
}
report_design_area
write_db $::env(TOP_OUT)
