# LIBRARIES
# Every stage of the top reads the kit at the slow corner and the pipe's own
# abstract. TOP_PIPE_LEF and TOP_PIPE_LIB name the pipe views.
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

foreach tag $vt_tags {
    set vt ${tag}VT
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
read_liberty $::env(TOP_PIPE_LIB)

# The cells that synthesis left out stay out of repair too. The floorplan
# reads its netlist after this, and repairs nothing.
if {[[ord::get_db] getChip] ne "NULL"} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $thread_count
