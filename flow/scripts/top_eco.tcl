read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
source [file dirname [info script]]/top_droute.tcl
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
# The port budgets' reference register is the one nearest the mean arrival,
# chosen when the SDC is read, so the SDC is read again on the extracted
# wires. Port loads set by a later SDC are timed only once the SPEF is read
# again.
read_sdc $::env(TOP_SDC)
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
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Routed nets that detour run slower than their estimates, so slew is
# repaired first, with a margin for the new wires' detours. Setup is
# repaired by sizing and threshold voltage only: rebuffering builds its nets
# from the stored global routes and stopped there with RSZ-0074.
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
repair_hold $eco_hold_margin

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that their neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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

# A pin beside a new or resized cell can lose its access point, and the
# router then stops with DRT-1231. The signal nets of each cell that stands
# within neighbour_gap of a changed one, in its row or the rows above and
# below, lose their wires too; clock nets keep theirs. In top_route_8 this
# did not prevent the stops, which came on the same scan pins as before
# (not beside a changed cell), and it tripled the nets routed again.
set neighbour_gap 0.3
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
set cleared 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $neighbour_gap * $dbu}]
    set high [expr {[$box xMax] + $neighbour_gap * $dbu}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set beside {}
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
        if {[dict exists $rows $y]} {
            lappend beside {*}[dict get $rows $y]
        }
    }
    foreach entry $beside {
        lassign $entry x0 x1 other
        if {$other eq $inst || $x1 < $low || $x0 > $high} continue
        incr neighbours
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
}
puts "top_eco: $neighbours cells beside changed ones, $cleared of their nets lose their wires"
set rerouted [expr {$rerouted + $cleared}]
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
    route_with_retry top_eco $reports/eco_drc.rpt $iterations
    check_antennas -report_file $reports/eco_antennas.rpt
    if {![design_is_routed]} {
        error "top_eco: nets left unrouted"
    }
}
report_design_area
write_db $::env(TOP_OUT)
