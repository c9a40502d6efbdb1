set mode $::env(FLAT_MODE)
set corner [string toupper $::env(FLAT_CORNER)]
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set pipe_netlist $::env(FLAT_PIPE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set pipe_spef $::env(FLAT_PIPE_SPEF)
set macro_lib $::env(FLAT_MACRO_LIB)
set sdc_file flow/sdc/hsr_$mode.sdc
set pipe_sdc flow/sdc/hsr_pipe_$mode.sdc
if {$mode ni {func shift capture mbist}} {
    error "flat_timing: unknown mode '$mode'"
}
if {$corner ni {SS FF}} {
    error "flat_timing: unknown corner '$corner'"
}

# Both parasitics files are needed unless both are named "none", which times
# every wire as zero and is only good for trying the script on placed netlists.
set with_spef [expr {!($top_spef eq "none" && $pipe_spef eq "none")}]
set inputs [list $top_netlist $pipe_netlist $macro_lib $sdc_file $pipe_sdc]
if {$with_spef} {
    lappend inputs $top_spef $pipe_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        error "flat_timing: cannot read $file"
    }
}

set name flat_${mode}_[string tolower $corner]
set summary_file $out/$name.txt
file mkdir $out
file delete $summary_file

# The requirements hold the clk arrival at every register of the unit within
# 100 ps across the hierarchy.
set skew_limit 100.0

# READ
# Every warning while the inputs are read fails the run. STA-1212 is the
# kit's own Liberty quirk, which the platform silences as well.
suppress_msg 1212
set read_log $out/${name}_read.log
log_begin $read_log

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    foreach file [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                      OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
                      SEQ_${flavor}_${corner}_nldm_220123.lib] {
        read_liberty $library_dir/asap7sc7p5t_$file
    }
}
# The macro has a typical view only. The SDC derates it by 10% either way.
read_liberty $macro_lib

read_verilog $pipe_netlist
read_verilog $top_netlist
link_design hsr

set pipes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == hsr_pipe"] {get_full_name $cell}]]
if {[llength $pipes] != 8} {
    error "flat_timing: hsr holds [llength $pipes] hsr_pipe instances, not 8"
}
if {$with_spef} {
    read_spef $top_spef
    foreach pipe $pipes {
        read_spef -path $pipe $pipe_spef
    }
}

# The kit's ICG Liberty gives the rising CLK to GCLK arc only as a default
# arc, which OpenSTA drops once SE is held at 1, so in shift every register
# behind a clock gate would lose its clock. SE is released to unknown on the
# gates alone, which restores that arc and leaves scan_en held everywhere else.
# The gates' SE checks are then timed from scan_en as if it switched in shift.
set gate_enables {}
if {$mode eq "shift"} {
    set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
        -filter "lib_pin_name == SE"]
    if {![llength $gate_enables]} {
        error "flat_timing: no clock gate found"
    }
    set_logic_dc $gate_enables
}

set ::clock_tree_built 1
read_sdc $sdc_file

# PIPE EXCEPTIONS
# Sign-off reads each pipe as a view, so the top's SDC cannot name the paths
# that the pipe's own SDC bounds or drops, such as its tck-to-clk
# synchronizers and its scan ports at speed. The pipe's SDC for this mode is
# read in an interpreter of its own, which keeps its exceptions, port clocks
# and case values and applies nothing else. Each exception is then set on
# every pipe instance under the reason written above it.
set first_pipe [lindex $pipes 0]
proc port_name {pin} {
    return [string range [get_full_name $pin] [string length $::first_pipe/] end]
}
set pipe_ports {}
foreach pin [get_pins $first_pipe/*] {
    dict set pipe_ports [port_name $pin] [get_property $pin direction]
}

proc match_pipe_ports {pattern} {
    return [lmap pin [get_pins -quiet $::first_pipe/$pattern] {port_name $pin}]
}
set pipe_records {}
proc record_pipe_constraint {command file line arguments} {
    set file [string map [list [pwd]/ ""] $file]
    lappend ::pipe_records [list $command $file $line $arguments]
}

set reader [interp create]
interp alias $reader match_ports {} match_pipe_ports
interp alias $reader record {} record_pipe_constraint
$reader eval [list set pipe_ports $pipe_ports]
$reader eval [list set sdc_dir [file dirname $pipe_sdc]]
$reader eval {
    set clock_tree_built 1
    set clocks {}

    # OBJECTS
    proc objects {kind names} {
        return [lmap name $names {list $kind $name}]
    }
    proc get_ports {args} {
        set quiet [expr {[lindex $args 0] eq "-quiet"}]
        if {[llength $args] != $quiet + 1} {
            error "get_ports $args: only -quiet and one list of names are read"
        }
        set found {}
        foreach pattern [lindex $args $quiet] {
            set names [match_ports $pattern]
            if {![llength $names] && !$quiet} {
                error "get_ports: no pipe port matches $pattern"
            }
            lappend found {*}[objects port $names]
        }
        return $found
    }
    proc all_inputs {} {
        return [objects port [dict keys [dict filter $::pipe_ports value input]]]
    }
    proc all_outputs {} {
        return [objects port [dict keys [dict filter $::pipe_ports value output]]]
    }
    proc get_clocks {names} {
        foreach name $names {
            if {![dict exists $::clocks $name]} {
                error "get_clocks: the pipe has no clock $name"
            }
        }
        return [objects clock $names]
    }
    proc all_clocks {} {
        return [objects clock [dict keys $::clocks]]
    }
    proc get_lib_cells {patterns} {
        return [objects lib_cell $patterns]
    }
    proc get_full_name {object} {
        return [lindex $object 1]
    }

    # COMMANDS
    proc create_clock {args} {
        set name_index [lsearch -exact $args -name]
        set source [lindex $args end]
        if {$name_index < 0 || [llength $source] != 1 || [lindex $source 0 0] ne "port"} {
            error "create_clock $args: a named clock on one port is expected"
        }
        dict set ::clocks [lindex $args $name_index+1] [lindex $source 0 1]
    }
    # Clock settings, derates, drivers and loads come from the top's SDC.
    foreach command {set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell set_load} {
        proc $command {args} {}
    }
    foreach command {set_input_delay set_output_delay set_case_analysis
                     set_false_path set_max_delay set_min_delay set_multicycle_path} {
        proc $command {args} [string map [list COMMAND $command] {
            set caller [info frame -1]
            record COMMAND [dict get $caller file] [dict get $caller line] $args
        }]
    }

    # The port budgets are not copied, so the helper that places them at the
    # pipe's mean clock arrival is not read and each budget keeps its clock.
    proc at_mean_arrival {clock} {
        return [list -clock $clock]
    }
    rename source tcl_source
    proc source {file} {
        if {$file eq "/opt/signoff/sdc.tcl"} {
            return
        }
        if {[file dirname $file] ne $::sdc_dir} {
            error "source $file: only the pipe's SDC folder is read"
        }
        uplevel 1 [list tcl_source $file]
    }
}
$reader eval [list source $pipe_sdc]
set pipe_clocks [$reader eval {set clocks}]
interp delete $reader

# The comment block above an exception, or above the first of a run of
# commands, gives its reason. Section labels in capitals are left out.
proc written_reason {file line} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set index [expr {$line - 2}]
    while {$index >= 0 && [regexp {^\s*[^#\s]} [lindex $lines $index]] && ![regexp {[\{\}]\s*$} [lindex $lines $index]]} {
        incr index -1
    }
    set reason {}
    while {$index >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> text]} {
        if {![regexp {^[A-Z0-9 ]+$} $text]} {
            set reason [linsert $reason 0 [string trim $text]]
        }
        incr index -1
    }
    if {![llength $reason]} {
        error "flat_timing: the exception at $file line $line has no written reason"
    }
    return [join $reason " "]
}

set port_clocks {}
set case_values {}
set pipe_exceptions {}
foreach record $pipe_records {
    lassign $record command file line arguments
    switch $command {
        set_input_delay -
        set_output_delay {
            set clock_index [lsearch -exact $arguments -clock]
            if {$clock_index < 0} {
                error "flat_timing: $command at $file line $line names no clock"
            }
            foreach object [lindex $arguments end] {
                if {[lindex $object 0] ne "port"} {
                    error "flat_timing: $command at $file line $line is set on a [lindex $object 0]"
                }
                dict set port_clocks [lindex $object 1] [lindex $arguments $clock_index+1] 1
            }
        }
        set_case_analysis {
            lassign $arguments value objects
            foreach object $objects {
                dict set case_values [lindex $object 1] $value
            }
        }
        default {
            lappend pipe_exceptions [list $command $file $line $arguments [written_reason $file $line]]
        }
    }
}
if {![llength $pipe_exceptions]} {
    error "flat_timing: $pipe_sdc sets no exception"
}

# The net outside an instance pin, and what drives it.
proc outside_drivers {pin} {
    set drivers {}
    foreach net [get_nets -of_objects $pin] {
        lappend drivers {*}[sta::net_driver_pins $net]
    }
    if {![llength $drivers]} {
        error "flat_timing: nothing drives [get_full_name $pin]"
    }
    return $drivers
}

# The instance's port must carry the case value that the pipe's SDC assumes,
# or the copied exceptions would belong to another mode.
dict for {port value} $case_values {
    foreach pipe $pipes {
        foreach driver [outside_drivers [get_pins $pipe/$port]] {
            set found [sta::pin_sim_logic_value $driver]
            if {$found ne $value} {
                error "flat_timing: the pipe's SDC holds $port at $value in $mode, $pipe/$port is $found here"
            }
        }
    }
}

# Each pipe clock is the top's clock that reaches the port it is created on.
# They are all found before the first exception is set, since each exception
# clears the clock arrivals that this reads.
set flat_clocks {}
foreach pipe $pipes {
    dict for {clock port} $pipe_clocks {
        set names {}
        foreach driver [outside_drivers [get_pins $pipe/$port]] {
            foreach flat [get_property $driver clocks] {
                dict set names [get_name $flat] 1
            }
        }
        if {[dict size $names] != 1} {
            error "flat_timing: $pipe/$port carries clocks {[dict keys $names]}, not one"
        }
        dict set flat_clocks $pipe,$clock [dict keys $names]
    }
}

# The cells of each pipe instance that capture on each top clock. A clock
# gate counts for its enable check.
set pipe_set {}
foreach pipe $pipes {
    dict set pipe_set $pipe 1
}
proc pipe_of {name} {
    set pipe [lindex [split $name /] 0]
    return [expr {[dict exists $::pipe_set $pipe] ? $pipe : ""}]
}
set capture_cells {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach cell [all_registers -clock $clock -cells] {
        set pipe [pipe_of [get_full_name $cell]]
        if {$pipe ne ""} {
            dict lappend capture_cells $pipe,$clock_name $cell
        }
    }
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pipe [pipe_of [get_full_name $gate]]
    if {$pipe eq ""} {
        continue
    }
    foreach clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] {
        dict lappend capture_cells $pipe,[get_name $clock] $gate
    }
}

proc port_pins {pipe objects direction} {
    set pins {}
    foreach object $objects {
        lassign $object kind port
        if {$kind ne "port"} {
            error "flat_timing: cannot copy a $kind to the pipe instances"
        }
        if {$direction ne "" && [dict get $::pipe_ports $port] ne $direction} {
            error "flat_timing: pipe port $port is not an $direction"
        }
        lappend pins [get_pins $pipe/$port]
    }
    return $pins
}

proc split_objects {objects} {
    set ports {}
    set clocks {}
    foreach object $objects {
        switch [lindex $object 0] {
            port {
                lappend ports $object
            }
            clock {
                lappend clocks [lindex $object 1]
            }
            default {
                error "flat_timing: cannot copy a [lindex $object 0] to the pipe instances"
            }
        }
    }
    return [list $ports $clocks]
}

# A copy must stay inside its instance or cross its pins. A port becomes the
# instance's pin in a -through list. A -from clock stays the top's clock,
# which launches on either side of the pins. A -to clock becomes the
# instance's cells on that clock, or the instance's outputs that the pipe's
# SDC times against it on their way to the top's registers on that clock.
# Each form is a -from list, leading and trailing -through lists, a -to list
# and a label.
proc copy_forms {pipe from to} {
    lassign [split_objects $from] from_ports from_clocks
    lassign [split_objects $to] to_ports to_clocks
    set starts {}
    if {[llength $from_ports]} {
        lappend starts [list {} [port_pins $pipe $from_ports input] "through [llength $from_ports] input pins"]
    }
    if {[llength $from_clocks]} {
        set clocks [lmap clock $from_clocks {dict get $::flat_clocks $pipe,$clock}]
        lappend starts [list [get_clocks $clocks] {} "from $clocks"]
    }
    if {![llength $starts]} {
        set starts [list [list {} {} ""]]
    }

    set ends {}
    if {[llength $to_ports]} {
        lappend ends [list [port_pins $pipe $to_ports output] {} "through [llength $to_ports] output pins"]
    }
    foreach clock $to_clocks {
        set flat [dict get $::flat_clocks $pipe,$clock]
        if {[dict exists $::capture_cells $pipe,$flat]} {
            set cells [dict get $::capture_cells $pipe,$flat]
            lappend ends [list {} $cells "to [llength $cells] $flat cells"]
        }
        set exits {}
        dict for {port clocks} $::port_clocks {
            if {[dict exists $clocks $clock] && [dict get $::pipe_ports $port] eq "output"} {
                lappend exits [get_pins $pipe/$port]
            }
        }
        if {[llength $exits]} {
            lappend ends [list $exits [get_clocks $flat] "through [llength $exits] output pins to $flat"]
        }
    }
    if {![llength $ends]} {
        if {[llength $to]} {
            return {}
        }
        if {![llength $from_ports]} {
            error "flat_timing: an exception with neither ports nor -to would leave the pipe instances"
        }
        set ends [list [list {} {} ""]]
    }

    set forms {}
    foreach start $starts {
        foreach end $ends {
            lassign $start start_objects start_through start_label
            lassign $end end_through end_objects end_label
            lappend forms [list $start_objects $start_through $end_through $end_objects "$start_label $end_label"]
        }
    }
    return $forms
}

set exception_flags {
    set_false_path {-setup -hold}
    set_max_delay {-ignore_clock_latency}
    set_min_delay {-ignore_clock_latency}
    set_multicycle_path {-setup -hold -start -end}
}
set exception_log [open $out/${name}_pipe_exceptions.txt w]
dict for {port value} $case_values {
    puts $exception_log "set_case_analysis $value $port, found on every instance"
}
set copies 0
foreach exception $pipe_exceptions {
    lassign $exception command file line arguments reason
    set flags {}
    set value ""
    set from {}
    set throughs {}
    set to {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from {
                set from [lindex $arguments [incr index]]
            }
            -to {
                set to [lindex $arguments [incr index]]
            }
            -through {
                lappend throughs [lindex $arguments [incr index]]
            }
            default {
                if {$word in [dict get $exception_flags $command]} {
                    lappend flags $word
                } elseif {![string match -* $word] && $value eq "" && $command ne "set_false_path"} {
                    set value $word
                } else {
                    error "flat_timing: cannot copy '$word' of $command at $file line $line"
                }
            }
        }
    }
    puts $exception_log "[join [concat $command $flags $value]] at $file line $line: $reason"
    foreach pipe $pipes {
        set inner [lmap through $throughs {port_pins $pipe $through ""}]
        set forms [copy_forms $pipe $from $to]
        if {![llength $forms]} {
            puts $exception_log "  $pipe holds no such path"
        }
        foreach form $forms {
            lassign $form start_objects start_through end_through end_objects label
            set options [list {*}$flags -comment $reason]
            if {[llength $start_objects]} {
                lappend options -from $start_objects
            }
            foreach through [list $start_through {*}$inner $end_through] {
                if {[llength $through]} {
                    lappend options -through $through
                }
            }
            if {[llength $end_objects]} {
                lappend options -to $end_objects
            }
            $command {*}$options {*}$value
            puts $exception_log "  $pipe [string trim $label]"
            incr copies
        }
    }
}
close $exception_log
puts "flat_timing: [llength $pipe_exceptions] exceptions of $pipe_sdc set $copies times on [llength $pipes] pipes"

# Taps, fill and decap have no Liberty view and link as empty boxes, which is
# all they are to timing. The released clock gate enables each warn that
# scan_en still drives them with 1. Any other warning fails.
log_end
set released {}
foreach pin $gate_enables {
    dict set released [get_full_name $pin] 1
}
set handle [open $read_log]
set warnings {}
foreach line [regexp -all -inline -line {^Warning.*$} [read $handle]] {
    if {[regexp {^Warning 198: .* module (TAPCELL|FILLER|DECAP)\w* not found} $line]} {
        continue
    }
    if {[regexp {^Warning 1521: .* value of X on pin (\S+)\.$} $line -> pin] && [dict exists $released $pin]} {
        continue
    }
    lappend warnings $line
}
close $handle
if {[llength $warnings]} {
    error "flat_timing: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
}

# A driver without parasitics fails unless its net reaches nothing, like an
# unused input port, which extraction leaves out.
proc reaches_nothing {name} {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        return 0
    }
    if {![llength $net] || $net eq "NULL"} {
        return 1
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1}]
}

if {$with_spef} {
    set annotation_report $out/${name}_annotation.rpt
    report_parasitic_annotation -report_unannotated > $annotation_report
    set handle [open $annotation_report]
    set annotation [split [read $handle] "\n"]
    close $handle
    if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
        error "flat_timing: no count of unannotated drivers in $annotation_report"
    }
    set unannotated {}
    set dangling 0
    set partial ""
    foreach line [lrange $annotation 1 end] {
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            continue
        }
        if {![regexp {^ (\S+)$} $line -> driver]} {
            continue
        }
        if {$partial eq "" && [reaches_nothing $driver]} {
            incr dangling
        } else {
            lappend unannotated $driver
        }
    }
    if {$partial eq "" || $count + $partial != [llength $unannotated] + $dangling} {
        error "flat_timing: cannot read the drivers listed in $annotation_report"
    }
    if {[llength $unannotated]} {
        error "flat_timing: [llength $unannotated] drivers have no parasitics, first [lindex $unannotated 0], see $annotation_report"
    }
    puts "flat_timing: every driven net has parasitics, $dangling drivers reach nothing"
} else {
    puts "flat_timing: no parasitics read, every wire is timed as zero"
}

# UNCLOCKED AND UNCONSTRAINED
# Each entry is a message followed by the names of the pins it covers.
proc pin_names {found} {
    set names {}
    foreach entry $found {
        lappend names {*}[lrange $entry 1 end]
    }
    return [lsort -unique $names]
}
set unclocked [pin_names [sta::check_timing_cmd 0 0 0 1 0 0 0]]
# The released clock gate enables are driven by a constant, so they show as
# unconstrained endpoints in shift. They are counted apart.
set unconstrained {}
foreach pin [pin_names [sta::check_timing_cmd 0 0 0 0 1 0 0]] {
    if {![dict exists $released $pin]} {
        lappend unconstrained $pin
    }
}
set handle [open $out/${name}_unconstrained.txt w]
foreach pin $unconstrained {
    puts $handle $pin
}
close $handle

# SLACK
set report $out/$name.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report

set failures {}
foreach side {max min} label {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1.0} {
        error "flat_timing: no $label path was timed"
    }
    set wns($label) [sta::time_sta_ui $worst]
    set tns($label) [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    if {$wns($label) < 0} {
        lappend failures "$label WNS [format %.1f $wns($label)] ps"
    }
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] unclocked registers"
}
set timing_verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

# SKEW
# The late arrival of clk's rising edge at each register's clock pin, read
# from the worst path of each transition there, so an inverted branch counts
# by the transition that edge makes.
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] \
                 -filter "lib_pin_name == rclk || lib_pin_name == wclk"] {
    dict set sram_pins [get_full_name $pin] 1
}
set tck_pins {}
foreach pin [all_registers -clock_pins -clock tck] {
    dict set tck_pins [get_full_name $pin] 1
}
set latches {}
foreach pin [all_registers -clock_pins -level_sensitive] {
    dict set latches [get_full_name $pin] 1
}

set no_arrival {}
set inverted 0
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[dict exists $tck_pins $pin_name]} {
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set rise ""
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
        if {$path eq "NULL" || ![regexp { clk \^ \(clock prop\)} [$path tag]]} {
            continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$rise eq "" || $arrival > $rise} {
            set rise $arrival
        }
        if {$transition eq "fall"} {
            incr inverted
        }
    }
    if {$rise eq ""} {
        lappend no_arrival $pin_name
        continue
    }
    set group top
    if {[dict exists $sram_pins $pin_name]} {
        set group sram
    } elseif {[regexp {^(u_pipe\d+)/} $pin_name -> pipe]} {
        set group $pipe
    } elseif {[dict exists $latches $pin_name]} {
        set group lockup
    }
    dict lappend arrivals $group [list $rise $pin_name]
}
if {![dict exists $arrivals top] || [llength [dict keys $arrivals u_pipe*]] != 8 || ![dict exists $arrivals sram]} {
    error "flat_timing: clk reaches groups [dict keys $arrivals] only"
}

set skew_report [open $out/skew_${mode}_[string tolower $corner].rpt w]
puts $skew_report [format "%-8s %7s %9s %9s %9s  %s" group pins "min ps" "mean ps" "max ps" "latest pin"]
set register_times {}
set means {}
set earliest {}
set latest {}
dict for {group entries} [lsort -stride 2 -dictionary $arrivals] {
    set sorted [lsort -real -index 0 $entries]
    set times [lmap entry $sorted {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $skew_report [format "%-8s %7d %9.1f %9.1f %9.1f  %s" $group [llength $times] \
        [lindex $times 0] $mean [lindex $times end] [lindex $sorted end 1]]
    dict set means $group $mean
    if {$group ne "sram"} {
        lappend register_times {*}$times
        if {$earliest eq "" || [lindex $sorted 0 0] < [lindex $earliest 0]} {
            set earliest [lindex $sorted 0]
        }
        if {$latest eq "" || [lindex $sorted end 0] > [lindex $latest 0]} {
            set latest [lindex $sorted end]
        }
    }
}
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# BUDGET
# The spread in four parts: the top's own registers, the eight pipes' clk
# pins (read at the first cell inside each pipe), the widest spread inside one
# pipe, and the offset of each pipe's mean against the top registers' mean.
proc group_range {entries} {
    set times [lmap entry $entries {lindex $entry 0}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
lassign [group_range [dict get $arrivals top]] top_low top_high
set pipe_pins {}
set pipe_internal 0.0
set offsets {}
foreach pipe [lsort -dictionary [dict keys $arrivals u_pipe*]] {
    set first {}
    foreach pin [get_pins -quiet -of_objects [get_nets $pipe/clk] -filter "direction == input"] {
        set vertex [lindex [$pin vertices] 0]
        if {$vertex eq ""} continue
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            lappend first [sta::time_sta_ui [$path arrival]]
        }
    }
    if {![llength $first]} {
        error "flat_timing: no arrival at the first cell on $pipe/clk"
    }
    lappend pipe_pins [tcl::mathfunc::max {*}$first]
    lassign [group_range [dict get $arrivals $pipe]] low high
    set pipe_internal [expr {max($pipe_internal, $high - $low)}]
    lappend offsets [expr {[dict get $means $pipe] - [dict get $means top]}]
}
set budget [format "top_spread %.1f pipe_pin_spread %.1f pipe_internal %.1f offset_min %.1f offset_max %.1f" \
    [expr {$top_high - $top_low}] [expr {[tcl::mathfunc::max {*}$pipe_pins] - [tcl::mathfunc::min {*}$pipe_pins]}] \
    $pipe_internal [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts $skew_report "\npipe clk pins [join [lmap time $pipe_pins {format %.1f $time}]] ps"
puts $skew_report "budget $budget"
puts $skew_report "\nearliest register [lindex $earliest 1] at [format %.1f [lindex $earliest 0]] ps"
puts $skew_report "latest register [lindex $latest 1] at [format %.1f [lindex $latest 0]] ps"
puts $skew_report "spread [format %.1f $spread] ps over [llength $register_times] registers (limit $skew_limit ps), SRAM clock pins not judged"
puts $skew_report "$inverted pins clocked through an inversion, [llength $no_arrival] pins without a clk arrival"
foreach pin [lrange $no_arrival 0 19] {
    puts $skew_report "  no arrival: $pin"
}
close $skew_report

set skew_failures {}
if {$spread > $skew_limit} {
    lappend skew_failures "spread [format %.1f $spread] ps"
}
if {[llength $no_arrival]} {
    lappend skew_failures "[llength $no_arrival] registers without a clk arrival"
}
set skew_verdict [expr {[llength $skew_failures] ? "FAIL" : "PASS"}]

# SUMMARY
set parasitics [expr {$with_spef ? "spef" : "none"}]
set group_means [join [lmap group [dict keys $means] {format "%s_mean %.1f" $group [dict get $means $group]}]]
set handle [open $summary_file w]
puts $handle [format "timing %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f unconstrained %d unclocked %d pipe_exceptions %d parasitics %s %s" \
    $mode $corner $wns(setup) $tns(setup) $wns(hold) $tns(hold) [llength $unconstrained] [llength $unclocked] $copies $parasitics $timing_verdict]
puts $handle [format "skew %s %s registers %d min %.1f max %.1f spread %.1f %s %s parasitics %s %s" \
    $mode $corner [llength $register_times] [lindex $earliest 0] [lindex $latest 0] $spread $budget $group_means \
    $parasitics $skew_verdict]
close $handle
set handle [open $summary_file]
puts -nonewline [read $handle]
close $handle

set all_failures [concat $failures $skew_failures]
if {[llength $all_failures]} {
    error "flat_timing: $mode $corner: [join $all_failures {, }]"
}
