read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
set mode $::env(TOP_MODE)
set stage [file rootname [file tail $::env(TOP_DB)]]
set reports $::env(TOP_REPORTS)
file mkdir $reports

# CONSTRAINTS
# Any warning while the SDC is read is an object that matches nothing, and
# stops the run.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
}
read_sdc flow/sdc/hsr_$mode.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
if {[llength $sdc_warnings]} {
    error "$mode: [llength $sdc_warnings] SDC warnings, first: [lindex $sdc_warnings 0]"
}

# In shift, OpenSTA passes no clock edge through a clock gate whose SE is held
# at 1, so the registers behind the gates look unclocked. Sign-off times them,
# and its early run holds this mode to the unconstrained check instead.
set checks {-no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
if {$mode ne "shift"} {
    lappend checks -unconstrained_endpoints
}
if {![check_setup -verbose {*}$checks]} {
    error "$mode: check_setup found unconstrained or unclocked logic"
}

# SLOW CORNER TIMING
source $platform/setRC.tcl
if {[[ord::get_db_block] getRows] ne "" && [llength [[ord::get_db_block] getRows]]} {
    estimate_parasitics -placement
}
set report $reports/${stage}_timing_$mode.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
