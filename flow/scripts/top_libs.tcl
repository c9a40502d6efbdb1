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

# BAND DENSITY
# The band under the primitive-stream pins filled to 80% once the tree and
# hold repair were in, and most router markers lay there. Buffers that repair
# adds may stand in the routing channel, so wherever the band is fuller than
# the limit they are moved onto the channel's bottom row straight above,
# nearest the channel first, and legalization spreads them over the free
# rows. Port buffers, clock buffers and buffers on paths with less than
# min_slack of setup slack stay where they are. Several moved buffers on one
# path add up, so a buffer whose path is left with less than half of
# min_slack goes back to its place.
proc spread_band {limit min_slack} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            set band_top [[$blockage getBBox] yMin]
        }
    }
    set band_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
    set bin_width [expr {10 * $dbu}]
    set bin_area [expr {double($bin_width) * ($band_top - $band_bottom)}]

    array set used {}
    array set movable {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[$box yMax] > $band_top} continue
        set bin [expr {[$box xMin] / $bin_width}]
        set area [expr {double([$box getDX]) * [$box getDY]}]
        set used($bin) [expr {[info exists used($bin)] ? $used($bin) + $area : $area}]
        if {![regexp {^(hold|place|rebuffer|split|wire|load_slew)[0-9]+$} [$inst getName]]} continue
        set clock_load 0
        set slack 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[[$load getMTerm] getSigType] eq "CLOCK"} {
                        set clock_load 1
                    }
                }
                set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            }
        }
        if {!$clock_load && $slack >= $min_slack} {
            lappend movable($bin) [list $inst [$box yMin] $area]
        }
    }

    set moved {}
    foreach bin [lsort -integer [array names used]] {
        if {![info exists movable($bin)]} continue
        foreach entry [lsort -integer -decreasing -index 1 $movable($bin)] {
            if {$used($bin) <= $limit * $bin_area} break
            lassign $entry inst y area
            lappend moved [list $inst {*}[$inst getLocation]]
            $inst setLocation [[$inst getBBox] xMin] $band_top
            set used($bin) [expr {$used($bin) - $area}]
        }
    }
    detailed_placement

    estimate_parasitics -placement
    set returned 0
    foreach entry $moved {
        lassign $entry inst x y
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {[get_property $pin slack_max] < $min_slack / 2.0} {
                    $inst setLocation $x $y
                    incr returned
                }
            }
        }
    }
    if {$returned} {
        detailed_placement
    }
    puts "spread_band: [llength $moved] buffers moved into the routing channel, $returned of them back"
}
