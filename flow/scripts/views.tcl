set corner [string toupper $::env(VIEW_CORNER)]
set lib_corners $corner
source flow/scripts/libraries.tcl
source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set design $::env(LEVEL)

read_db $build/4_place.odb

# The timing model counts the clock port's driver into every arc, so the
# views are written from the flow's SDC without it.
set ::env(SDC_CLOCK_DRIVER) 0
read_sdc flow/sdc/${design}_flow.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set name [string tolower $corner]
write_timing_model -library_name ${design}_$name -cell_name $design $build/views/${design}_$name.lib
# The top routes nothing over the pipe below M7, so each layer that the
# pipe uses is one obstruction over the whole block.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
