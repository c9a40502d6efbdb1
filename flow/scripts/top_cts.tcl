read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_REPORTS)
file mkdir $reports
source [file dirname [info script]]/top_clock.tcl

# PIPE CLOCK PINS OFF THE TREE
# Left on clk, the pipes would get a macro tree of their own, balanced only
# coarsely against the registers. They are taken off for the tree builder
# and fed afterwards by a branch of their own, whose delay is set so that
# the pipes' flops see the clock with the top's.
set clock_port [$block findBTerm clk]
set clock_root [$clock_port getNet]
set pipes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hsr_pipe"} {
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] ne $clock_root} {
            error "top_cts: [$inst getName]/clk is not on the clk port's net"
        }
        $iterm disconnect
        lappend pipes [list [$inst getName] $inst]
    }
}
if {[llength $pipes] != 8} {
    error "top_cts: expected 8 pipes on clk, found [llength $pipes]"
}
set pipes [lsort -dictionary -index 0 $pipes]

# GATE CLONES
# A distributor entry's 53 registers lie bit by bit along the command bus, so
# each of the 32 entries' gated trees ran 140 um through the band's busiest
# part, and together they took a third of its M4 (top_route_5). A gate with
# at most clone_registers registers that span more than gate_span in x is
# cloned once for each group of them by x, beside the group, and drives the
# group without a tree. The free tree reaches every clone. While the tree
# is built each clone keeps one register, so that the tree builder takes it
# for a gate and builds nothing under it.
proc clone_gates {span limit master_name} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set held {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        set located {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend located [concat [centre [[$iterm getInst] getBBox]] $iterm]
            }
        }
        set located [lsort -real -index 0 $located]
        if {![llength $located] || [llength $located] > $limit} continue
        set width [expr {[lindex $located end 0] - [lindex $located 0 0]}]
        if {$width <= $span} continue
        $gate swapMaster $master
        set count [expr {int(ceil($width / $span))}]
        set size [expr {int(ceil([llength $located] / double($count)))}]
        for {set first 0; set part 0} {$first < [llength $located]} {incr first $size; incr part} {
            set group [lrange $located $first [expr {$first + $size - 1}]]
            set x 0.0
            set y 0.0
            foreach member $group {
                set x [expr {$x + [lindex $member 0] / [llength $group]}]
                set y [expr {$y + [lindex $member 1] / [llength $group]}]
            }
            set clone $gate
            set gated $output
            if {$part > 0} {
                set clone [odb::dbInst_create $block $master [$gate getName]_part$part]
                foreach iterm [$gate getITerms] {
                    set net [$iterm getNet]
                    set name [[$iterm getMTerm] getName]
                    if {$net ne "NULL" && $name ne "GCLK" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                        [$clone findITerm $name] connect $net
                    }
                }
                set gated [odb::dbNet_create $block [$output getName]_part$part]
                $gated setSigType CLOCK
                [$clone findITerm GCLK] connect $gated
            }
            dict set ::cloned_gates [$clone getName] 1
            $clone setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
            $clone setPlacementStatus PLACED
            set kept [lindex $group [expr {[llength $group] / 2}] 2]
            set others {}
            foreach member $group {
                set iterm [lindex $member 2]
                $iterm disconnect
                if {$iterm ne $kept} {
                    lappend others $iterm
                }
            }
            $kept connect $gated
            lappend held [list $kept $others]
        }
    }
    return $held
}
set ::cloned_gates [dict create]
set held_registers [clone_gates $gate_span $clone_registers $clone_master]
puts "top_cts: [llength $held_registers] clock gates drive their registers without a tree"
global_connect
detailed_placement

# LOCKUP LATCHES OFF THE TREE
# The latches join the tree only once the scan order has fixed the last flop
# of each segment, further down.
set latches {}
for {set chain 0} {$chain < $unit_chains} {incr chain} {
    set latch [$block findInst u_lockup$chain.u_latch]
    if {$latch eq "NULL"} {
        error "top_cts: no lockup latch u_lockup$chain.u_latch"
    }
    [$latch findITerm CLK] disconnect
    lappend latches $latch
}

# REGISTER TREE
# With both corners loaded the tree builder finds no master for its dummy
# load cell (CTS-0118) and stops, so it balances without dummy loads.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $balance_clock_layers
set_wire_rc -signal -layers $balance_leaf_layers

# Each held register joins the clock pin's net of the one that the gate kept.
foreach entry $held_registers {
    lassign $entry kept others
    foreach iterm $others {
        $iterm connect [$kept getNet]
    }
}

# LONG LEAVES
# The tree builder scales its cluster diameter by the shorter side of the
# sinks' box, so along this band a leaf can still run about 100 um. A leaf
# whose slowest clock pin is over leaf_slew_limit at SS is cut in two by x,
# and the half away from its buffer gets a copy of that buffer. A clone's
# group is a leaf too: in top_route_6 the clones drove their groups unjudged
# and failed sign-off's clock pin slew, so a slow group is split in the same
# way and its far half gets another clone of the gate.
proc copy_gate {gate name output x y} {
    global block
    set inst [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net ne "NULL" && $pin ne "GCLK" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm GCLK] connect $output
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    dict set ::cloned_gates $name 1
    return $inst
}
proc split_leaves {limit} {
    global block
    set added 0
    for {set pass 0} {$pass < 3} {incr pass} {
        estimate_parasitics -placement
        set slow {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            set driver_name [[$driver getInst] getName]
            if {![string match clkbuf_* $driver_name] && ![dict exists $::cloned_gates $driver_name]} continue
            set pins {}
            set worst 0.0
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]]} {
                    set pins {}
                    break
                }
                lappend pins $iterm
                set pin [get_pins [[$iterm getInst] getName]/CLK]
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
            if {[llength $pins] > 1 && $worst > $limit} {
                lappend slow [list $driver $pins]
            }
        }
        if {![llength $slow]} break
        foreach entry $slow {
            lassign $entry driver pins
            set buffer [$driver getInst]
            lassign [centre [$buffer getBBox]] buffer_x buffer_y
            set located [lsort -real -index 0 [lmap iterm $pins { concat [centre [[$iterm getInst] getBBox]] $iterm }]]
            set half [expr {[llength $located] / 2}]
            set halves [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]]
            set centres {}
            foreach part $halves {
                set x 0.0
                set y 0.0
                foreach member $part {
                    set x [expr {$x + [lindex $member 0] / [llength $part]}]
                    set y [expr {$y + [lindex $member 1] / [llength $part]}]
                }
                lappend centres [list $x $y]
            }
            set far [expr {abs([lindex $centres 0 0] - $buffer_x) > abs([lindex $centres 1 0] - $buffer_x) ? 0 : 1}]
            set near [expr {1 - $far}]
            lassign [lindex $centres $near] x y
            $buffer setLocation [dbu $x] [dbu $y]
            set output [add_net clk_leaf_split_[incr ::leaf_split_count]]
            lassign [lindex $centres $far] x y
            if {[dict exists $::cloned_gates [$buffer getName]]} {
                copy_gate $buffer [$buffer getName]_split$::leaf_split_count $output $x $y
            } else {
                add_buffer u_clk_leaf_split_$::leaf_split_count [[$buffer getMaster] getName] \
                    [[clock_input $buffer] getNet] $output $x $y
            }
            foreach member [lindex $halves $far] {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $output
            }
            incr added
        }
        puts "top_cts: leaf split pass [expr {$pass + 1}], [llength $slow] leaves over $limit ps"
    }
    return $added
}
set ::leaf_split_count 0
set leaf_buffers [split_leaves $leaf_slew_limit]
puts "top_cts: $leaf_buffers leaf buffers added"

# LONG BRANCHES
# The tree builder can leave a register-tree buffer that drives other clock
# buffers at one end of its loads, or away from them, where it gave that
# level of the tree two buffers in series. The far loads then hang on a long
# wire whose routed delay the placement estimate understates, so the
# register tree balance below cannot see the spread that routing adds. Such
# a buffer moves to the middle of its loads' box when the loads span more
# than the limit, or when it reaches a load over more than the limit (x plus
# y) and the middle shortens that reach by over a sixth of the limit. The
# register tree balance and trim that follow time it there.
proc centre_branches {limit} {
    global block
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_\d+_\d+_\d+_clk_regs$} [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [[$iterm getInst] getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} continue
        set x_min [tcl::mathfunc::min {*}$xs]
        set x_max [tcl::mathfunc::max {*}$xs]
        set y_min [tcl::mathfunc::min {*}$ys]
        set y_max [tcl::mathfunc::max {*}$ys]
        set x [expr {($x_min + $x_max) / 2.0}]
        set y [expr {($y_min + $y_max) / 2.0}]
        lassign [centre [$inst getBBox]] x_now y_now
        set reach_now 0.0
        set reach_middle 0.0
        foreach load_x $xs load_y $ys {
            set reach_now [expr {max($reach_now, abs($load_x - $x_now) + abs($load_y - $y_now))}]
            set reach_middle [expr {max($reach_middle, abs($load_x - $x) + abs($load_y - $y))}]
        }
        set long [expr {$x_max - $x_min > $limit}]
        set far [expr {$reach_now > $limit && $reach_now - $reach_middle > $limit / 6.0}]
        if {!$long && !$far} continue
        puts [format "top_cts: %s moves from (%.1f, %.1f) to (%.1f, %.1f) um, loads over %.1f um, reach %.1f to %.1f um" \
            [$inst getName] $x_now $y_now $x $y [expr {$x_max - $x_min}] $reach_now $reach_middle]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}
set centred [centre_branches 120]
detailed_placement
puts "top_cts: $centred branch buffers centred on their loads"

# REGISTER TREE BALANCE
# The tree builder leaves the branches behind the clock gates up to about
# 110 ps later than the free registers at SS. Delay buffers go in ahead of
# each early subtree, as high in the tree as its latest register allows, and
# ahead of early registers that share a net with later ones, so that every
# register comes within one buffer delay of the latest. The arrival is the
# late one at SS, and the tck tree is left alone. A BUFx4 adds 30 to 55 ps
# with its wire, so the first rounds count 55 ps a buffer and never
# overshoot, and the trim below closes part of the rest.
# Clock pins from west to east, in groups of at most size pins that span at
# most span um (x plus y)
proc nearby_groups {pins span size} {
    set located [lmap iterm $pins { concat [centre [[$iterm getInst] getBBox]] $iterm }]
    set groups {}
    set group {}
    foreach entry [lsort -real -index 0 $located] {
        lassign $entry x y iterm
        if {[llength $group]} {
            set low [expr {min($low, $y)}]
            set high [expr {max($high, $y)}]
            if {[llength $group] >= $size || $x - $west + $high - $low > $span} {
                lappend groups $group
                set group {}
            }
        }
        if {![llength $group]} {
            set west $x
            set low $y
            set high $y
        }
        lappend group $iterm
    }
    if {[llength $group]} { lappend groups $group }
    return $groups
}

proc balance_registers {steps tolerance} {
    global block clock_root delay_buffer balance_group_span balance_group_size
    set added 0
    set round 0
    set kept_buffer $delay_buffer
    foreach round_entry $steps {
        lassign $round_entry step delay_buffer
        incr round
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        lassign [register_tree] parent sinks
        set latest [dict create]
        set arrival [dict create]
        set delayed [dict create]
        set overall 0.0
        set earliest Inf
        dict for {name pins} $sinks {
            set net [$block findNet $name]
            set late 0.0
            foreach iterm $pins {
                set time [late_arrival $iterm]
                dict set arrival $iterm $time
                set late [expr {max($late, $time)}]
                set earliest [expr {min($earliest, $time)}]
            }
            set overall [expr {max($overall, $late)}]
            while {$net ne "NULL"} {
                if {![dict exists $latest $net] || [dict get $latest $net] < $late} {
                    dict set latest $net $late
                }
                set net [expr {[dict exists $parent $net] ? [dict get $parent $net] : "NULL"}]
            }
        }
        puts [format "top_cts: register tree round %d, arrivals %.1f to %.1f ps at SS" $round $earliest $overall]
        # Walked from the root, each net is delayed by what its latest register
        # still lacks after the delay put in above it, in whole buffers.
        set children [dict create]
        dict for {net up} $parent { dict lappend children $up $net }
        set inserted 0
        set queue [list [list $clock_root 0.0]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net above
            set count 0
            if {$net ne $clock_root} {
                set count [expr {int(($overall - [dict get $latest $net] - $above + $tolerance) / $step)}]
            }
            if {$count > 0} {
                set driver [net_driver $net]
                set input [clock_input [$driver getInst]]
                lassign [centre [[$driver getInst] getBBox]] x y
                delay_loads [$input getNet] [list $input] $count $x $y
                incr inserted $count
            }
            dict set delayed $net [expr {$above + $count * $step}]
            if {[dict exists $children $net]} {
                foreach child [dict get $children $net] {
                    lappend queue [list $child [expr {$above + $count * $step}]]
                }
            }
        }

        # Registers that still lack whole buffers, because they share a net
        # with later ones, move behind a chain of their own. Such registers
        # can lie 100 um apart on one leaf, so each chain takes only a nearby
        # group, which keeps the slew at its BUFx4's clock pins under 30 ps.
        dict for {name pins} $sinks {
            set net [$block findNet $name]
            set groups [dict create]
            foreach iterm $pins {
                set count [expr {int(($overall - [dict get $arrival $iterm] - [dict get $delayed $net] \
                    + $tolerance) / $step)}]
                if {$count > 0} { dict lappend groups $count $iterm }
            }
            dict for {count members} $groups {
                foreach part [nearby_groups $members $balance_group_span $balance_group_size] {
                    set x 0.0
                    set y 0.0
                    foreach iterm $part {
                        lassign [centre [[$iterm getInst] getBBox]] member_x member_y
                        set x [expr {$x + $member_x / [llength $part]}]
                        set y [expr {$y + $member_y / [llength $part]}]
                    }
                    delay_loads $net $part $count $x $y
                    incr inserted $count
                }
            }
        }
        incr added $inserted
        puts "top_cts: register tree round $round, $inserted delay buffers of $delay_buffer"
        detailed_placement
    }
    set delay_buffer $kept_buffer
    return $added
}
set ::balance_count 0
set balance_buffers [balance_registers $balance_steps $balance_tolerance]
puts "top_cts: $balance_buffers delay buffers in the register tree"

# REGISTER TREE TRIM
# Whole delay buffers leave each register within one buffer delay (30 to
# 55 ps) of the latest. The trim then sets the driver of every pure leaf
# (a net that drives register clock pins only) to the size that brings its
# registers closest to one common target: a weaker buffer or gate is later.
# Each size is timed once on every leaf together, and a size whose clock pin
# slew at SS is over leaf_slew_limit is never taken.
proc size_family {master} {
    if {![regexp {^(BUF|ICG)x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $master -> kind suffix]} {
        return {}
    }
    set sizes [expr {$kind eq "BUF" ? $::trim_buffer_sizes : $::trim_gate_sizes}]
    return [lmap size $sizes {
        set name $kind$size$suffix
        expr {[[ord::get_db] findMaster $name] eq "NULL" ? [continue] : $name}
    }]
}

proc trim_leaves {} {
    global block
    lassign [register_tree] parent sinks
    set leaves {}
    dict for {name pins} $sinks {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads != [llength $pins]} continue
        set inst [$driver getInst]
        set family [size_family [[$inst getMaster] getName]]
        if {![llength $family]} continue
        lappend leaves [list $inst $pins $family [[$inst getMaster] getName]]
    }
    return $leaves
}

proc leaf_timing {pins} {
    set sum 0.0
    set slew 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [late_arrival $iterm]}]
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return [list [expr {$sum / [llength $pins]}] $slew]
}

proc trim_registers {window} {
    global leaf_slew_limit
    set leaves [trim_leaves]
    set rounds [tcl::mathfunc::max {*}[lmap leaf $leaves { llength [lindex $leaf 2] }]]
    set table [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        foreach leaf $leaves {
            lassign $leaf inst pins family
            $inst swapMaster [[ord::get_db] findMaster [lindex $family [expr {min($round, [llength $family] - 1)}]]]
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        foreach leaf $leaves {
            lassign $leaf inst pins family original
            if {$round >= [llength $family]} continue
            lassign [leaf_timing $pins] arrival slew
            if {$slew <= $leaf_slew_limit || [lindex $family $round] eq $original} {
                dict set table [$inst getName] [lindex $family $round] $arrival
            }
        }
    }

    # Each size's delay against the original size, from the rounds above
    set delta [dict create]
    set windows {}
    foreach leaf $leaves {
        lassign $leaf inst pins family original
        set name [$inst getName]
        set base [dict get $table $name $original]
        dict for {master arrival} [dict get $table $name] {
            dict set delta $name $master [expr {$arrival - $base}]
        }
        set values [dict values [dict get $delta $name]]
        lappend windows [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        $inst swapMaster [[ord::get_db] findMaster $original]
    }
    set windows [lsort -real $windows]
    puts [format "top_cts: trim windows %.1f ps (median), %.1f to %.1f ps" \
        [lindex $windows [expr {[llength $windows] / 2}]] [lindex $windows 0] [lindex $windows end]]

    # The target that leaves the fewest leaves outside the window, then the
    # smallest worst error, from the arrivals with every leaf at its original
    # size. Two rounds then correct each leaf on its measured arrival.
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set now [dict create]
    foreach leaf $leaves {
        lassign $leaf inst pins
        dict set now [$inst getName] [lindex [leaf_timing $pins] 0]
    }
    set all [dict values $now]
    set best_target 0.0
    set best_cost {Inf Inf}
    for {set target [tcl::mathfunc::min {*}$all]} {$target <= [tcl::mathfunc::max {*}$all]} {set target [expr {$target + 0.5}]} {
        set outside 0
        set worst 0.0
        dict for {name arrival} $now {
            set error [tcl::mathfunc::min {*}[lmap shift [dict values [dict get $delta $name]] {
                expr {abs($arrival + $shift - $target)}
            }]]
            if {$error > $window} { incr outside }
            set worst [expr {max($worst, $error)}]
        }
        if {$outside < [lindex $best_cost 0] || ($outside == [lindex $best_cost 0] && $worst < [lindex $best_cost 1])} {
            set best_cost [list $outside $worst]
            set best_target $target
        }
    }
    puts [format "top_cts: trim target %.1f ps at SS, %d leaves outside +-%.0f ps, worst %.1f ps predicted" \
        $best_target {*}[lrange $best_cost 0 0] $window [lindex $best_cost 1]]

    for {set pass 0} {$pass < 3} {incr pass} {
        set moved 0
        foreach leaf $leaves {
            lassign $leaf inst
            set name [$inst getName]
            set current [[$inst getMaster] getName]
            set arrival [expr {[dict get $now $name] - [dict get $delta $name $current]}]
            set best $current
            set error Inf
            dict for {master shift} [dict get $delta $name] {
                if {abs($arrival + $shift - $best_target) < $error - 0.5} {
                    set error [expr {abs($arrival + $shift - $best_target)}]
                    set best $master
                }
            }
            if {$best ne $current} {
                $inst swapMaster [[ord::get_db] findMaster $best]
                incr moved
            }
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set outside 0
        foreach leaf $leaves {
            lassign $leaf inst pins
            set arrival [lindex [leaf_timing $pins] 0]
            dict set now [$inst getName] $arrival
            if {abs($arrival - $best_target) > $window} { incr outside }
        }
        puts "top_cts: trim pass [expr {$pass + 1}], $moved leaves resized, $outside outside the window"
        if {!$moved} break
    }
    return $best_target
}
set trim_buffer_sizes {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
set trim_gate_sizes {x1 x2 x3 x4 x5}
set trim_target [trim_registers $trim_window]
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [register_tree] parent sinks
set register_arrivals [concat {*}[lmap {name pins} $sinks { lmap iterm $pins { late_arrival $iterm } }]]
puts [format "top_cts: register arrivals %.1f to %.1f ps at SS after the trim" \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]

# PIPE BRANCH
# The branch has a root at the middle of the four columns, one buffer midway
# between each pair of columns, one under each column's pins and a leaf for
# each pipe. The north leaf climbs about 116 um to its pin on M7 over the
# south pipe, which the placement estimate puts 20 to 25 ps behind a south
# leaf of the same size, and which extracted 13 to 29 ps later still than
# on the global routes (top_route_17: 42.8 ps for the climb to u_pipe1/clk
# against 28.0 estimated), with every north leaf already at the largest
# size. So a north leaf hangs on the half net, one buffer above the column
# buffer that drives its south neighbour's leaf, which takes that buffer's
# delay off the north pipes. Each pipe's leaf is then sized against the
# top's registers (balance_pipe_leaves), here, at global route and in the
# ECO. The global router takes the leaves, which end on a register clock
# pin, for signal nets, and keeps every other clock net on M6 and M7
# (min_clock_layer).
# The root, half and column nets, which run along the band, take a rule of
# double width and spacing. The leaves keep the default rule: each column's
# two leaf buffers stand beside the south pipe's clk pin, among the pipe's
# M4 and M5 pins, where a leaf under the rule (on M4 to M7, or on M6 and M7
# alone) never fitted. The global router then ended each round of extra
# iterations with overflow there, dropped the rule of one net and began the
# rounds again: on top_route_14's tree, rounds of 5 iterations ended on
# clk_pipe5, clk_pipe2 and clk_pipe7 with 455 overflows left, while with the
# leaves on the default rule the router dropped no rule and left 285, all
# of them on the north pipes' input climbs that further rounds clear.
set rows [lmap row [$block getRows] { um [[$row getBBox] yMax] }]
set band_top [expr {[tcl::mathfunc::max {*}$rows] - 0.27}]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set band_top [expr {[um [[$blockage getBBox] yMin]] - 0.27}]
    }
}
lassign [centre [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
set root_y [expr {$band_top - 2.7}]

set pin_x {}
foreach entry $pipes {
    lassign $entry name inst
    lassign [centre [[$inst findITerm clk] getBBox]] x y
    dict set pin_x $name $x
}
set column_x [lmap column {0 1 2 3} { dict get $pin_x u_pipe[expr {2 * $column}] }]
set root_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]

set branch_root [add_net clk_pipe_root]
add_buffer u_clk_pipe_root $pipe_branch_buffer $clock_root $branch_root $root_x $root_y
set branch_nets [list $branch_root]
foreach side {west east} columns {{0 1} {2 3}} {
    set x [expr {([lindex $column_x [lindex $columns 0]] + [lindex $column_x [lindex $columns 1]]) / 2}]
    set side_net [add_net clk_pipe_$side]
    add_buffer u_clk_pipe_$side $pipe_branch_buffer $branch_root $side_net $x $root_y
    lappend branch_nets $side_net
    foreach column $columns {
        set column_net [add_net clk_pipe_column$column]
        set x [lindex $column_x $column]
        add_buffer u_clk_pipe_column$column $pipe_branch_buffer $side_net $column_net $x $root_y
        lappend branch_nets $column_net
        set pair [list [expr {2 * $column}] [expr {2 * $column + 1}]]
        set pair_y [lmap number $pair { lindex [centre [[$block findInst u_pipe$number] getBBox]] 1 }]
        foreach number $pair y $pair_y {
            set north [expr {$y > min([lindex $pair_y 0], [lindex $pair_y 1])}]
            set leaf [add_net clk_pipe$number]
            add_buffer u_clk_pipe_leaf$number $pipe_leaf_buffer [expr {$north ? $side_net : $column_net}] $leaf \
                [expr {$x + ($number % 2 ? 0.54 : -1.62)}] $band_top
            [[$block findInst u_pipe$number] findITerm clk] connect $leaf
        }
    }
}
puts [format "top_cts: pipe branch root at x %.1f um, column buffers at %s um" \
    $root_x [join [lmap x $column_x {format %.1f $x}] ", "]]
# The rule doubles the spacing on M4 to M7 and keeps the layers' own width.
# The kit's rules allow a wire on M4 and above only at an odd multiple of
# the layer's minimum width (M6.W.3 and M7.W.3), and a wire wider than the
# minimum takes 72 nm of spacing on M6 and M7 where the rule gave 64: the
# double width on M6 and M7 of top_route_18 left 58 width and 2 spacing
# markers in sign-off's DRC and routing checks, and double width on M4 and
# M5 as well had left 81 Rect Only markers in the branch's via stacks
# (top_route_15). The extraction rules hold a single width a layer (M6 at
# 11.9 ohm/um, as the estimate's).
create_ndr -name clock_branch -spacing {M4:M7 *2}
foreach net $branch_nets {
    assign_ndr -ndr clock_branch -net [$net getName]
}

# Every delay buffer sits beside the clk pin, where the register tree's root
# is, so both branches leave the pin together.
set delay_buffers {}
proc set_delay {target count} {
    global block delay_buffers clock_root delay_buffer port_x root_y
    foreach inst $delay_buffers {
        drop_buffer $inst
    }
    set delay_buffers {}
    if {$target eq "pipes"} {
        set loads [list [[$block findInst u_clk_pipe_root] findITerm A]]
    } else {
        set loads {}
        foreach iterm [$clock_root getITerms] {
            if {[[$iterm getInst] getName] ne "u_clk_pipe_root" && [$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    set net $clock_root
    for {set i 0} {$i < $count} {incr i} {
        set output [odb::dbNet_create $block clk_delay_${target}_$i]
        $output setSigType CLOCK
        set inst [add_buffer u_clk_delay_${target}_$i $delay_buffer $net $output \
            [expr {$port_x + 1.08 * ($i + 1) * ($target eq "pipes" ? -1 : 1)}] [expr {$root_y + 1.08}]]
        lappend delay_buffers $inst
        set net $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# BALANCE
proc measure {} {
    global pipes
    detailed_placement
    estimate_parasitics -placement
    return [clock_spread [lmap entry $pipes {lindex $entry 0}]]
}

# Whole delay buffers ahead of the pipes or the registers set the pipes'
# mean against the top's registers, with every leaf at pipe_leaf_buffer.
# With no delay buffers the spread is measured once, then with a trial chain
# on the early side, and the count is chosen from the pipes' slope at both
# corners so that the larger of the two spreads is least. A view without a
# tree has the pipe's whole unbuffered clock net as its clk pin load, so its
# arrival says nothing about the pipe's flops, and the branch is left
# without delay.
set ideal_view [expr {$insertion(SS) == 0.0 || $insertion(FF) == 0.0}]
set best_count 0
set target pipes
if {!$ideal_view} {
    set measure0 [measure]
    set target [expr {[mean_offset [dict get $measure0 SS]] < 0 ? "pipes" : "registers"}]
    set trial 6
    set_delay $target $trial
    set measure1 [measure]
    set best_error Inf
    for {set count 0} {$count <= $delay_limit} {incr count} {
        set error 0.0
        foreach corner {SS FF} {
            set before [dict get $measure0 $corner]
            set slope [expr {([mean_offset [dict get $measure1 $corner]] - [mean_offset $before]) / $trial}]
            set error [expr {max($error, [spread $before [expr {$slope * $count}]])}]
        }
        if {$error < $best_error} {
            set best_error $error
            set best_count $count
        }
    }
    set_delay $target $best_count
    measure
}
puts "top_cts: $best_count delay buffers ahead of the $target"

# PIPE LEAF BALANCE
if {!$ideal_view} {
    balance_pipe_leaves [lmap entry $pipes {lindex $entry 0}] 1
    detailed_placement
    measure
}

source [file dirname [info script]]/top_scan_order.tcl

# LOCKUP LATCHES
# Each latch moves beside the flop of its own segment that lies nearest the
# pipe's scan_in pin among those on an ungated clock, and takes that flop's
# clock net, so it opens half a cycle after its segment's registers launch.
# The RTL clocks every latch from clk itself: a latch behind a clock gate
# would hold its state while the gate is off, where the RTL's latch follows
# D, and in top_route_19 seven latches so placed failed the proof against
# the RTL. The path into the pipe has half a cycle less the pipe's insertion
# delay at speed, so the latch drops the buffers that placement put on its
# output for the old place, and stays close to the pin.
proc ungated_clock {flop} {
    set iterm [$flop findITerm CLK]
    for {set hops 0} {$hops < 64} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        if {[llength [$net getBTerms]]} {
            return [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0}]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
        set iterm [clock_input [$driver getInst]]
        if {$iterm eq "NULL"} { return 0 }
    }
    return 0
}
set chain 0
foreach latch $latches members $new_members {
    set pin [[$block findInst u_pipe[expr {$chain / $pipe_chains}]] findITerm "scan_in\[[expr {$chain % $pipe_chains}]\]"]
    lassign [centre [$pin getBBox]] pin_x pin_y
    set candidates {}
    foreach flop $members {
        if {[ungated_clock $flop]} { lappend candidates $flop }
    }
    if {![llength $candidates]} {
        # No flop of the segment is on an ungated clock: any top flop that is.
        foreach flop [$block getInsts] {
            if {[string match SDFH* [[$flop getMaster] getName]] && [ungated_clock $flop]} {
                lappend candidates $flop
            }
        }
        puts "top_cts: chain $chain's segment has no flop on an ungated clock; [$latch getName] takes the nearest top flop's"
    }
    if {![llength $candidates]} {
        error "top_cts: no top flop is on an ungated clock for [$latch getName]"
    }
    set nearest [lindex [lsort -real -index 0 [lmap flop $candidates {
        lassign [centre [$flop getBBox]] x y
        list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $flop
    }]] 0 1]
    $latch setLocation {*}[$nearest getLocation]
    [$latch findITerm CLK] connect [[$nearest findITerm CLK] getNet]

    set output [$latch findITerm Q]
    set net [$output getNet]
    set dropped {}
    while {[$pin getNet] ne $net} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] {}]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
            error "top_cts: [$latch getName] reaches [[$pin getInst] getName] through more than buffers"
        }
        lappend dropped [lindex $loads 0] $net
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    $output disconnect
    foreach {buffer input} $dropped {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $input
    }
    $output connect $net
    incr chain
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which needs
# the tree and its parasitics before the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt
report_clock_latency -digits 1 >> $reports/cts_skew.rpt
set balance [open $reports/cts_balance.txt w]
foreach corner {SS FF} {
    set top [mean_clock_arrival clk $corner]
    puts $balance [format "%s top registers mean %.1f ps, pipe insertion %.1f ps" $corner $top $insertion($corner)]
    foreach entry $pipes {
        set pin [pin_arrival [lindex $entry 0]/clk $corner]
        puts $balance [format "%s %s clk pin %.1f ps, flops %.1f ps, %+.1f ps against the top" $corner \
            [lindex $entry 0] $pin [expr {$pin + $insertion($corner)}] [expr {$pin + $insertion($corner) - $top}]]
    }
}
puts $balance "$best_count delay buffers ahead of the $target"
close $balance
puts [exec cat $reports/cts_balance.txt]

# Repair reads the wires at the platform's RC again.
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
puts "before repair:"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# The tree without repair is kept for comparing repair settings.
write_db [file rootname $::env(TOP_OUT)]_tree.odb
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $reports/cts_tree_hold.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $reports/cts_tree_setup.rpt

# TIMING REPAIR
# Both corners are loaded, so each repair sees its own worst corner.
# TOP_REPAIR=0 leaves repair out for a pass on pipe views written before the
# pipe's tree, where every path into a pipe fails by nanoseconds.
set repair [expr {[info exists ::env(TOP_REPAIR)] ? $::env(TOP_REPAIR) : 1}]
if {$repair} {
    repair_timing -setup -setup_margin $setup_margin -verbose
    repair_hold $hold_margin
}
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/cts_hold.rpt

write_db $::env(TOP_OUT)
