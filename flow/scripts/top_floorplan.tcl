source [file dirname [info script]]/top_libs.tcl

read_verilog $::env(TOP_NETLIST)
link_design hsr

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }

# GRIDS
# Pipe origins sit on multiples of 0.432 um, the least common multiple of the
# 54 nm site width and the 48 nm M5 pitch, so every pipe pin lands on a top M5
# track.
set row_height 0.27
set pipe_grid 0.432

# PIPES
set pipes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hsr_pipe"} {
        lappend pipes [list [regsub {^u_pipe} [$inst getName] {}] $inst]
    }
}
if {[llength $pipes] != 8} {
    error "top_floorplan: expected 8 instances of hsr_pipe, found [llength $pipes]"
}
set pipes [lsort -integer -index 0 $pipes]
set pipe_master [[lindex $pipes 0 1] getMaster]
set pipe_width [um [$pipe_master getWidth]]
set pipe_height [um [$pipe_master getHeight]]

# CELL AREA
# Cells are counted with every flop at SDFHx1 area, since the scan swap comes
# after this stage.
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set scan_flop_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_flop_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# STRIP FROM TRACKS AND CELLS
# About 350 nets cross the worst cut of the south strip: the command bus (282),
# two visible lists (2 x 25), scan and IJTAG. They run east-west at 60% use,
# on M6 over the whole strip and on M4 over the routing channel, since the
# cell band needs its own M4. With M4 at 20.8 and M6 at 15.6 tracks/um, an
# empty strip needs 16 um, and each um of cell band adds 0.57 um.
set strip_nets 350
set track_use 0.6
set m4_tracks [expr {1.0 / [um [[$tech findLayer M4] getPitch]]}]
set m6_tracks [expr {1.0 / [um [[$tech findLayer M6] getPitch]]}]

# OUTLINE
# The 2:1 outline with W = 4w + 3c + 2e and H = 2h + c_row + s + 2e leaves
# the strip s = 2(w - h) + (3c - 2c_row - 2e)/2, so with the pipe frozen the
# strip grows only with the channels c between the pipe columns: they start
# at 2.16 um and widen until the strip holds its cell band and buses.
# The edge margin e is 2.16 um (8 rows, 40 sites). The channel between the
# rows takes the north row's pin escapes, where each north pin climbs to M7
# and nets under an M7 strap first step aside. At 2.16 um it overflowed at
# the first global route, so it is 6.48 um (24 rows).
# The outline is frozen with the pins and the bump map at the channel that
# this search first gave, so the search starts there.
set edge 2.16
set row_channel 6.48
set channel_limit 12.0
for {set channel $column_channel} {$channel <= $channel_limit} {set channel [expr {$channel + $pipe_grid}]} {
    set column_pitch [snap_up [expr {$pipe_width + $channel}] $pipe_grid]
    set array_width [expr {3 * $column_pitch + $pipe_width}]
    set die_width [snap_up [expr {$array_width + 2 * $edge}] [expr {2 * $row_height}]]
    set die_height [expr {$die_width / 2}]
    set north_y [snap_down [expr {$die_height - $edge - $pipe_height}] $row_height]
    set south_y [snap_down [expr {$north_y - $row_channel - $pipe_height}] $row_height]
    set strip_height [expr {$south_y - $edge}]
    set row_width [expr {$die_width - 2 * $edge}]
    set band_height [expr {round(100.0 * $cell_area / $target_utilization / $row_width / $row_height) * $row_height}]
    set strip_floor [expr {($strip_nets / $track_use + $m4_tracks * $band_height) / ($m4_tracks + $m6_tracks)}]
    if {$strip_height >= $strip_floor} break
}
if {$strip_height < $strip_floor} {
    error [format "top_floorplan: %.0f um2 of cells need a %.2f um strip, more than 12 um channels give" \
        $cell_area $strip_floor]
}
set array_x [snap_down [expr {($die_width - $array_width) / 2}] $pipe_grid]
set band_top [expr {$edge + $band_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# PIPE PLACEMENT
# Pipe n sits in column n/2 from the west, even numbers in the south row, so
# scan chains 0-15 (pipes 0-3) end at the west end of the south edge.
foreach entry $pipes {
    lassign $entry number inst
    set x [expr {$array_x + ($number / 2) * $column_pitch}]
    set y [expr {$number % 2 ? $north_y : $south_y}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# ROWS ONLY IN THE STRIP
# The strip's top row stops one row short of the south pipes, since the
# followpin rails on its top edge would lie half inside their obstruction.
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > [dbu [expr {$south_y - $row_height / 2}]]} {
        odb::dbRow_destroy $row
    }
}

# CELL BAND AND ROUTING CHANNEL
# Cells take the band along the south edge, next to the unit's pins. The rest
# of the strip is a routing channel for the east-west buses, under a soft
# blockage that keeps global placement out and still admits repair buffers.
set channel_blockage [odb::dbBlockage_create $block [dbu $edge] [dbu $band_top] \
    [dbu [expr {$die_width - $edge}]] [dbu $south_y]]
$channel_blockage setSoft

# TAPS
# The rows already stop at the pipes, so tapcell needs no halo of its own.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 0 -halo_width_y 0

# PINS
# The south edge carries every signal pin in the committed order. clk and
# rst_n take the centre, and the groups either side are spread evenly over
# their half, each pin on a track of the pin layer.
set order {}
set pin_handle [open $pin_file]
foreach line [split [read $pin_handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    lappend order $line
}
close $pin_handle

set ports {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$term getName]
}
set missing {}
foreach port $ports {
    if {$port ni $order} { lappend missing $port }
}
set unknown {}
foreach pin $order {
    if {$pin ni $ports} { lappend unknown $pin }
}
if {[llength $missing] || [llength $unknown]} {
    error "top_floorplan: pin order and ports differ; not in the order: $missing; not ports: $unknown"
}

lassign [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridPatternX 0] track_origin track_count track_step
set track_origin [um $track_origin]
set track_step [um $track_step]
proc on_track {x} {
    global track_origin track_step
    return [expr {$track_origin + round(($x - $track_origin) / $track_step) * $track_step}]
}
set centre [expr {$die_width / 2}]
set clk_index [lsearch -exact $order clk]
if {[lindex $order [expr {$clk_index + 1}]] ne "rst_n"} {
    error "top_floorplan: rst_n must follow clk in the pin order"
}
set west [lrange $order 0 [expr {$clk_index - 1}]]
set east [lrange $order [expr {$clk_index + 2}] end]
set gap 1.0
set locations {}
set west_pitch [expr {($centre - $gap - $edge) / ([llength $west] - 1)}]
for {set i 0} {$i < [llength $west]} {incr i} {
    lappend locations [lindex $west $i] [on_track [expr {$edge + $i * $west_pitch}]]
}
lappend locations clk [on_track [expr {$centre - 0.24}]] rst_n [on_track [expr {$centre + 0.24}]]
set east_pitch [expr {($die_width - $edge - $centre - $gap) / ([llength $east] - 1)}]
for {set i 0} {$i < [llength $east]} {incr i} {
    lappend locations [lindex $east $i] [on_track [expr {$centre + $gap + $i * $east_pitch}]]
}
foreach {name x} $locations {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0.096] -pin_size {0.024 0.192}
}

# SUMMARY
set placeable 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $band_top + 0.001} {
        set placeable [expr {$placeable + [um [$box dx]] * [um [$box dy]]}]
    }
}
set utilization [expr {100.0 * $cell_area / $placeable}]

file mkdir $::env(TOP_REPORTS)
set report [open $::env(TOP_REPORTS)/floorplan.txt w]
puts $report [format "pipe            %.3f x %.3f um, %d instances" $pipe_width $pipe_height [llength $pipes]]
puts $report [format "die             %.3f x %.3f um" $die_width $die_height]
puts $report [format "column pitch    %.3f um (channel %.3f um)" $column_pitch [expr {$column_pitch - $pipe_width}]]
puts $report [format "row channel     %.3f um" [expr {$north_y - $south_y - $pipe_height}]]
puts $report [format "edge margins    west %.3f, east %.3f, north %.3f, south %.3f um" $array_x \
    [expr {$die_width - $array_x - $array_width}] [expr {$die_height - $north_y - $pipe_height}] $edge]
puts $report [format "south strip     %.3f um (floor %.2f um: %d nets at %.0f%% of the tracks)" \
    $strip_height $strip_floor $strip_nets [expr {100 * $track_use}]]
puts $report [format "cell band       %.3f um, routing channel %.3f um" $band_height [expr {$south_y - $band_top}]]
puts $report [format "cells           %.1f um2 with %d flops at SDFHx1 area" $cell_area $flop_count]
puts $report [format "utilization     %.1f%% of %.1f um2 of rows outside the routing channel" $utilization $placeable]
puts $report [format "pins            %d west of clk at %.3f um pitch, %d east at %.3f um" \
    [llength $west] $west_pitch [llength $east] $east_pitch]
close $report
puts [exec cat $::env(TOP_REPORTS)/floorplan.txt]

write_db $::env(TOP_OUT)
