# Detailed route of a routed database's changes, shared by the ECO and the
# cleanup stage. The router can stop with DRT-1231 on a pin of an unchanged
# flop whose net the repair changed, although pin access found a point for
# every pin (top_route_10: D pins of distributor flops on 33-pin nets). A
# retry from the stopped attempt's partial routes escalated each time
# (top_route_8: 10,331 markers; top_route_10: 3,538 after the third
# attempt's first round). After the first stop every signal and clock net
# loses its wires and the whole block is routed again from the kept guides,
# as the detailed route stage did. A later stop only unroutes the named
# pin's net, at most four times.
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
