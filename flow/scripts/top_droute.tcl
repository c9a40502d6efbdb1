# Detailed route of a routed database's changes, shared by the ECO and the
# cleanup stage.

# PIN ENDS AT WORKER EDGES
# The router's workers are whole gcells, and the first round of a route that
# starts from wires sets up every worker. A worker takes a pin of a routed
# net wherever one of the net's wire ends lies on the pin, its own edges
# included, and stops with DRT-1231 when none of the pin's access points lies
# inside it. The detailed route cuts its nets at worker edges and can leave
# such an end over a pin whose access points all lie across the edge
# (top_route_10: net6799 at x = 123.690 um on g_entry[26].tile_q[2]/D, a net
# that the ECO did not change). Each net with a wire end on one of its cell
# pins at a gcell edge therefore loses its wire and is routed again from its
# guide. The pipes' pins are left out, since their ends at gcell edges lie on
# M5 tracks, where their access points are.
proc edge_pin_ends {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    set decoder [odb::dbWireDecoder]
    set ends {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint_ext] x y extension
            if {$extension != 0 || (($x - $x_origin) % $x_step && ($y - $y_origin) % $y_step)} continue
            set layer [$decoder getLayer]
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} continue
                foreach geometry [$iterm getGeometries] {
                    lassign $geometry shape_layer rect
                    if {$shape_layer eq $layer && $x >= [$rect xMin] && $x <= [$rect xMax]
                            && $y >= [$rect yMin] && $y <= [$rect yMax]} {
                        lappend ends [list $net $iterm [$layer getName] $x $y]
                    }
                }
            }
        }
    }
    return $ends
}

proc unroute_edge_pin_ends {stage} {
    set unrouted {}
    foreach end [edge_pin_ends] {
        set net [lindex $end 0]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend unrouted [$net getName]
        }
    }
    puts "$stage: [llength $unrouted] nets end on a pin at a gcell edge and are routed again: [join $unrouted {, }]"
}

# RETRY
# A stop that the guard above does not prevent is retried. A retry from the
# stopped attempt's partial routes escalated each time (top_route_8: 10,331
# markers; top_route_10: 3,538 after the third attempt's first round), so
# after the first stop every signal and clock net loses its wires and the
# whole block is routed again from the kept guides, as the detailed route
# stage did. A later stop only unroutes the named pin's net, at most four
# times. Each attempt, with its marker count and whether the whole block was
# routed, is written beside the marker report.
proc count_markers {drc_file} {
    if {![file exists $drc_file]} {
        return 0
    }
    set handle [open $drc_file]
    set count [regexp -all {violation type} [read $handle]]
    close $handle
    return $count
}

proc route_with_retry {stage drc_file arguments} {
    set block [ord::get_db_block]
    unroute_edge_pin_ends $stage
    set record [open [file rootname $drc_file]_attempts.txt w]
    set whole_block 0
    for {set attempt 1} {1} {incr attempt} {
        # The error's own text is only its number, so the router's output
        # is kept to find the pin.
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_file -verbose 1 {*}$arguments} message]
        set output [utl::teeStringEnd]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output]
        puts $record [format "attempt %d whole_block %d %s markers %d %s" $attempt $whole_block \
            [expr {$failed ? "stopped" : "finished"}] [count_markers $drc_file] \
            [join [lmap {- owner pin} $pins {string cat $owner / $pin}]]]
        flush $record
        if {!$failed} {
            close $record
            return
        }
        if {$attempt > 5 || ![llength $pins]} {
            error "$stage: detailed route stopped: $message"
        }
        foreach {- owner pin} $pins {
            puts "$stage: DRT-1231 on $owner/$pin in attempt $attempt"
        }
        if {$attempt == 1} {
            set whole_block 1
            set cleared 0
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
            puts "$stage: $cleared nets lose their wires, the whole block is routed again"
            continue
        }
        foreach {- owner pin} $pins {
            # The router prints the database's own name, escapes and all.
            set inst [$block findInst $owner]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $owner]]
            }
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
                error "$stage: detailed route stopped on $owner/$pin, which has no net: $message"
            }
            set net [[$inst findITerm $pin] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "$stage: [$net getName] loses its wires, route again"
        }
    }
}
