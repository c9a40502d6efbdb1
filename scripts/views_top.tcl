set view $::env(TOP_VIEW)
set database $::env(TOP_VIEW_DB)
set view_dir $::env(TOP_VIEW_DIR)
if {$view ni {lef spef lib sdc}} {
    error "views_top: unknown view '$view'"
}
if {![file readable $database]} {
    error "views_top: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "hsr"} {
    error "views_top: $database holds no hsr block"
}
set pipes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hsr_pipe"} {
        incr pipes
    }
}
if {$pipes != 8} {
    error "views_top: $database holds $pipes hsr_pipe instances, not 8"
}

# ABSTRACT
# The unit's grid takes M8 and M9 over the whole die and its signals reach
# M7, so every layer that it uses is one obstruction.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/hsr.lef
    exit
}

# LIBRARIES
set corner [string toupper $::env(TOP_VIEW_CORNER)]
if {$corner ni {SS TT FF}} {
    error "views_top: unknown corner '$corner'"
}
set ::env(TOP_CORNERS) $corner
source flow/scripts/top_libs.tcl

# ESTIMATED PARASITICS
# Until the top is routed, its wires are estimated from the global route
# that the database keeps.
if {$view eq "spef"} {
    source $platform/setRC.tcl
    if {![grt::have_routes]} {
        error "views_top: $database holds no global route to estimate from"
    }
    estimate_parasitics -global_routing -spef_file $view_dir/hsr_estimated.spef
    exit
}

set spef $::env(TOP_VIEW_SPEF)
if {![file readable $spef]} {
    error "views_top: cannot read $spef"
}
read_spef $spef
set ::clock_tree_built 1

# SDC OF EACH MODE
# The port budgets are placed at the tree's mean arrival, which is measured
# here at the slow corner, so the written SDC holds plain numbers.
if {$view eq "sdc"} {
    set mode $::env(TOP_VIEW_MODE)
    read_sdc flow/sdc/hsr_$mode.sdc
    write_sdc -no_timestamp $view_dir/hsr_$mode.sdc
    exit
}

# LIBERTY
# write_timing_model counts a driving cell on the clock ports into every
# arc, so the view is written from the flow's SDC with SDC_CLOCK_DRIVER at 0,
# and the session stops if clk or tck still has one.
set ::env(SDC_CLOCK_DRIVER) 0
read_sdc $::env(TOP_VIEW_SDC)
set check_sdc $view_dir/hsr_[string tolower $corner]_check.sdc
write_sdc -no_timestamp $check_sdc
set handle [open $check_sdc]
set driven [regexp -all -inline -line {^set_driving_cell .*\[get_ports \{[^\}]*\m(?:clk|tck)\M[^\}]*\}\].*$} [read $handle]]
close $handle
file delete $check_sdc
if {[llength $driven]} {
    error "views_top: $::env(TOP_VIEW_SDC) sets a driving cell on a clock port with SDC_CLOCK_DRIVER at 0: [lindex $driven 0]"
}
write_timing_model -library_name hsr_[string tolower $corner] -cell_name hsr $view_dir/hsr_[string tolower $corner].lib
