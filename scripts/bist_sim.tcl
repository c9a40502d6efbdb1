proc fail {message} {
    puts stderr $message
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "bist_sim: $name is not set"
    }
    return $default
}

lassign $argv step
set simulator [setting BIST_SIMULATOR verilator]
set work [setting BIST_WORK]
set threads [setting BIST_THREADS 4]
set binary [dict get [dict create verilator $work/obj/bist_tap icarus $work/bist_tap.vvp] $simulator]
set macro_names {u_depth_ram0 u_depth_ram1 u_depth_ram2 u_depth_ram3 u_tag_ram0 u_tag_ram1 u_tag_ram2 u_tag_ram3}
file mkdir $work

# BUILD
# Verilator evaluates the clock tree's buffers ahead of the flops they clock,
# so the kit's models run without races and without delays, and it is the one
# simulator fast enough for the unit's netlists at 1 GHz. Icarus can run the
# RTL in four states.
if {$step eq "build"} {
    set sources [setting BIST_SOURCES]
    set cells [expr {[info exists ::env(BIST_CELLS)] ? $::env(BIST_CELLS) : ""}]
    set files [concat [list tb/bist_tap_tb.sv tb/fakeregfile_128x64.sv] $cells $sources]
    foreach file $files {
        if {![file readable $file]} {
            fail "bist_sim: cannot read $file"
        }
    }
    if {$simulator eq "verilator"} {
        # The pipe is verilated once, as a hierarchical block for its eight copies, since the flat unit
        # took 25 minutes. The model is single-threaded and the cases run side by side. -O1 compiles in a
        # quarter of the time of the default -Os and runs as fast.
        set command [list verilator --binary --timing --hierarchical --top-module bist_tap_tb -Mdir $work/obj \
            -o bist_tap -j $threads -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --x-assign unique --x-initial unique \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $work/bist_tap.vlt {*}$files]
    } elseif {$simulator eq "icarus"} {
        set command [list iverilog -g2012 -s bist_tap_tb -o $binary {*}$files]
    } else {
        fail "bist_sim: unknown simulator $simulator"
    }

    # A build stands while its command and the content of every file are unchanged
    set signature "$command\n[exec sha256sum {*}$files]"
    if {[file executable $binary] && [file readable $work/built]} {
        set stream [open $work/built]
        set built [read -nonewline $stream]
        close $stream
        if {$built eq $signature} {
            puts "bist_sim: $binary is up to date"
            exit 0
        }
    }
    file delete -force $binary $work/built $work/obj
    set start [clock seconds]
    if {$simulator eq "verilator"} {
        set stream [open $work/bist_tap.vlt w]
        puts $stream "`verilator_config"
        puts $stream "hier_block -module \"hsr_pipe\""
        close $stream
    }
    if {[catch {exec {*}$command >& $work/build.log}] || ![file executable $binary]} {
        puts [exec tail -20 $work/build.log]
        fail "bist_sim: the $simulator build failed, see $work/build.log"
    }
    set stream [open $work/built w]
    puts $stream $signature
    close $stream
    puts "bist_sim: $simulator build in [expr {[clock seconds] - $start}] s"
    exit 0
}
if {$step ne "run"} {
    fail "usage: bist_sim.tcl build|run"
}

# CASES
set vectors [setting BIST_VECTORS]
set case_file [setting BIST_CASES]
set only [expr {[info exists ::env(BIST_ONLY)] ? $::env(BIST_ONLY) : ""}]
set expect_pass [expr {[info exists ::env(BIST_EXPECT_PASS)] && $::env(BIST_EXPECT_PASS) eq "1"}]
set time_limit [setting BIST_TIMEOUT 1200]
set watchdog_us [setting BIST_WATCHDOG_US 40]
set extra_plusargs [expr {[info exists ::env(BIST_PLUSARGS)] ? $::env(BIST_PLUSARGS) : ""}]
set logs [setting BIST_LOGS $work]
file mkdir $logs

set stream [open flow/sdc/clocks.tcl]
if {![regexp -line {^set tck_period (\d+)$} [read $stream] -> tck_ps]} {
    fail "bist_sim: no tck_period in flow/sdc/clocks.tcl"
}
close $stream
set tck_ns [expr {$tck_ps / 1000.0}]
foreach file [list $vectors $case_file $binary] {
    if {![file readable $file]} {
        fail "bist_sim: cannot read $file"
    }
}

set cases {}
set stream [open $case_file]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^(\S+)\s+none$} $line -> name]} {
        dict set cases $name {fault none}
    } elseif {[regexp {^(\S+)\s+(data|mask)\s+u_pipe([0-7])\.(\S+)\s+(\d+)\s+(\d+)$} $line -> name kind pipe macro address bit]} {
        set number [lsearch -exact $macro_names $macro]
        if {$number < 0 || $address > 127 || $bit > 63} {
            fail "bist_sim: $case_file: $line"
        }
        dict set cases $name [dict create fault $kind pipe $pipe macro $number address $address bit $bit]
    } else {
        fail "bist_sim: unread line in $case_file: $line"
    }
}
close $stream
if {$only ne ""} {
    if {![dict exists $cases $only]} {
        fail "bist_sim: no case $only in $case_file"
    }
    set cases [dict create $only [dict get $cases $only]]
}

proc plusargs {case} {
    set fault [dict get $case fault]
    if {$fault eq "none"} {
        return {}
    }
    set target [dict get $::macro_paths [dict get $case pipe] [dict get $case macro]]
    if {$fault eq "data"} {
        return [list +bist_fail_macro=$target +bist_fail_addr=[dict get $case address] \
            +bist_fail_bit=[dict get $case bit]]
    }
    return [list +bist_mask_macro=$target +bist_mask_bit=[dict get $case bit]]
}

# Result of one pipe as the read gives it, or an empty list if a bit is missing or unknown
proc pipe_result {bits pipe} {
    set result {}
    foreach {field width} {sib 1 start 1 busy 1 done 1 fail 1 fail_macro 3 fail_addr 7} {
        set value 0
        for {set k [expr {$width - 1}]} {$k >= 0} {incr k -1} {
            set name [expr {$width == 1 ? "u_pipe$pipe.$field" : "u_pipe$pipe.$field\[$k\]"}]
            if {![dict exists $bits $name] || [dict get $bits $name] ni {0 1}} {
                return {}
            }
            set value [expr {2 * $value + [dict get $bits $name]}]
        }
        dict set result $field $value
    }
    return $result
}

proc describe {result} {
    if {![dict get $result fail]} {
        return "sib [dict get $result sib] start [dict get $result start] busy [dict get $result busy]\
            done [dict get $result done] fail 0"
    }
    set macro [dict get $result fail_macro]
    return "done [dict get $result done] fail 1 macro $macro ([lindex $::macro_names $macro])\
        address [dict get $result fail_addr]"
}

# MACRO PATHS
# The fault names its macro by the path that the model itself reports, since the simulators differ:
# Verilator puts the module name of the netlist's hierarchical block into the paths below it. Arming
# every macro at once at time 0 lists them.
proc simulator_command {} {
    global simulator binary
    if {$simulator eq "verilator"} {
        return [list $binary +verilator+rand+reset+2 +verilator+seed+17]
    }
    return [list vvp -n $binary]
}

catch {exec timeout 600 {*}[simulator_command] +vectors=$vectors +watchdog_us=0 +bist_fail_macro=u_macro \
    +bist_fail_addr=0 >& $logs/macros.log}
set stream [open $logs/macros.log]
set macro_paths {}
foreach line [split [read $stream] \n] {
    if {[regexp {^fakeregfile_128x64: (\S*u_pipe([0-7])\.(\S+\.)?(u_depth_ram[0-3]|u_tag_ram[0-3])\.u_macro) } $line \
            -> path pipe -> macro]} {
        dict set macro_paths $pipe [lsearch -exact $macro_names $macro] $path
    }
}
close $stream
set found [tcl::mathop::+ 0 {*}[lmap pipe [dict keys $macro_paths] {dict size [dict get $macro_paths $pipe]}]]
if {$found != 64} {
    fail "bist_sim: the macro model reports $found of the 64 macros, see $logs/macros.log"
}

# RUN
# Each case runs in its own shell, which leaves its exit status in a file
proc launch {name case} {
    global vectors watchdog_us time_limit logs tck_ns extra_plusargs
    set command [simulator_command]
    lappend command +vectors=$vectors +tck_ns=$tck_ns +watchdog_us=$watchdog_us {*}[plusargs $case] {*}$extra_plusargs
    file delete -force $logs/$name.status
    exec sh -c "timeout $time_limit [join $command] > $logs/$name.log 2>&1; echo \$? > $logs/$name.status" &
}

set failures 0
set reported {}
set run_start [clock seconds]
set waiting [dict keys $cases]
set running {}
set finished {}
while {[llength $waiting] || [dict size $running]} {
    while {[llength $waiting] && [dict size $running] < $threads} {
        set name [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        launch $name [dict get $cases $name]
        dict set running $name [clock seconds]
    }
    after 1000
    dict for {name start} $running {
        if {[file exists $logs/$name.status]} {
            set stream [open $logs/$name.status]
            set status [string trim [read $stream]]
            close $stream
            if {$status eq ""} {
                continue
            }
            dict set finished $name [list $status [expr {[clock seconds] - $start}]]
            dict unset running $name
        }
    }
}

dict for {name case} $cases {
    set log $logs/$name.log
    lassign [dict get $finished $name] status seconds
    set problems {}
    if {$status == 124} {
        lappend problems "timed out after $time_limit s"
    } elseif {$status != 0} {
        lappend problems "the simulator stopped with status $status"
    }

    set stream [open $log]
    set text [read $stream]
    close $stream
    set sequences {}
    set armed {}
    set bits {}
    set wrong {}
    set mismatches -1
    set clocks ""
    foreach line [split $text \n] {
        if {[regexp {^bist_tap: (clk \S+ ns, tck \S+ ns)$} $line -> clocks]} {
            continue
        } elseif {[regexp {^bist_tap: sequence (\S+) (\d+) tck$} $line -> sequence cycles]} {
            dict set sequences $sequence $cycles
        } elseif {[regexp {^bist_tap: bit (\S+) (\S+) ([01X]) (\S+)$} $line -> sequence bit expected seen]} {
            if {$sequence eq "read_result"} {
                dict set bits $bit $seen
            }
            if {$expected ne "X" && $seen ne $expected} {
                lappend wrong "$sequence $bit"
            }
        } elseif {[regexp {^fakeregfile_128x64: (\S+) .*stuck at 1$} $line -> instance]} {
            lappend armed $instance
        } elseif {[regexp {^bist_tap: \d+ tck cycles applied, \d+ tdo compares, (\d+) mismatches$} $line -> count]} {
            set mismatches $count
        } elseif {[regexp {FATAL|%Fatal|%Error|^ERROR|error:} $line]} {
            lappend problems [string trim $line]
        }
    }
    if {![regexp -line {^bist_tap: end of vectors} $text]} {
        lappend problems "the vectors did not run to their end"
    }
    if {[llength $armed] != ([dict get $case fault] ne "none")} {
        lappend problems "the macro model armed [llength $armed] faults: $armed"
    }

    # READOUT
    set results {}
    for {set pipe 0} {$pipe < 8} {incr pipe} {
        set result [pipe_result $bits $pipe]
        if {$result eq {}} {
            lappend problems "no readout of u_pipe$pipe"
            continue
        }
        dict set results $pipe $result
    }
    set pass_result [dict create sib 1 start 1 busy 0 done 1 fail 0 fail_macro 0 fail_addr 0]
    set expected_fault [expr {$expect_pass ? "none" : [dict get $case fault]}]
    if {[llength $problems] == 0} {
        dict for {pipe result} $results {
            set wanted $pass_result
            if {$expected_fault ne "none" && $pipe == [dict get $case pipe]} {
                dict set wanted fail 1
                dict set wanted fail_macro [dict get $case macro]
                dict set wanted fail_addr [dict get $case address]
            }
            if {$result ne $wanted} {
                lappend problems "u_pipe$pipe reads [describe $result], expected [describe $wanted]"
            }
        }
        if {$mismatches != [llength $wrong]} {
            lappend problems "$mismatches tdo mismatches, [llength $wrong] of them on named bits"
        }
        if {$expected_fault eq "none" && $mismatches != 0} {
            lappend problems "$mismatches tdo mismatches: [lrange $wrong 0 4]"
        }
        if {$expected_fault ne "none"} {
            set pipe [dict get $case pipe]
            foreach item $wrong {
                if {![regexp "^read_result u_pipe$pipe\\.fail" $item]} {
                    lappend problems "tdo mismatch outside u_pipe$pipe's result: $item"
                }
            }
            if {[llength $wrong] == 0} {
                lappend problems "the vectors passed with a faulty macro"
            }
        }
    }

    # REPORT
    puts [string trimright "bist_sim: case $name, $seconds s [join [plusargs $case]]"]
    foreach instance $armed {
        puts "bist_sim:   fault armed in $instance"
    }
    if {$sequences ne $reported} {
        puts "bist_sim:   $clocks"
        dict for {sequence cycles} $sequences {
            puts [format "bist_sim:   %-12s %4d TCK cycles" $sequence $cycles]
        }
        puts [format "bist_sim:   %-12s %4d TCK cycles" total [tcl::mathop::+ 0 {*}[dict values $sequences]]]
        set reported $sequences
    }
    dict for {pipe result} $results {
        if {[dict get $result fail] || [llength $problems]} {
            puts "bist_sim:   u_pipe$pipe [describe $result]"
        }
    }
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 9] {
            puts "bist_sim:   FAIL $problem"
        }
        puts "bist_sim: case $name FAIL, see $log"
        incr failures
    } elseif {$expected_fault eq "none"} {
        puts "bist_sim: case $name PASS, all 64 macros pass, no tdo mismatch"
    } else {
        puts "bist_sim: case $name PASS, the readout names only u_pipe[dict get $case pipe]\
            [lindex $macro_names [dict get $case macro]] at address [dict get $case address]\
            ([llength $wrong] tdo mismatches, all in that result)"
    }
}
puts "bist_sim: [dict size $cases] cases in [expr {[clock seconds] - $run_start}] s, $failures failed"
if {$failures} {
    fail "bist_sim: FAIL"
}
