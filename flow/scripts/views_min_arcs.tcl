# EARLY CLOCK-TO-OUTPUT ARCS
# write_timing_model writes one arc from clk to each registered output, with
# the late (max) delay and no derate, and the top times its hold checks with
# that arc too. The early delay through the same flop is shorter: the pipe's
# clock tree and the pins' early capacitances make it 17 ps less for
# vis_data[12] at SS, and in top_route_19 flat timing found a 4.3 ps hold
# miss into vis_data_q[58] that the view's arc hid. Each such output gets a
# second arc from clk with the early delay and output transition, measured
# here without derates (the top derates the pipe's arcs itself) over the
# first arc's own load index. With two arcs, late analysis takes the later
# and early analysis the earlier. OpenSTA keeps one of two timing groups
# that agree in pins, type and conditions, so the early group carries an
# sdf_cond label of its own; no SDF is written from the view. The early arcs are timed with the fastest
# clk edge that the top gives a pipe, since a faster edge reaches the flops
# sooner.
proc add_early_output_arcs {view_file clock_name clock_transition} {
    set handle [open $view_file]
    set lines [split [read $handle] \n]
    close $handle

    # The arcs to extend: in each output pin, its rising_edge timing group on
    # the clock, with that group's first load index.
    set arcs {}
    set pin ""
    set direction ""
    set depth 0
    set group_start -1
    set group_depth -1
    set number 0
    foreach line $lines {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
            set pin $name
            set direction ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> value]} {
            set direction $value
        } elseif {$direction eq "output" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set group_start $number
            set group_depth $depth
            set related ""
            set type ""
            set index ""
            set template ""
        } elseif {$group_start >= 0} {
            regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
            regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
            if {$index eq ""} { regexp {^\s*index_1\s*\(\s*"([^"]+)"\s*\)} $line -> index }
            if {$template eq ""} { regexp {^\s*cell_rise\s*\(\s*(\w+)\s*\)} $line -> template }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$group_start >= 0 && $depth == $group_depth} {
            if {$related eq $clock_name && $type eq "rising_edge"} {
                if {$index eq "" || $template eq ""} {
                    error "views_min_arcs: the arc from $clock_name to $pin has no load table"
                }
                lappend arcs [list $number $pin [lmap load [split $index ,] {string trim $load}] $template]
            }
            set group_start -1
        }
        incr number
    }
    if {$depth != 0} {
        error "views_min_arcs: unbalanced braces in $view_file"
    }
    if {![llength $arcs]} {
        error "views_min_arcs: $view_file has no rising_edge arc from $clock_name to an output"
    }

    # Early arrivals and transitions at each load, without derates.
    unset_timing_derate
    set_input_transition $clock_transition [get_ports $clock_name]
    set loads [lindex $arcs 0 2]
    foreach arc $arcs {
        if {[lindex $arc 2] ne $loads} {
            error "views_min_arcs: the arcs to [lindex $arcs 0 1] and [lindex $arc 1] have different load indices"
        }
    }
    set ports [get_ports [lmap arc $arcs {lindex $arc 1}]]
    foreach load $loads {
        set_load -pin_load $load $ports
        foreach arc $arcs {
            set pin [lindex $arc 1]
            foreach transition {rise fall} {
                set ends [find_timing_paths -path_delay min -${transition}_to [get_ports $pin] -group_path_count 1]
                if {[llength $ends] != 1} {
                    error "views_min_arcs: no early $transition path to $pin"
                }
                set end [lindex $ends 0]
                set start [get_property $end startpoint]
                set start_clock [get_property $end startpoint_clock]
                if {$start_clock in {"" NULL} || [get_name $start_clock] ne $clock_name
                        || [$start is_top_level_port]} {
                    error "views_min_arcs: the early $transition path to $pin starts at [get_full_name $start], not at a register on $clock_name"
                }
                lappend delay($pin,$transition) [format %.5f [sta::time_sta_ui [[$end path] arrival]]]
                lappend slew($pin,$transition) [format %.5f [get_property [get_property $end endpoint] slew_min_$transition]]
            }
        }
    }
    set_load -pin_load 0 $ports

    # The second arc follows the first in each pin.
    set index [join [lmap load $loads {format %.5f $load}] ", "]
    set text {}
    set next 0
    foreach arc $arcs {
        lassign $arc number pin - template
        lappend text {*}[lrange $lines $next $number]
        set indent [lindex [regexp -inline {^\s*} [lindex $lines $number]] 0]
        lappend text "${indent}timing() \{" \
            "${indent}  related_pin : \"$clock_name\";" \
            "${indent}  timing_type : rising_edge;" \
            "${indent}  sdf_cond : \"early_arc\";"
        foreach {table kind transition} {cell_rise delay rise rise_transition slew rise cell_fall delay fall fall_transition slew fall} {
            set values [set ${kind}($pin,$transition)]
            lappend text "${indent}  $table\($template\) \{" \
                "${indent}    index_1(\"$index\");" \
                "${indent}    values(\"[join $values ,]\");" \
                "${indent}  \}"
        }
        lappend text "${indent}\}"
        set next [expr {$number + 1}]
    }
    lappend text {*}[lrange $lines $next end]
    set handle [open $view_file w]
    puts -nonewline $handle [join $text \n]
    close $handle
    return [llength $arcs]
}
