read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set reports $::env(TOP_REPORTS)
file mkdir $reports

source [file dirname [info script]]/top_scan_swap.tcl

# TIE CELLS
# Synthesis leaves one TIEHI for every unused set pin of the TAP. Each load
# gets a tie cell of its own, so no tie net spans the strip.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    set cell [lindex [get_lib_cells */[file dirname $port]] 0]
    repair_tie_fanout [get_name [get_property $cell library]]/$port
}

# CELL BAND
# Synthesized cells belong in the band under the routing channel. Global
# placement keeps to the band only loosely, and the legalizer treats the
# channel's soft blockage as free rows, so cells found in the channel are put
# back on the band's top row before each legalization. Cells that repair adds
# later may stay in the channel.
set block [ord::get_db_block]
set channel [[lindex [$block getBlockages] 0] getBBox]
set synthesized {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ne "FIRM"} {
        lappend synthesized [$inst getName]
    }
}
proc keep_in_band {} {
    global block synthesized channel
    set moved 0
    foreach name $synthesized {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        if {[$box yMax] > [$channel yMin] && [$box yMin] < [$channel yMax]} {
            $inst setLocation [$box xMin] [expr {[$channel yMin] - [$box getDY]}]
            incr moved
        }
    }
    puts "keep_in_band: $moved synthesized cells moved out of the routing channel"
    return $moved
}

# optimize_mirroring stays out: it flipped a different number of cells in two
# identical runs, and placement must repeat exactly. Where the band is full,
# the legalizer keeps pushing a few synthesized cells into the channel, so the
# last pass closes the channel to every cell with a hard blockage that is
# removed again afterwards.
proc legalize {} {
    global block channel
    keep_in_band
    detailed_placement
    if {[keep_in_band]} {
        detailed_placement
    }
    if {[keep_in_band]} {
        set closed [odb::dbBlockage_create $block [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]]
        detailed_placement
        odb::dbBlockage_destroy $closed
    }
    if {[keep_in_band]} {
        error "top_place: synthesized cells remain in the routing channel after legalization"
    }
}

# GLOBAL PLACEMENT
# The band is sized for 54%. A target of 65% leaves room for the buffers that
# timing-driven placement adds.
global_placement -timing_driven -routability_driven -density $place_density

source [file dirname [info script]]/top_scan_stitch.tcl

# DISTRIBUTOR BROADCAST NETS
# Each of the distributor's write data and address bits drives the same bit
# of all 32 entries. Left to the ECO, the slew repair rebuilt these nets on
# the routed database, and the route then stopped on their loads' D pins
# (top_route_10). Each gets a tree here instead: its loads in groups of at
# most broadcast_group by place, each group behind a buffer of its own.
set broadcast_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match u_distributor.* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < $broadcast_loads} continue
    set located [lsort -real -index 0 [lmap iterm $loads {
        set box [[$iterm getInst] getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] $iterm
    }]]
    set count [expr {int(ceil([llength $located] / double($broadcast_group)))}]
    set size [expr {int(ceil([llength $located] / double($count)))}]
    for {set first 0; set part 0} {$first < [llength $located]} {incr first $size; incr part} {
        set group [lrange $located $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set pins [lmap member $group {
            set iterm [lindex $member 2]
            sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        insert_buffer -buffer_cell $broadcast_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name broadcast_[incr broadcast_nets] -net_name broadcast_$broadcast_nets
    }
}
puts "top_place: $broadcast_nets broadcast buffers in the distributor"

# NORTH PIPE INPUTS
# A north pipe's pins face the row channel, about 110 um above the strip, and
# no row stands between the pipes. Reached through a shared tree, the command
# bus arrived at the north pipes at up to 345 ps once extracted, where the
# estimates had read it well under the limit. Every north-pipe input gets a
# buffer of its own at the top of the strip, under its pin, so that its last
# wire is one straight climb to one pin.
set north_buffers 0
set dbu [$block getDbUnitsPerMicron]
set strip_top [$channel yMax]
set north_y [expr {$strip_top / double($dbu) - 0.4}]
foreach pipe [$block getInsts] {
    if {[[$pipe getMaster] getName] ne "hsr_pipe"} continue
    if {[lindex [$pipe getOrigin] 1] < $strip_top + [[$pipe getMaster] getHeight]} continue
    foreach iterm [$pipe getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {clk tck}} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_name [$pipe getName]/[[$iterm getMTerm] getName]
        set name [regsub -all {[^A-Za-z0-9_]} [$pipe getName]_[[$iterm getMTerm] getName] _]
        insert_buffer -buffer_cell $north_input_buffer -load_pins [list [sta::find_pin $pin_name]] \
            -location [list $x $north_y] -buffer_name north_in_$name -net_name north_in_$name
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $north_input_buffer} {
            error "top_place: no buffer ahead of $pin_name"
        }
        incr north_buffers
    }
}
puts "top_place: $north_buffers north-pipe inputs buffered at the top of the strip"

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin
repair_timing -setup

# DETAILED PLACEMENT
legalize

# Cells moved back into the band lengthen a few nets, so the legal placement
# gets one more round of repair.
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin
legalize
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/place_$net.rpt
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt

write_db $::env(TOP_OUT)
