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
    foreach side [pipe_side_edges] {
        lassign $side pipe edge column row_low row_high
        # The closed edge joins gcell column (column) and (column + 1). The
        # region runs from the centre of the column before to the centre of
        # the column after, and one row past the pipe's rows at both ends.
        set region [list [gcell_centre [expr {$column - 1}]] [gcell_centre [expr {$row_low - 1}]] \
            [gcell_centre [expr {$column + 1}]] [gcell_centre [expr {$row_high + 1}]]]
        foreach layer $::pipe_side_layers {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
    }
}

# PIPE SIDE EDGES
# The pipe's abstract obstructs M1 to M6 over the whole block. The global
# router takes a horizontal layer's capacity off the edges between the
# gcells that an obstruction covers, but not off the edge from the gcell that
# holds the pipe's side edge to the next gcell outside. Where that gcell lies
# mostly over the pipe, the router still jogged nets out of it on M6
# (top_route_15: climbs to u_pipe7 in the gcell from 504.45 to 505.02 um,
# against u_pipe6's east edge at 504.9 um), and the detailed router could
# land their vias only on the pipe's obstruction: 8 shorts through 11
# rounds. Wherever the gcell's centre lies over a pipe, its edge to the gcell
# outside is closed on the horizontal layers below M7, in the rows that lie
# wholly over the pipe. In a corner gcell the wires can still turn beside the
# pipe, and no pipe pin lies in a closed gcell (the pins are on M5, 1.0 um
# and more from the pipe's sides).
# A region adjustment of 1.0 closes the edges of the gcells inside its region
# only, not those of its first and last column and row, so each region
# reaches one gcell past the closed edge on both sides.
set pipe_side_layers {M2 M4 M6}
proc gcell_dbu {} {
    return [expr {round($::groute_gcell * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc gcell_centre {index} {
    return [expr {($index + 0.5) * $::groute_gcell}]
}
# One entry a closed edge: pipe, west or east, the gcell column west of the
# edge, and the first and last gcell row that lies wholly over the pipe.
proc pipe_side_edges {} {
    set block [ord::get_db_block]
    set gcell [gcell_dbu]
    set half [expr {$gcell / 2}]
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set row_low [expr {([$box yMin] + $gcell - 1) / $gcell}]
        set row_high [expr {[$box yMax] / $gcell - 1}]
        # East: the gcell that holds the edge, if its centre is over the pipe.
        set column [expr {([$box xMax] - 1) / $gcell}]
        if {[$box xMax] % $gcell && $column * $gcell + $half < [$box xMax]} {
            lappend edges [list [$inst getName] east $column $row_low $row_high]
        }
        # West: the gcell that holds the edge, if its centre is over the pipe;
        # the closed edge joins it to the gcell west of it.
        set column [expr {[$box xMin] / $gcell}]
        if {[$box xMin] % $gcell && $column * $gcell + $half >= [$box xMin]} {
            lappend edges [list [$inst getName] west [expr {$column - 1}] $row_low $row_high]
        }
    }
    return $edges
}
# The guides on the closed layers that cross a closed edge, read after a
# global route, whose gcell grid must be the one that the closures assume.
proc pipe_side_crossings {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gcell [gcell_dbu]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "pipe_side_crossings: the database has no gcell grid"
    }
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    if {$x_origin != 0 || $y_origin != 0 || $x_step != $gcell || $y_step != $gcell} {
        error "pipe_side_crossings: gcell grid origin ($x_origin, $y_origin), step ($x_step, $y_step),\
            not the closures' (0, 0) and $gcell"
    }
    set edges {}
    foreach side [pipe_side_edges] {
        lassign $side pipe edge column row_low row_high
        lappend edges [list $pipe $edge [expr {($column + 1) * $gcell}] [expr {$row_low * $gcell}] \
            [expr {($row_high + 1) * $gcell}]]
    }
    set crossings {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni $::pipe_side_layers} continue
            set box [$guide getBox]
            foreach edge $edges {
                lassign $edge pipe side x y_low y_high
                if {[$box xMin] < $x && [$box xMax] > $x && [$box yMin] < $y_high && [$box yMax] > $y_low} {
                    lappend crossings [list [$net getName] $layer $pipe $side \
                        [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
                }
            }
        }
    }
    return $crossings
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
