# Histogram of the slew at the pipes' input pins at SS, on an extracted
# database, north and south rows apart.
read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $::env(TOP_SPEF)
read_sdc $::env(TOP_SDC)
read_spef $::env(TOP_SPEF)

set block [ord::get_db_block]
set bins {100 150 200 256 320}
set rows {north south}
foreach row $rows {
    set counts($row) [lrepeat [expr {[llength $bins] + 1}] 0]
    set worst($row) {}
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hsr_pipe" *] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] end] in {clk tck}} continue
    set inst [$block findInst [lindex [split $name /] 0]]
    set row [expr {[lindex [$inst getOrigin] 1] > [[$inst getMaster] getHeight] ? "north" : "south"}]
    set slew [get_property $pin slew_max]
    set bin 0
    while {$bin < [llength $bins] && $slew > [lindex $bins $bin]} {
        incr bin
    }
    lset counts($row) $bin [expr {[lindex $counts($row) $bin] + 1}]
    lappend worst($row) [list $slew $name]
}

# REPORT
set report [open $::env(TOP_SLEW_REPORT) w]
set heading [format "%-6s" row]
set low 0
foreach high $bins {
    append heading [format " %9s" "$low-$high"]
    set low $high
}
append heading [format " %9s" ">$low"]
puts $report "slew at the pipes' data inputs, SS, ps ([file tail $::env(TOP_DB)])"
puts $report $heading
foreach row $rows {
    set line [format "%-6s" $row]
    foreach count $counts($row) {
        append line [format " %9d" $count]
    }
    puts $report $line
}
foreach row $rows {
    puts $report "worst in the $row row:"
    foreach entry [lrange [lsort -real -decreasing -index 0 $worst($row)] 0 9] {
        puts $report [format "  %7.1f  %s" {*}$entry]
    }
}
close $report
puts [exec cat $::env(TOP_SLEW_REPORT)]
