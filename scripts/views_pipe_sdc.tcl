set lib_corners SS
source flow/scripts/libraries.tcl
foreach file [list $::env(PIPE_SDC_DB) $::env(PIPE_SDC_SPEF)] {
    if {![file readable $file]} {
        error "views_pipe_sdc: cannot read $file"
    }
}
read_db $::env(PIPE_SDC_DB)
read_spef $::env(PIPE_SDC_SPEF)
set ::clock_tree_built 1

# SDC OF ONE MODE
# The port budgets count from the routed tree's mean arrival. Read here at
# the slow corner, each is written against a register's clock pin at that
# arrival (-reference_pin), so the file needs neither the project's clock
# file nor the sign-off tool's arrival procs.
read_sdc flow/sdc/hsr_pipe_$::env(PIPE_SDC_MODE).sdc
write_sdc -no_timestamp $::env(PIPE_SDC_OUT)
