# CLEANUP ROUTE
# The ECO's route leaves more markers than the detailed route stage did
# (140 before and 613 after it in top_route_7), since it ends after the
# bounded rounds of its own. A further bounded detailed route over the whole
# routed database, with no change to cells or nets, starts the router's
# rounds again from the routed wires: on top_route_7's ECO database, seven
# rounds took its 613 markers to 10 (top_clean_try). top_route_8's ECO left
# 10,331 and seven rounds left 358, so a second pass follows, which left 9
# there.
read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
source [file dirname [info script]]/top_droute.tcl
set reports $::env(TOP_REPORTS)
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "clean"}]
set iterations [expr {[info exists ::env(TOP_CLEANUP_ITERATIONS)] ? $::env(TOP_CLEANUP_ITERATIONS) : $cleanup_route_iterations}]

set passes [expr {[info exists ::env(TOP_CLEANUP_PASSES)] ? $::env(TOP_CLEANUP_PASSES) : $cleanup_route_passes}]

# A route that ended with no marker needs no cleanup: on top_route_17's ECO
# database (no marker after the ECO's route) the cleanup's first round found
# 206 markers of its own at 70% of the block, 37 minutes in. TOP_ROUTE_RECORD
# names the attempts file of the ECO stage's route (route_with_retry), which
# make removes before that stage, so a stage that routed nothing leaves none
# and the cleanup runs.
set previous_clean 0
if {[info exists ::env(TOP_ROUTE_RECORD)] && [file exists $::env(TOP_ROUTE_RECORD)]} {
    set handle [open $::env(TOP_ROUTE_RECORD)]
    set last [lindex [split [string trim [read $handle]] \n] end]
    close $handle
    if {[regexp {^attempt \d+ whole_block \d+ finished markers 0\M} $last]} {
        set previous_clean 1
    }
    puts "top_$stage: the previous route's last attempt: $last"
}
if {$previous_clean} {
    set passes 0
    puts "top_$stage: the previous route left no marker, no cleanup pass"
}

# Each pass starts the rounds again; a pass that leaves no marker ends the
# stage.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
for {set pass 1} {$pass <= $passes} {incr pass} {
    route_with_retry top_$stage $reports/${stage}_drc.rpt [list -droute_end_iter $iterations]
    set handle [open $reports/${stage}_drc.rpt]
    set markers [regexp -all {violation type:} [read $handle]]
    close $handle
    file copy -force $reports/${stage}_drc.rpt $reports/${stage}_drc_$pass.rpt
    puts "top_$stage: pass $pass left $markers markers"
    if {!$markers} break
}
check_antennas -report_file $reports/${stage}_antennas.rpt
if {![design_is_routed]} {
    error "top_$stage: nets left unrouted"
}
report_design_area
write_db $::env(TOP_OUT)
