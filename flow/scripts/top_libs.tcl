# LIBRARIES
# Every stage of the top reads the kit and the pipe's own abstract. Stages up
# to placement read the slow corner alone. From the clock tree on, TOP_CORNERS
# is "SS FF", so repair sees setup and hold together, and each corner reads
# the pipe view of its own corner from beside TOP_PIPE_LIB.
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../hsr/settings.tcl
set vt_tags {L R SL}
source $platform/liberty_suppressions.tcl

# A stage that starts from a database finds the LEFs already in it.
if {![ord::db_has_tech]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $::env(TOP_PIPE_LEF)
}

set lib_corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "SS"}]
if {[llength $lib_corners] > 1} {
    define_corners {*}$lib_corners
}
set pipe_views [file dirname $::env(TOP_PIPE_LIB)]
foreach corner $lib_corners {
    set corner_option [expr {[llength $lib_corners] > 1 ? [list -corner $corner] : {}}]
    foreach tag $vt_tags {
        set vt ${tag}VT
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    if {$corner eq "SS"} {
        read_liberty {*}$corner_option $::env(TOP_PIPE_LIB)
    } else {
        read_liberty {*}$corner_option $pipe_views/hsr_pipe_[string tolower $corner].lib
    }
}

# The cells that synthesis left out stay out of repair too. The floorplan
# reads its netlist after this, and repairs nothing.
if {[[ord::get_db] getChip] ne "NULL"} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $thread_count

# HOLD REPAIR
# The platform bars the HB delay cells with its *xp* pattern. Hold repair
# may use them, since one HB4 does the work of three BUFx2 on the port
# inputs, whose hold the OCV on a 450 ps tree sets at about 60 ps.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent -verbose
    set_dont_use $delay_cells
}

# PIPE CHANNELS
# The global router's cost sends a climb to a north pipe through the nearest
# channel whenever the pipe's edge is within about 30 um, and there it took
# M3 and M2, the most resistive layers: the command bus then reached the north
# pipes at up to 343 ps on the global routes. With M2, M3 and M5 closed in the
# column channels and at the die's east and west edges, and M2 and M3 in the
# row channel, the climbs run straight up on M7 over the south pipes
# (1,188 nets, 132 mm of M7 against 82 mm before).
proc channel_layer_adjustments {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set columns {}
    set south_low {}
    set south_high {}
    set north_low {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        if {$south_low eq "" || [$box yMin] < $south_low} {
            set south_low [$box yMin]
            set south_high [$box yMax]
        }
        if {$north_low eq "" || [$box yMin] > $north_low} {
            set north_low [$box yMin]
        }
    }
    set columns [lsort -unique -integer -index 0 $columns]
    set edges [list [$die xMin]]
    foreach column $columns {
        lappend edges {*}$column
    }
    lappend edges [$die xMax]
    foreach {low high} $edges {
        if {$high <= $low} continue
        foreach layer {M2 M3 M5} {
            set_global_routing_region_adjustment [list [expr {$low / $dbu}] [expr {$south_low / $dbu}] \
                [expr {$high / $dbu}] [expr {$north_low / $dbu}]] -layer $layer -adjustment 1.0
        }
    }
    foreach layer {M2 M3} {
        set_global_routing_region_adjustment [list [expr {[$die xMin] / $dbu}] [expr {$south_high / $dbu}] \
            [expr {[$die xMax] / $dbu}] [expr {$north_low / $dbu}]] -layer $layer -adjustment 1.0
    }
}

# The region adjustment did not reach the die's outermost gcell column, and
# in top_route_10 climbs to u_pipe1 still ran up it on M3 (323.8 ps at the
# pin). Obstructions close M2, M3 and M5 in the east and west edge margins
# beside the pipes to both routers.
proc edge_obstructions {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set low {}
    set high {}
    set west {}
    set east {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
        if {$high eq "" || [$box yMin] > $high} { set high [$box yMin] }
        if {$west eq "" || [$box xMin] < $west} { set west [$box xMin] }
        if {$east eq "" || [$box xMax] > $east} { set east [$box xMax] }
    }
    foreach layer {M2 M3 M5} {
        set layer [$tech findLayer $layer]
        odb::dbObstruction_create $block $layer [$die xMin] $low $west $high
        odb::dbObstruction_create $block $layer $east $low [$die xMax] $high
    }
}
