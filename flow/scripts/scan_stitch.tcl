# SCAN STITCH
# The scan flops are split by x into scan_chains groups of equal size, one a
# chain, so chain i covers the i-th strip of the pipe. Within a strip the chain
# runs up the west half and back down the east half, snaking across bands of
# scan_band um, so it starts and ends at the south edge beside its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
    }
}
set flops [lsort -real -index 0 $flops]
set flop_count [llength $flops]

proc band_order {members band descending} {
    set keyed {}
    foreach member $members {
        lassign $member x y
        set band_index [expr {int(floor($y / $band))}]
        set primary [expr {$descending ? -$band_index : $band_index}]
        set secondary [expr {($band_index + $descending) % 2 == 0 ? $x : -$x}]
        lappend keyed [list $primary $secondary $member]
    }
    set result {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend result [lindex $entry 2]
    }
    return $result
}

set chain_file [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of $::env(LEVEL) in shift order, scan_in first. Every SDFH flop has only QN, so each one inverts."
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $scan_chains}]
    set strip [lrange $flops $first [expr {$last - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [band_order [lrange $strip 0 [expr {$half - 1}]] $scan_band 0] \
                      [band_order [lrange $strip $half end] $scan_band 1]]
    set first $last

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach member $order {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            $output connect $net
        }
        puts $chain_file [$inst getName]
    }

    # The RTL ties scan_out low. Free the port from the tie net, drop the tie
    # cell if that was its last load, and let the last flop drive the port.
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            set driver [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $net
    puts "scan stitch: chain $chain has [llength $order] flops"
}
close $chain_file
