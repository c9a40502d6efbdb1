# CLOCK HELPERS
# Shared by the clock tree stage and the global route stage, which both
# measure the pipes' clock against the top's registers and add buffers.
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc centre {box} { return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] }

proc late_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    return [sta::time_sta_ui [$path arrival]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc add_buffer {name master input output x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}
# Takes a buffer out and hands its loads back to its input net
proc drop_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
proc add_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# PIPE INSERTION
# A pipe's flops see its clk pin's arrival plus the pipe's own insertion
# delay. A view timed with an ideal clock has none; otherwise the middle of
# the arrivals that the views stage writes beside each view is taken.
proc clock_tree_paths {lib_file} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    if {![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $text -> pin_text]} {
        error "top_clock: $lib_file has no pin clk"
    }
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
        if {![regexp $pattern $pin_text -> value]} {
            error "top_clock: $lib_file states no $type for clk"
        }
        lappend values $value
    }
    return $values
}
set pipe_lib(SS) $::env(TOP_PIPE_LIB)
set pipe_lib(FF) [file dirname $::env(TOP_PIPE_LIB)]/hsr_pipe_ff.lib
foreach corner {SS FF} {
    lassign [clock_tree_paths $pipe_lib($corner)] earliest latest
    if {$earliest == 0.0} {
        # A view written before the pipe's tree counts its arcs from an ideal
        # clock at the pin. Its max_clock_tree_path is then the delay of the
        # unbuffered clock net and means nothing, and the pipe adds no delay.
        puts "top_clock: $pipe_lib($corner) is timed with an ideal clock, pipe insertion taken as 0"
        set insertion($corner) 0.0
        set pipe_range($corner) {0.0 0.0}
    } else {
        # The clk pins are read late at SS and early at FF (pin_arrival),
        # and the pipe's arrivals of the same kind come from the file that
        # the pipe's views stage writes beside each view.
        set kind [expr {$corner eq "SS" ? "late" : "early"}]
        set clk_file [file dirname $pipe_lib($corner)]/hsr_pipe_clk_[string tolower $corner].txt
        set handle [open $clk_file]
        set text [read $handle]
        close $handle
        if {![regexp "${kind}_min (\\S+) ${kind}_max (\\S+)" $text -> first last]} {
            error "top_clock: $clk_file states no $kind arrivals"
        }
        set insertion($corner) [expr {($first + $last) / 2.0}]
        set pipe_range($corner) [list $first $last]
        puts [format "top_clock: pipe insertion at %s %.1f ps (%s arrivals %.1f to %.1f ps, %s)" \
            $corner $insertion($corner) $kind $first $last $clk_file]
    }
}

proc pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
    if {$corner eq "SS"} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        return [expr {[sta::time_sta_ui [$path arrival]] / 1.05}]
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    return [expr {[sta::time_sta_ui [$path arrival]] / 0.95}]
}

# A chain of delay buffers from a net to the given loads.
proc delay_loads {net loads count x y} {
    global block delay_buffer
    set upstream $net
    for {set i 0} {$i < $count} {incr i} {
        set output [add_net clk_balance_[incr ::balance_count]]
        add_buffer u_clk_balance_$::balance_count $delay_buffer $upstream $output $x $y
        set upstream $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $upstream
    }
}

# REGISTER TREE
# The tree as parent nets, with the registers under clk.
proc register_tree {} {
    global block clock_root
    set parent [dict create]
    set sinks [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set net [$clock_pin getNet]
        set path {}
        while {$net ne $clock_root} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set input [clock_input [$driver getInst]]
            if {$input eq "NULL"} break
            dict set parent $net [$input getNet]
            set net [$input getNet]
        }
        if {$net eq $clock_root} {
            dict lappend sinks [[$clock_pin getNet] getName] $clock_pin
        }
    }
    return [list $parent $sinks]
}

# CLOCK SPREAD
# At each corner the spread runs from the earliest to the latest clock pin
# of the unit, at late arrivals as flat timing takes them: each top register
# at its own pin, and a pipe's flops from its clk pin plus anything between
# the view's min_ and max_clock_tree_path. Arrivals are taken midway
# between early and late (OCV is 5% either way), then derated late.
proc nominal_arrival {iterm corner} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    if {$corner eq "SS"} {
        return [expr {[sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]] / 1.05}]
    }
    return [expr {[sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]] / 0.95}]
}

proc clock_spread {pipe_names} {
    global pipe_range
    sta::worst_slack_cmd max
    lassign [register_tree] parent sinks
    set result {}
    foreach corner {SS FF} {
        set times {}
        dict for {name pins} $sinks {
            foreach iterm $pins { lappend times [expr {1.05 * [nominal_arrival $iterm $corner]}] }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lassign $pipe_range($corner) earliest latest
        set offsets [lmap name $pipe_names {
            expr {1.05 * [pin_arrival $name/clk $corner] + ($earliest + $latest) / 2 - $mean}
        }]
        dict set result $corner [dict create low [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
            high [expr {[tcl::mathfunc::max {*}$times] - $mean}] half [expr {($latest - $earliest) / 2}] \
            offsets $offsets]
        puts [format "top_clock: %s top registers %.1f ps (%+.1f to %+.1f), pipes' flops %+.1f to %+.1f ps against them, spread %.1f ps" \
            $corner $mean [dict get $result $corner low] [dict get $result $corner high] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [spread [dict get $result $corner] 0.0]]
    }
    return $result
}

# Spread of one corner's measure with the pipes moved by shift against the top
proc spread {corner_measure shift} {
    set offsets [dict get $corner_measure offsets]
    set half [dict get $corner_measure half]
    set high [expr {max([dict get $corner_measure high], [tcl::mathfunc::max {*}$offsets] + $shift + $half)}]
    set low [expr {min([dict get $corner_measure low], [tcl::mathfunc::min {*}$offsets] + $shift - $half)}]
    return [expr {$high - $low}]
}

proc mean_offset {corner_measure} {
    set offsets [dict get $corner_measure offsets]
    return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}


# PIPE LEAF SIZES
# Each pipe's leaf takes the size from pipe_leaf_masters that brings its
# flops closest to the middle of the top registers' arrivals at both corners,
# among the sizes whose edge at the clk pin is within the limit. The sizes
# are timed on the parasitics in hand, so the ECO repeats the choice on
# extracted wires, where a pipe is changed only when it gains at least
# min_gain.
proc balance_pipe_leaves {pipe_names estimate {min_gain 0.0}} {
    global block pipe_leaf_masters pipe_clock_slew pipe_leaf_buffer
    set table [dict create]
    set slews [dict create]
    set original [dict create]
    foreach name $pipe_names {
        set leaf [$block findInst u_clk_pipe_leaf[string range $name 6 end]]
        dict set original $name [[$leaf getMaster] getName]
    }
    foreach master $pipe_leaf_masters {
        foreach name $pipe_names {
            [$block findInst u_clk_pipe_leaf[string range $name 6 end]] swapMaster [[ord::get_db] findMaster $master]
        }
        if {$estimate} {
            estimate_parasitics -placement
        }
        set measure [clock_spread $pipe_names]
        foreach name $pipe_names {
            set error 0.0
            foreach corner {SS FF} {
                set corner_measure [dict get $measure $corner]
                set centre [expr {([dict get $corner_measure high] + [dict get $corner_measure low]) / 2}]
                set offset [lindex [dict get $corner_measure offsets] [lsearch $pipe_names $name]]
                set error [expr {max($error, abs($offset - $centre))}]
            }
            dict set table $name $master $error
            dict set slews $name $master [get_property [get_pins $name/clk] slew_max]
        }
    }
    set changed {}
    foreach name $pipe_names {
        set limit [expr {max($pipe_clock_slew, [dict get $slews $name $pipe_leaf_buffer])}]
        dict for {master slew} [dict get $slews $name] {
            if {$slew > $limit && $master ne [dict get $original $name]} {
                dict unset table $name $master
            }
        }
        set best [dict get $original $name]
        set error [dict get $table $name $best]
        set kept $error
        dict for {master candidate} [dict get $table $name] {
            if {$candidate < $error} {
                set error $candidate
                set best $master
            }
        }
        if {$kept - $error < $min_gain} {
            set best [dict get $original $name]
            set error $kept
        }
        [$block findInst u_clk_pipe_leaf[string range $name 6 end]] swapMaster [[ord::get_db] findMaster $best]
        if {$best ne [dict get $original $name]} {
            lappend changed $name
        }
        puts [format "top_clock: %s leaf %s, %.1f ps from the top registers' middle (%.1f with %s)" \
            $name $best $error $kept [dict get $original $name]]
    }
    return $changed
}

# Each pipe's clk pin arrival at SS and FF, for comparing stages
proc write_pipe_clock {file_name pipe_names} {
    set handle [open $file_name w]
    foreach corner {SS FF} {
        foreach name $pipe_names {
            puts $handle [format "%s %s %.1f" $corner $name [pin_arrival $name/clk $corner]]
        }
    }
    close $handle
}
