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
proc add_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# PIPE INSERTION
# A pipe's flops see its clk pin's arrival plus the pipe's own insertion
# delay, which the view states as min_ and max_clock_tree_path. The middle of
# the two is taken.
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
    } else {
        set insertion($corner) [expr {($earliest + $latest) / 2.0}]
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
