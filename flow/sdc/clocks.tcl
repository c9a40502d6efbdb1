# CLOCKS
if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1000
}
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has a typical view only, so its delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST MODES
switch -- $sdc_mode {
    func - mbist {
        # Functional and BIST operation hold the scan controls low.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Scan shift runs with the chains enabled and the reset bypassed.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # At-speed capture keeps test_mode set with the shift path closed.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
    }
    default {
        error "unknown SDC mode $sdc_mode"
    }
}

# CLOCK DOMAIN CROSSINGS
# clk and tck are asynchronous. Each crossing is bounded to one clk period so
# that a toggle and the status word it qualifies arrive within one cycle of
# each other, and hold is not checked because no crossing has a common edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning, the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
