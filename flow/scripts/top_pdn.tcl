read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP MAP
set bump_file flow/hsr/bumps.txt
set bump_columns {}
set bump_rows {}
set handle [open $bump_file]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    switch -- [lindex $line 0] {
        die { lassign [lrange $line 1 2] bump_die_width bump_die_height }
        pitch { set bump_pitch [lindex $line 1] }
        pad { set bump_pad [lindex $line 1] }
        default {
            lappend bump_columns [lindex $line 2]
            lappend bump_rows [lindex $line 3]
        }
    }
}
close $handle
set die [$block getDieArea]
if {abs([$die dx] - round($bump_die_width * $dbu)) > 1 || abs([$die dy] - round($bump_die_height * $dbu)) > 1} {
    error "top_pdn: the bump map is for a $bump_die_width x $bump_die_height um die, not\
        [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
}
set bump_x [tcl::mathfunc::min {*}$bump_columns]
set bump_y [tcl::mathfunc::min {*}$bump_rows]

# TOP GRID
# The strip's rows get M1 and M2 followpins, stacked straight up to M7. M7
# straps (a pair every 10.8 um, 10% of the M7 tracks) feed the pipes' M6 pins
# and leave the north row's signals room to cross the south row.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 AND M9 UNDER THE BUMPS
# A strap of each net every 10 um on both layers, laid out against the bump
# map so that every pad covers two straps of its own net, where its sources
# lie. The offsets therefore come from the bump map, not from the core.
set strap_width 1.6
set strap_step 5.0
set strap_pitch 10.0
set core [$block getCoreArea]
proc strap_start {first_bump core_min} {
    global strap_step strap_width
    # A VDD strap lies 7.5 um before every bump centre and a VSS strap 5 um after it.
    set vdd [expr {$first_bump - 7.5}]
    set first [expr {$vdd - $strap_step * floor(($vdd - $core_min - $strap_width / 2) / $strap_step)}]
    set order [expr {round(($first - $vdd) / $strap_step) % 2 ? "GROUND" : "POWER"}]
    return [list [expr {$first - $core_min}] $order]
}
lassign [strap_start $bump_y [expr {[$core yMin] / double($dbu)}]] m8_offset m8_first
lassign [strap_start $bump_x [expr {[$core xMin] / double($dbu)}]] m9_offset m9_first
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
    -pitch $strap_pitch -offset $m8_offset -starts_with $m8_first
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
    -pitch $strap_pitch -offset $m9_offset -starts_with $m9_first

# Cut pitches above M6 follow the deck's via spacing (45 nm on V6, 57 nm on
# V8), which pdngen's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
# The rail-to-M7 stacks take two cuts across each strap. Full arrays left a
# 0.54 um pad on M3 to M6 at every rail under every M7 strap, which blocked
# 15 M3 tracks a strap and drew 1,167 of the detailed router's 2,821
# markers after its second round.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PIPES
# Each pipe brings its own grid up to M6 pins. The top's M7 straps cross
# those pins and take vias wherever they overlap.
define_pdn_grid -macro -name pipes -cells hsr_pipe -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# STRAPS UNDER THE PADS
# Every pad must sit over two M9 straps of its own net, or its sources in
# sign-off would fall beside the metal.
set m9 [[ord::get_db_tech] findLayer M9]
set handle [open $bump_file]
set bad {}
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [lindex $line 0] in {die pitch pad}} continue
    lassign $line name net x y
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m9} continue
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
            if {abs($centre - $x) < $bump_pad / 2 && [$shape yMin] <= ($y - $bump_pad / 2) * $dbu
                && [$shape yMax] >= ($y + $bump_pad / 2) * $dbu} {
                incr found
            }
        }
    }
    if {$found != 2} {
        lappend bad "$name ($found)"
    }
}
close $handle
if {[llength $bad]} {
    error "top_pdn: bumps without two M9 straps of their net under the pad: $bad"
}

write_db $::env(TOP_OUT)
