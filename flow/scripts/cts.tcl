set lib_corners {SS FF}
source flow/scripts/libraries.tcl
source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set design $::env(LEVEL)

read_db $build/4_place.odb
read_sdc flow/sdc/${design}_flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Left on clk, the macros get a tree of their own that arrives well ahead
# of the flops around them. Their clock pins are taken off clk for the tree
# builder and joined to the register tree afterwards.
set macro_clock_iterms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name $macro_clock_pins {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "[$inst getName]/$name is not on clk"
        }
        $iterm disconnect
        lappend macro_clock_iterms $iterm
    }
}
puts "macro clock pins off the tree: [llength $macro_clock_iterms]"

# CLOCK TREE
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -repair_clock_nets

# MACROS ON THE REGISTER TREE
# The two clock pins of a macro load 50 fF, as much as a hundred flops, so
# each macro gets a buffer of its own beside its pins. With that load it
# takes about as long as a leaf buffer and the buffer above it together, so
# it is fed from the net above those two, on the way to the nearest leaf
# whose clock passes no clock gate.
proc free_running {net} {
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [expr {[[lindex $ports 0] getName] eq "clk"}]
        }
        set driver [driver_of $net]
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [input_of $driver]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_free [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set name [$net getName]
        if {![dict exists $leaf_free $name]} {
            dict set leaf_free $name [free_running $net]
        }
    }
}
set leaf_buffers {}
dict for {name free} $leaf_free {
    set driver [driver_of [$block findNet $name]]
    if {$free && $driver ne ""} {
        set feed [input_of $driver]
        set above [driver_of $feed]
        if {$above ne ""} {
            set feed [input_of $above]
        }
        lappend leaf_buffers [list {*}[center [$driver getBBox]] $feed]
    }
}
if {![llength $leaf_buffers]} {
    error "no leaf buffer on the free-running clk tree"
}

# Each macro buffer stands on the core's nearest M5 supply strap in the pin
# keep-out, beside the strap's vias. Between straps, on the bare rails, a
# buffer with this load dropped 0.5% of the supply.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
            lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
    }
}
set straps [lsort -integer -unique $straps]

set macro_pins [dict create]
foreach iterm $macro_clock_iterms {
    dict lappend macro_pins [$iterm getInst] $iterm
}
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($halo_pin * $dbu)}]
set index 0
dict for {macro pins} $macro_pins {
    lassign [center [[lindex $pins 0] getBBox]] pin_x pin_y
    set best ""
    foreach leaf $leaf_buffers {
        lassign $leaf x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set upper [lindex $best 1]
    foreach iterm $pins {
        $iterm connect $upper
    }
    set box [$macro getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - 2 * $dbu}]
        foreach strap $straps {
            if {$strap < [$box xMin] && $strap > [$box xMin] - $keepout} {
                set x $strap
            }
        }
    } else {
        set x [expr {[$box xMax] + $dbu / 2}]
        foreach strap [lreverse $straps] {
            if {$strap > [$box xMax] && $strap < [$box xMax] + $keepout} {
                set x $strap
            }
        }
    }
    set names [lmap iterm $pins {string cat [$macro getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell [lindex $cts_buffers 0] -net [$upper getName] -load_pins [get_pins $names] \
        -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    puts [format "%s on clkbuf_macro_%d at x %.2f um, fed from %s, %.1f um from its leaf buffer" [$macro getName] \
        $index [expr {$x / double($dbu)}] [$upper getName] [expr {[lindex $best 0] / double($dbu)}]]
    incr index
}
detailed_placement

# ROOT CHAINS APART
# From each load of clk down to the first net with more than one load, the
# tree is a chain of BUFx24. The register tree's root buffer and its first
# branch buffer stood on one spot of one strap and together dropped 0.53% of
# VDD (pipe_route_8), so each buffer of a chain is moved up its column by
# root_spread_rows rows from the one before.
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

set root_spread_rows 8
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    set step 0
    while {[string match BUF* [[$inst getMaster] getName]]} {
        if {$step} {
            lassign [$inst getLocation] x y
            $inst setLocation $x [expr {$y + $step * $root_spread_rows * $row_height}]
        }
        incr step
        set load [single_load [[$inst findITerm Y] getNet]]
        if {$load eq ""} {
            break
        }
        set inst [$load getInst]
    }
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which needs
# the tree and its parasitics before the SDC is read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/sdc/${design}_flow.sdc
estimate_parasitics -placement

set reports $build/reports
foreach corner $lib_corners {
    set skew_report $reports/5_cts_skew_[string tolower $corner].rpt
    report_clock_skew -setup -scenes $corner -digits 1 > $skew_report
    report_clock_skew -hold -scenes $corner -digits 1 >> $skew_report
    report_clock_latency -scenes $corner -digits 1 >> $skew_report
}
puts "before repair:"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# TIMING REPAIR
# Setup binds at SS and hold at FF, and both corners are loaded, so each
# repair sees its own worst corner.
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/5_cts_hold.rpt

write_db $build/5_cts.odb
