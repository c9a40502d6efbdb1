# Procedures shared by the ECO stages of both levels (flow/scripts/eco.tcl,
# flow/scripts/top_eco.tcl) and the pipe's final stage.

# A cell's master without its threshold-voltage flavour
proc cell_size {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} size
    return $size
}

# Each net's pins, their cells and places, to find the nets that a repair
# touches. A cell's threshold-voltage twins share its footprint and pins, so
# a cell is named without its flavour, and a swap routes nothing again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName] [cell_size [[$inst getMaster] getName]] \
            [$inst getLocation]
    }
    return [lsort $pins]
}

# The pins of every signal net and the master of every cell, before a repair.
proc net_snapshot {block} {
    set snapshot [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set snapshot [$net getName] [net_pins $net]
        }
    }
    return $snapshot
}

proc master_snapshot {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells that were there before the repair (in masters), at their own size,
# are locked while the new and resized ones are legalized, so that their
# neighbours keep their wires. A threshold-voltage swap keeps the footprint,
# and its cell stays locked.
proc legalize_new_cells {block masters} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[cell_size [dict get $masters $name]] ne [cell_size [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets whose pins changed or moved since the snapshot lose their wires, to
# be routed again. Returns their count.
proc unroute_changed_nets {block snapshot} {
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# SETUP RECOVERY
# Each logic cell on a path under slack_max (ps) takes its SLVT twin, which
# has the same footprint and pins, so the wiring stands. Rounds repeat until
# one swaps nothing. Returns a dict of the swapped cells and their new
# masters.
proc clocked {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc swap_to_slvt {slack_max rounds label} {
    set swaps [dict create]
    puts [format "%s: setup before recovery %.1f ps" $label [expr {[sta::worst_slack_cmd max] * 1e12}]]
    for {set round 1} {$round <= $rounds} {incr round} {
        set count 0
        foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                              -slack_max $slack_max] {
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                set master [[$inst getMaster] getName]
                if {[dict exists $swaps [$inst getName]] || [clocked $inst]
                    || ![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]
                    || [regexp {^(DFF|SDF|ICG|DLL|DHL)} $base]} {
                    continue
                }
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
                dict set swaps [$inst getName] ${base}_ASAP7_75t_SL
                incr count
            }
        }
        puts [format "%s: setup recovery round %d, %d cells to SLVT, setup %.1f ps" $label $round $count \
            [expr {[sta::worst_slack_cmd max] * 1e12}]]
        if {!$count} {
            break
        }
    }
    return $swaps
}
