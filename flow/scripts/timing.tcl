source flow/scripts/libraries.tcl
source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set design $::env(LEVEL)
set mode $::env(MODE)
set stage [file rootname [file tail $::env(STAGE_DB)]]

read_db $::env(STAGE_DB)

# CONSTRAINTS
# Every warning while the SDC is read is an object that matches nothing, and
# stops the run.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
}
read_sdc flow/sdc/${design}_$mode.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
if {[llength $sdc_warnings]} {
    error "$mode: [llength $sdc_warnings] SDC warnings, first: [lindex $sdc_warnings 0]"
}

# Ports without delays, unclocked registers and loops stop the run.
if {![check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks]} {
    error "$mode: check_setup found unconstrained ports, unclocked registers or loops"
}

# A mode may leave endpoints untimed that another mode times, such as the
# first flop of each chain outside shift. The endpoints are listed here, and
# the Makefile fails on those that every mode leaves untimed.
file mkdir $build/reports
set unconstrained {}
foreach found [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach endpoint [lrange $found 1 end] {
        lappend unconstrained $endpoint
    }
}
set handle [open $build/reports/${stage}_unconstrained_$mode.txt w]
puts -nonewline $handle [join [lsort $unconstrained] "\n"][expr {[llength $unconstrained] ? "\n" : ""}]
close $handle
puts "$mode: [llength $unconstrained] endpoints unconstrained in this mode"

# SLOW CORNER TIMING
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set report $build/reports/${stage}_timing_$mode.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
