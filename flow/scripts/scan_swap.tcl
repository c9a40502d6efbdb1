# SCAN SWAP
# Every clk flop becomes the scan flop of the same drive and Vt, with SE on
# scan_en and SI left open for the stitch. Flops on tck stay plain, and so
# does the first stage of each synchronizer: any clk flop whose D is fed from
# a tck register through buffers alone. A clk flop without a scan twin stops
# the run.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set first_stages {}
set nets {}
foreach register [all_registers -clock tck -cells] {
    foreach iterm [[sta::sta_to_db_inst $register] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        } elseif {[regexp {^DFF} $master_name] && [[$load getMTerm] getName] eq "D"} {
            dict set first_stages [$inst getName] 1
        }
    }
}

set swapped 0
set kept 0
foreach register [all_registers -clock clk -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $first_stages $name]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        error "clk register $name ($master_name) has no scan twin"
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
puts "scan swap: $swapped flops replaced, $kept synchronizer first stages kept"
