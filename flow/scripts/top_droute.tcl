# Detailed route of a routed database's changes, shared by the ECO and the
# cleanup stage. The router can stop with DRT-1231 on a pin that lost its
# access point beside a moved cell, on a net that was not touched
# (top_route_6's first ECO, in its third round). That pin's net loses its
# wires too and the route starts again, at most five times.
proc route_with_retry {stage drc_file arguments} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        # The error's own text is only its number, so the router's output
        # is kept to find the pin.
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_file -verbose 1 {*}$arguments} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output]
        if {$attempt > 5 || ![llength $pins]} {
            error "$stage: detailed route stopped: $message"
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
            puts "$stage: DRT-1231 on $owner/$pin, [$net getName] loses its wires, route again"
        }
    }
}
