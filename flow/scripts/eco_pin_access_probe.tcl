read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
set reports $::env(TOP_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# PROBE SETTINGS
# PROBE_FIELD names the distributor entry register whose D net is buffered,
# as in the ECO's slew repair (none leaves every net as routed).
set probe_field [setting PROBE_FIELD {tile_q[5]}]
set probe_buffer_cell BUFx4_ASAP7_75t_L
set probe_guard [setting PROBE_GUARD 0]
set probe_destroy [setting PROBE_DESTROY 1]
set probe_neighbours [setting PROBE_NEIGHBOURS 0]
set probe_pin_access [setting PROBE_PIN_ACCESS 1]
set probe_iterations [setting PROBE_ITERATIONS 1]

proc find_plain_inst {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    return NULL
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]
    }
    return [lsort $pins]
}

# Wire ends on cell pins at gcell edges, from the flow's own guard. The
# first round's workers are 7 gcells from the grid origin.
source [file dirname [info script]]/top_droute.tcl
proc boundary_pin_ends {} {
    set grid [[ord::get_db_block] getGCellGrid]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    return [lmap end [edge_pin_ends] {
        lassign $end net iterm layer x y
        list $net $iterm $layer $x $y [expr {($x - $x_origin) % (7 * $x_step) == 0 || ($y - $y_origin) % (7 * $y_step) == 0}]
    }]
}

# ROUTED STATE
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
foreach end [boundary_pin_ends] {
    lassign $end net iterm layer x y first_round
    puts [format "probe: %s ends at (%.3f, %.3f) on %s over %s/%s, %s" [$net getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $layer [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr {$first_round ? "a first-round worker edge" : "a gcell edge"}]]
}

# INCREMENTAL GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$groute_top_layer -clock $min_clock_layer-$groute_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
set_global_routing_layer_adjustment $groute_top_layer 1.0
channel_layer_adjustments
global_route -start_incremental

# BUFFER ONE BROADCAST NET
# The east half of the entries' D pins moves to a buffer at their centre,
# as repair_design splits a 33-pin net. The loads stay where they are.
set moved {}
if {$probe_field ne "none"} {
    set first [find_plain_inst "u_distributor.g_entry\[0\].${probe_field}\$_DFF_P_"]
    if {$first eq "NULL"} {
        error "probe: no distributor register $probe_field"
    }
    set net [[$first findITerm D] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        set plain [string map {\\ {}} [[$iterm getInst] getName]]
        if {[$iterm isInputSignal] && [string first ".${probe_field}\$" $plain] >= 0} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set loads [lsort -integer -index 1 $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set xs [lmap load $moved {lindex $load 1}]
    set ys [lmap load $moved {lindex $load 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    set pins [lmap load $moved {sta::find_pin [[[lindex $load 0] getInst] getName]/D}]
    insert_buffer -buffer_cell $probe_buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name probe_buffer -net_name probe_net
    puts [format "probe: %s split, %d of its %d entry loads behind probe_buffer at (%.3f, %.3f)" \
        [$net getName] [llength $moved] [llength $loads] $x $y]
}

# Cells that were there keep their places while the buffer is legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    lappend changed $net
}

# With PROBE_NEIGHBOURS the nets of the cells beside each moved load lose
# their signal wires too, as tried in top_route_8.
if {$probe_neighbours} {
    foreach load $moved {
        set box [[[lindex $load 0] getInst] getBBox]
        set margin [expr {round(0.3 * $dbu)}]
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin
                    || [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $changed} {
                    lappend changed $net
                }
            }
        }
    }
}

set unrouted 0
if {$probe_destroy} {
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
}
puts "probe: [llength $changed] nets changed, $unrouted lose their wires"
global_route -end_incremental -congestion_report_file $reports/probe_congestion.rpt

# GUARD
# With PROBE_GUARD the flow's own guard runs before the route.
if {$probe_guard} {
    unroute_edge_pin_ends probe
}

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set options [list -droute_end_iter $probe_iterations]
if {!$probe_pin_access} {
    lappend options -no_pin_access
}
set start [clock seconds]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/probe_drc.rpt -verbose 1 {*}$options} message]
set output [utl::teeStringEnd]
set minutes [expr {([clock seconds] - $start) / 60.0}]
if {$failed} {
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        puts [format "probe: stopped with DRT-1231 on %s after %.1f minutes" $pin $minutes]
    }
    if {![regexp {DRT-1231} $output]} {
        puts [format "probe: stopped after %.1f minutes: %s" $minutes $message]
    }
} else {
    set handle [open $reports/probe_drc.rpt]
    set markers [regexp -all {violation type:} [read $handle]]
    close $handle
    puts [format "probe: no stop, %d markers after round %d, %.1f minutes" $markers $probe_iterations $minutes]
}
if {[info exists ::env(PROBE_OUT)] && !$failed} {
    write_db $::env(PROBE_OUT)
}
