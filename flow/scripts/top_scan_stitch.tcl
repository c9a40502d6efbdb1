# SCAN STITCH
# Unit chain i runs from scan_in[i] through a segment of top flops, the lockup
# latch u_lockup<i>, then chain i mod 4 of pipe i/4 to scan_out[i]. Segment
# lengths level the 32 unit chains against the pipe's own chain lengths.
# Segments are cut from the top flops in order of x, so chains 0-7 take the
# westmost flops, under pipe column 0, and so on east. Within a segment the
# chain walks to the nearest unvisited flop, starting from the one nearest
# its scan_in pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIPE CHAIN LENGTHS
set pipe_lengths {}
set chain_view [open $::env(TOP_PIPE_CHAINS)]
foreach line [split [read $chain_view] \n] {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> chain length]} {
        dict set pipe_lengths $chain $length
    }
}
close $chain_view
if {[dict size $pipe_lengths] != $pipe_chains} {
    error "top_scan_stitch: $::env(TOP_PIPE_CHAINS) lists [dict size $pipe_lengths] chains, not $pipe_chains"
}

# TOP SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
    }
}
set flops [lsort -real -index 0 $flops]

# SEGMENT LENGTHS
# Each flop goes to the unit chain that is shortest so far.
for {set chain 0} {$chain < $unit_chains} {incr chain} {
    set segment($chain) 0
    set unit($chain) [dict get $pipe_lengths [expr {$chain % $pipe_chains}]]
}
foreach flop $flops {
    set shortest 0
    for {set chain 1} {$chain < $unit_chains} {incr chain} {
        if {$unit($chain) < $unit($shortest)} { set shortest $chain }
    }
    incr segment($shortest)
    incr unit($shortest)
}

# STITCH
set chain_file [open $::env(TOP_CHAINS) w]
puts $chain_file "# Scan chains of hsr in shift order, scan_in first: top flops, the lockup latch, then the"
puts $chain_file "# pipe's chain as listed in its own view. Every SDFH flop has only QN, so each one inverts."
set first 0
for {set chain 0} {$chain < $unit_chains} {incr chain} {
    set members [lrange $flops $first [expr {$first + $segment($chain) - 1}]]
    incr first $segment($chain)

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [lindex [$scan_in getBPins] 0]
    set pin_box [$pin_box getBBox]
    set x [expr {[$pin_box xMin] / double($dbu)}]
    set y [expr {[$pin_box yMin] / double($dbu)}]
    set order {}
    while {[llength $members]} {
        set nearest 0
        set best Inf
        for {set index 0} {$index < [llength $members]} {incr index} {
            lassign [lindex $members $index] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        lassign [lindex $members $nearest] x y inst
        lappend order $inst
        set members [lreplace $members $nearest $nearest]
    }

    set latch {}
    foreach inst [$block getInsts] {
        if {[string match "u_lockup$chain.*" [$inst getName]]} { lappend latch $inst }
    }
    if {[llength $latch] != 1} {
        error "top_scan_stitch: expected one lockup latch for chain $chain, found [llength $latch]"
    }
    set latch_input [$latch findITerm D]
    set net [$scan_in getNet]
    $latch_input disconnect
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            $output connect $net
        }
    }
    $latch_input connect $net

    set pipe [expr {$chain / $pipe_chains}]
    set pipe_chain [expr {$chain % $pipe_chains}]
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $unit($chain)"
    foreach inst $order {
        puts $chain_file [$inst getName]
    }
    puts $chain_file "[$latch getName] lockup"
    puts $chain_file "u_pipe$pipe chain $pipe_chain [dict get $pipe_lengths $pipe_chain]"
}
close $chain_file

# BALANCE
set lengths [lmap chain [lsort -integer [array names unit]] { set unit($chain) }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "top_scan_stitch: %d top flops in %d segments, unit chains %d to %d flops (%.2f%%)" \
    [llength $flops] $unit_chains $shortest $longest $spread]
if {$spread > 1.0} {
    error "top_scan_stitch: unit chains differ by [format %.2f $spread]%, over the 1% limit"
}
