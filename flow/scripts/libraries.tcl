# KIT AND MACRO VIEWS
# lib_corners names the Liberty corners to load (SS, TT, FF). One corner is
# read plainly, several get a corner each.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
if {![info exists lib_corners]} {
    set lib_corners SS
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

if {[llength $lib_corners] > 1} {
    define_corners {*}$lib_corners
}
foreach corner $lib_corners {
    set corner_option [expr {[llength $lib_corners] > 1 ? [list -corner $corner] : {}}]
    foreach tag $vt_tags {
        set vt ${tag}VT
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_$name
        }
    }
    # The macro has a typical view only, read at every corner under its SDC derate.
    read_liberty {*}$corner_option build/lib/fakeregfile_128x64.lib
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
