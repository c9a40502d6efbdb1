# MODE
# The mode files set sdc_mode. Read alone, this file takes the mode that
# sign-off passes, or else the flow's own set with scan_en and test_mode free.
if {![info exists sdc_mode]} {
    if {[info exists ::SIGNOFF_MODE]} {
        set sdc_mode $::SIGNOFF_MODE
    } elseif {[info exists ::env(SIGNOFF_MODE)]} {
        set sdc_mode $::env(SIGNOFF_MODE)
    } else {
        set sdc_mode flow
    }
}
source flow/sdc/clocks.tcl

# DRIVERS AND LOADS
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk tck}} {
        lappend data_inputs $port
    }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $data_inputs
if {![info exists ::env(SDC_CLOCK_DRIVER)] || $::env(SDC_CLOCK_DRIVER)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {clk tck}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]

# CLK PORTS
# Every cmd and vis port is registered in the top as well, so each side of
# the boundary owns part of one cycle. The top's 600 ps cover clock to
# output, 300 um of buffered wire to the far pipe (about 250 ps at SS) and
# the 100 ps of skew allowed across the hierarchy. An input arrives at 60% of
# the period and an output must leave by 40%.
set clk_inputs [get_ports {cmd_valid cmd_data[*] vis_credit}]
set clk_outputs [get_ports {cmd_credit vis_valid vis_data[*]}]
set_input_delay {*}$clk_outside -max [expr {0.6 * $clk_period}] $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max [expr {0.6 * $clk_period}] $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# rst_n comes from one register in the top and clears about 1,700 flops
# here through buffers and the reset terms of their next-state logic, about
# 440 ps at SS once placed. It arrives at 40% of the period, which still
# covers clock to output and the 300 um to the far pipe.
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# SCAN AND TEST PORTS
# These are never registered at the boundary and change at the 10 ns shift
# rate, so they take the shift budget in every mode: an input arrives at 60%
# of the shift period and scan_out must leave by 40%.
set shift_period 10000
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_outside -max [expr {0.6 * $shift_period}] $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set_output_delay {*}$clk_outside -max [expr {0.6 * $shift_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

if {$sdc_mode in {func capture mbist}} {
    # With scan_en held at 0 no scan_in value is captured, and scan_out is
    # not observed until the next shift.
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}
if {$sdc_mode eq "flow"} {
    # The flow times at 1 GHz with scan_en free, for hold repair on the shift
    # paths. The scan ports and test controls still change only once a shift
    # cycle, so their setup is checked over ten clk cycles and their hold on
    # the launching edge.
    set_multicycle_path -setup 10 -from $test_inputs
    set_multicycle_path -hold 9 -from $test_inputs
    set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
    set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
}

# TCK PORTS
# The IJTAG network runs from one pipe to the next through the top. An output
# must leave by 40% of the TCK period (8 ns) and an input may arrive as late
# as 60% (12 ns), which leaves the top 4 ns for each hop between pipes.
set tck_inputs [get_ports {ijtag_reset_n ijtag_sel ijtag_ce ijtag_se ijtag_ue ijtag_si}]
set_input_delay {*}$tck_outside -max [expr {0.6 * $tck_period}] $tck_inputs
set_input_delay {*}$tck_outside -min 0 $tck_inputs
set_output_delay {*}$tck_outside -max [expr {0.6 * $tck_period}] [get_ports ijtag_so]
set_output_delay {*}$tck_outside -min 0 [get_ports ijtag_so]
