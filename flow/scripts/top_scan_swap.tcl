# SCAN SWAP
# Every clk flop of the top becomes the scan flop of the same drive and Vt,
# with SE on scan_en and SI open until the stitch. Three groups stay plain:
# flops on tck (TAP and its synchronizers), the reset synchronizer, and any
# clk flop fed straight from a tck register (a synchronizer's first stage).
# A clk flop without a scan twin stops the run.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set first_stages {}
foreach register [all_registers -clock tck -cells] {
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
        foreach endpoint [get_fanout -from $output -endpoints_only -flat] {
            dict set first_stages [get_full_name [get_cells -of_objects $endpoint]] 1
        }
    }
}

set swapped 0
set kept {}
foreach register [all_registers -clock clk -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match u_reset_sync.* $name] || [dict exists $first_stages $name]} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        error "top_scan_swap: clk register $name ($master_name) has no scan twin"
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $connections {
        [$inst findITerm $term] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    $inst setOrient $orientation
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr swapped
}
global_connect
puts "top_scan_swap: $swapped flops replaced, [llength $kept] kept off the chains: [join $kept {, }]"
