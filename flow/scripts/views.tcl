set corner [string toupper $::env(VIEW_CORNER)]
set lib_corners $corner
source flow/scripts/libraries.tcl
source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set design $::env(LEVEL)

# CI writes views of the placed pipe, with estimated wires, so that the top
# can be placed without routing the pipe first.
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/6_final.odb"}]
set view_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build/6_final.spef"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
read_db $view_db

# The timing model counts the clock port's driver into every arc, so the
# views are written from the flow's SDC without it.
set ::env(SDC_CLOCK_DRIVER) 0
if {$view_spef eq "none"} {
    read_sdc flow/sdc/${design}_flow.sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc flow/sdc/${design}_flow.sdc
    read_spef $view_spef
}

# CLOCK EDGE
# An ideal edge at clk times the pipe's clock tree faster than the top
# drives it. The top's leaf buffer sits under each south pipe's clk pin, and
# each north pipe's leaf climbs over its south neighbour on M7. In
# top_route_7 the edges at the south pipes' pins were 18.6 to 20.4 ps at SS
# and 13.8 to 15.8 ps at FF, at the north pipes' 76.2 to 94.5 ps at SS and
# 74.6 to 93.2 ps at FF, and flat timing read each pipe's flops 20 to 36 ps
# later than its view's clock tree path. The views are timed with the mean
# edge of the eight pins at each corner (TT taken between SS and FF). At its
# latest sink a pipe then reads about 8 ps earlier (south) or later (north)
# in flat timing than in its view at SS, which the top's hold margin covers. A view of the placed
# pipe has an ideal clock and keeps write_timing_model's figures.
set routed_pipe [expr {$design eq "hsr_pipe" && $view_spef ne "none"}]
set clock_transition [dict get {SS 52 TT 51 FF 49} $corner]
if {$routed_pipe} {
    set_input_transition $clock_transition [get_ports clk]
}

set name [string tolower $corner]
set view_file $view_dir/${design}_$name.lib
write_timing_model -library_name ${design}_$name -cell_name $design $view_file

# CLOCK TREE PATHS
# The top balances its registers against the middle of the view's min_ and
# max_clock_tree_path. write_timing_model gave 247.7 ps for the latest clk
# sink at SS where the same session times it at 260.1 ps, so the two are
# replaced by the earliest and latest arrival of clk's edge at the pipe's
# clk sinks (registers, the registers behind clock gates and the register
# file macros), read here: the rising edge for cell_rise and the falling
# edge for cell_fall.
if {$routed_pipe} {
    set sinks [all_registers -clock_pins -clock [get_clocks clk]]
    if {![llength $sinks]} {
        error "views: clk reaches no register"
    }
    foreach transition {rise fall} {
        foreach min_max {min max} {
            set edge($transition,$min_max) {}
        }
    }
    # Arrivals are read from the timing graph, so timing is brought up to
    # date first.
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    # The falling edge leaves clk half a period after the rising one.
    set edge_time(rise) 0.0
    set edge_time(fall) [expr {[sta::time_sta_ui [[get_clocks clk] period]] / 2.0}]
    foreach pin $sinks {
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            foreach min_max {min max} {
                set path [sta::vertex_worst_arrival_path_rf $vertex $transition $min_max]
                if {$path eq "NULL"} continue
                set clock_edge [expr {$transition eq "rise" ? "\\^" : "v"}]
                if {![regexp " clk $clock_edge \\(clock prop\\)" [$path tag]]} continue
                lappend edge($transition,$min_max) [expr {[sta::time_sta_ui [$path arrival]] - $edge_time($transition)}]
            }
        }
    }
    set tree_path {}
    foreach transition {rise fall} {
        foreach min_max {min max} {
            if {[llength $edge($transition,$min_max)] != [llength $sinks]} {
                error "views: [expr {[llength $sinks] - [llength $edge($transition,$min_max)]}] clk sinks without a $transition $min_max arrival"
            }
        }
        dict set tree_path min_clock_tree_path $transition [tcl::mathfunc::min {*}$edge($transition,min)]
        dict set tree_path max_clock_tree_path $transition [tcl::mathfunc::max {*}$edge($transition,max)]
    }
    set handle [open $view_file]
    set text [read $handle]
    close $handle
    if {![regexp -indices {pin\("?clk"?\)\s*\{.*?\n    \}} $text clk_range]} {
        error "views: $view_file has no pin clk"
    }
    set clk_text [string range $text {*}$clk_range]
    dict for {type values} $tree_path {
        foreach transition {rise fall} {
            set pattern [format {(timing_type : %s;.*?cell_%s\(scalar\) \{\s*values\(")[-0-9.]+("\))} $type $transition]
            set value [format %.5f [dict get $values $transition]]
            if {![regsub $pattern $clk_text "\\1$value\\2" clk_text]} {
                error "views: $view_file states no $type cell_$transition for clk"
            }
        }
        puts [format "views: %s rise %.1f ps, fall %.1f ps over %d clk sinks" $type \
            [dict get $values rise] [dict get $values fall] [llength $sinks]]
    }
    set text [string replace $text {*}$clk_range $clk_text]
    set handle [open $view_file w]
    puts -nonewline $handle $text
    close $handle

    # The unit's skew is the spread of the rising edge's late arrival over
    # its registers. The top's clock tree stage reads clk pin arrivals late
    # at SS and early at FF, and balances its registers against the middle
    # of the pipe's arrivals of the same kind. The Liberty view states only
    # the earliest early and the latest late arrival (about 35 ps apart at
    # one sink at SS, from the pins' early and late capacitances), so the
    # four figures go beside the view, one file a corner.
    set handle [open $view_dir/${design}_clk_$name.txt w]
    puts $handle "# Arrival (ps) of clk's rising edge at the pipe's clk sinks, early and late,"
    puts $handle "# with a $clock_transition ps edge at clk; written by flow/scripts/views.tcl."
    set line [format "corner %s transition %s sinks %d" $corner $clock_transition [llength $sinks]]
    foreach kind {early late} min_max {min max} {
        set times $edge(rise,$min_max)
        append line [format " %s_min %.1f %s_max %.1f %s_mean %.1f" $kind [tcl::mathfunc::min {*}$times] \
            $kind [tcl::mathfunc::max {*}$times] $kind [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    puts $handle $line
    close $handle
}
# Early clk-to-output arcs (flow/scripts/views_min_arcs.tcl), timed with the
# fastest clk edge that the top gave a pipe's clk pin in top_route_19: the
# south pipes' leaves, 28.2 to 28.7 ps at SS and 18.1 to 18.5 ps at FF (TT
# taken between). The view's own arcs and clock tree paths above keep the
# mean edge. This changes the session's derates and loads, so it comes last.
source [file dirname [info script]]/views_min_arcs.tcl
set early_transition [dict get {SS 28 TT 23 FF 18} $corner]
if {!$routed_pipe} {
    set early_transition 0
}
set early_arcs [add_early_output_arcs $view_file clk $early_transition]
puts "views: $early_arcs outputs with an early arc from clk at a $early_transition ps edge"

# The top routes nothing over the pipe below M7, so each layer that the
# pipe uses is one obstruction over the whole block.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
