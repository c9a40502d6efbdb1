# MODE
# The mode files set sdc_mode. Read alone, this file takes the mode that
# sign-off passes, or else the flow's own set, which leaves scan_en and
# test_mode free.
if {![info exists sdc_mode]} {
    if {[info exists ::SIGNOFF_MODE]} {
        set sdc_mode $::SIGNOFF_MODE
    } elseif {[info exists ::env(SIGNOFF_MODE)]} {
        set sdc_mode $::env(SIGNOFF_MODE)
    } else {
        set sdc_mode flow
    }
}
if {$sdc_mode ni {func shift capture mbist flow}} {
    error "hsr.sdc: unknown mode '$sdc_mode'"
}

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

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macro has only a typical view, so its delays get 10% either way.
# At this level it is loaded only for flat timing with the pipe netlists.
set regfile [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfile]} {
    set_timing_derate -early -cell_delay 0.90 $regfile
    set_timing_derate -late -cell_delay 1.10 $regfile
}

# TEST MODE CASE ANALYSIS
switch $sdc_mode {
    func -
    mbist {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}

# DRIVERS AND LOADS
# The views are written with SDC_CLOCK_DRIVER at 0, because
# write_timing_model counts a clock port's driving cell into every arc.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk tck}} {
        lappend data_inputs $port
    }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
if {![info exists ::env(SDC_CLOCK_DRIVER)] || $::env(SDC_CLOCK_DRIVER)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk tck}]
}
set_load 4 [all_outputs]

# TRANSITION LIMIT
# The pipes' views carry no transition limit on their inputs, and the command
# bus reached them with 1 ns edges. The kit's own 320 ps is set on the whole
# design, so that repair buffers those nets and every pipe pin is judged.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]

proc port_budget {outside budget patterns} {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# primitive stream, AXI read, dispatch
port_budget $clk_outside 450 prim_*
port_budget $clk_outside 500 axi_*
port_budget $clk_outside 400 disp_*

# scan ports and test controls, 40% of the shift period in shift. At speed
# they carry no data, and they take a short budget rather than an exception.
if {$sdc_mode eq "shift"} {
    port_budget $clk_outside [expr {0.4 * 10000}] {scan_* test_mode}
} else {
    port_budget $clk_outside 400 {scan_* test_mode}
}

# TAP, 40% of the TCK period
port_budget $tck_outside [expr {0.4 * $tck_period}] {tms tdi tdo}

# resets
# Their bounds below ignore clock latency, so their input delays count from
# the clock edge at the port and not from the registers' mean arrival, which
# would be added on the launch side alone.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# The flow leaves scan_en and test_mode free so shift paths get hold repair.
# They change only between shift and capture, with dead cycles around the
# change, so their setup too is checked over ten clk cycles.
if {$sdc_mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# RESET EXCEPTIONS
# rst_n is asynchronous to clk. It enters through the reset synchronizer, and in
# test_mode through its bypass to every synchronous reset, where the tester
# holds it for many cycles. Bound it to one clk cycle and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The raw rst_n gates prim_ready, axi_arvalid, axi_rready and disp_valid so they
# fall in the cycle reset is asserted. The fabric must see them low at its next
# edge, so the gate path and the output budget together fit in one clk cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_ports {prim_ready axi_arvalid axi_rready disp_valid}]

# trst_n resets the TAP asynchronously, and the tester releases it with tck
# idle. Its path is bounded to half a TCK period, so the release settles within
# one tck phase, and its hold check is dropped.
set_max_delay [expr {$tck_period / 2}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# The sticky status bits cross to tck through two-flop synchronizers and hold
# their value once set. Bound the crossing to one clk period so a bit settles
# before the synchronizer's second stage samples it, and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
