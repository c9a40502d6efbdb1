read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
source [file dirname [info script]]/top_droute.tcl
source [file dirname [info script]]/eco_procs.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set reports $::env(TOP_REPORTS)
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "eco"}]
set block [ord::get_db_block]

# ROUTED PARASITICS
# The last setup and hold misses show only on extracted wires, so the repair
# reads the routed database's own extraction (flow/scripts/top_extract.tcl),
# once for each corner. Nets that the repair changes are estimated from
# placement.
set_routing_layers -signal $min_routing_layer-$groute_top_layer -clock $min_clock_layer-$groute_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
set_global_routing_layer_adjustment $groute_top_layer 1.0
channel_layer_adjustments
global_route -start_incremental
proc read_extraction {} {
    estimate_parasitics -placement
    foreach corner $::lib_corners {
        read_spef -corner $corner $::env(TOP_SPEF)
    }
}
read_extraction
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

set before [net_snapshot $block]
set masters [master_snapshot $block]

# PIPE LEAF BALANCE
# The pipes' branch runs on M6 and M7 under a rule of its own, so its delay
# should move little from the global route to this extraction. Each pipe's
# clk pin is compared with the global route's figure, and a leaf is resized
# on the extracted wires only where that gains at least pipe_leaf_gain.
source [file dirname [info script]]/top_clock.tcl
set dbu [$block getDbUnitsPerMicron]
set clock_root [[$block findBTerm clk] getNet]
set pipe_names {}
foreach number {0 1 2 3 4 5 6 7} {
    lappend pipe_names u_pipe$number
}
write_pipe_clock $reports/${stage}_pipe_clock.txt $pipe_names
set global_file $reports/route_global_pipe_clock.txt
if {[file exists $global_file]} {
    set handle [open $global_file]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line corner name arrival
        puts [format "top_$stage: %s %s clk pin %.1f ps, %+.1f ps since the global route" $corner $name \
            [pin_arrival $name/clk $corner] [expr {[pin_arrival $name/clk $corner] - $arrival}]]
    }
    close $handle
}
set resized_leaves [balance_pipe_leaves $pipe_names 0 $pipe_leaf_gain]
puts "top_$stage: [llength $resized_leaves] pipe leaves resized ($resized_leaves)"
# Each size tried leaves its leaf's nets marked for new parasitics, and the
# repair below then stopped with EST-0104 (top_route_17). The extraction is
# read again: the leaves' wires are unchanged, and a new size changes only
# pin capacitances, which come from the Liberty.
read_extraction
clock_spread $pipe_names

# REPAIR
# Routed nets that detour run slower than their estimates, so slew is
# repaired first, with a margin for the new wires' detours. Setup is
# repaired by sizing and threshold voltage only: rebuffering builds its nets
# from the stored global routes and stopped there with RSZ-0074.
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
repair_hold $eco_hold_margin

# PIPE INPUT WIRES
# repair_design judges a net at its driver, and the pipe's view sets no
# transition limit on its inputs, so a net that climbs to a north pipe on a
# thin layer stays slow at the pin. Once extracted, u_pipe1/cmd_data[23]
# read 344.7 ps at SS after 116 um of M3 along the die's west edge, with a
# 41 ps edge at its driver (top_eco2_try). Each signal net whose
# pipe input is over the slew margin takes twice the spacing, for less
# coupling, and is routed again. The layers keep their own width: the kit
# allows only odd multiples of the minimum width on M4 and above, which
# double width broke (the clock branch of top_route_18). The rule leaves M1
# and M2 at their own spacing: with it on every layer, 42 such nets left the
# ECO route with 669 markers after four rounds (against none for 160 nets
# without it), and the cells' pins sit on M1 and M2.
set slew_limit [expr {(1.0 - $eco_slew_margin / 100.0) * $pipe_input_slew}]
set spaced_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hsr_pipe" *] -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $spaced_nets} {
        lappend spaced_nets $net
        puts [format "top_$stage: %s %.1f ps, net %s spaced" [get_full_name $pin] \
            [get_property $pin slew_max] [$net getName]]
    }
}

legalize_new_cells $block $masters
set rerouted [unroute_changed_nets $block $before]

if {[llength $spaced_nets]} {
    create_ndr -name pipe_input_spaced -spacing {M3:M7 *2}
    foreach net $spaced_nets {
        assign_ndr -ndr pipe_input_spaced -net [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        # A new connection marks the net for the incremental global route.
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    incr rerouted [llength $spaced_nets]
    puts "top_$stage: [llength $spaced_nets] nets into the pipes spaced"
}

# Only the nets whose pins changed or moved are routed again, with the few
# nets that end on a pin at a gcell edge (route_with_retry). Taking the wires
# off the nets of the cells beside each changed one as well tripled the nets
# routed again in top_route_8 (2,149 against 678) and did not prevent the
# DRT-1231 stops, which came from wire ends of untouched nets.
puts "top_$stage: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
global_connect

# ECO ROUTE
# TOP_DROUTE_ITERATIONS bounds the router as in the detailed route stage.
if {$rerouted} {
    set iterations {}
    if {[info exists ::env(TOP_DROUTE_ITERATIONS)]} {
        set iterations [list -droute_end_iter $::env(TOP_DROUTE_ITERATIONS)]
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    route_with_retry top_$stage $reports/${stage}_drc.rpt $iterations
    check_antennas -report_file $reports/${stage}_antennas.rpt
    if {![design_is_routed]} {
        error "top_$stage: nets left unrouted"
    }
}
report_design_area
write_db $::env(TOP_OUT)
