read_db $::env(TOP_DB)

# DISPLAY
# The grid's M7 to M9 straps cover the whole die and hide everything under
# them, so power and ground wires stay out of the picture, and so do fill
# and tap cells. The pipes are abstracts with an obstruction on every layer
# up to M7, and the viewer hatches them with the placement blockages, so
# obstructions and blockages stay hidden and a pipe shows as its outline and
# name.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Instances/Physical/Welltap" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# A routed database shows its signal wires, a placed one only its cells.
gui::set_display_controls "Nets/Signal" visible [expr {[info exists ::env(TOP_IMAGE_WIRES)] && $::env(TOP_IMAGE_WIRES)}]
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# WHOLE UNIT
# save_image writes nothing offscreen unless it is given the area. The
# viewer leaves out a cell smaller than about a pixel, so the unit is drawn
# at 0.2 um a pixel, where a 0.27 um row still shows.
set block [ord::get_db_block]
set box [$block getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution 0.2 $::env(TOP_IMAGE)

# STRIP AT THE CENTRE
# A 100 um window on the south strip and the pipe edges above it, with the
# cells' pins.
gui::set_display_controls "Misc/Instances/Pins" visible true
set rows [lmap row [$block getRows] { ord::dbu_to_microns [[$row getBBox] yMax] }]
set strip_top [tcl::mathfunc::max {*}$rows]
set centre [expr {[lindex $area 2] / 2}]
set window [list [expr {$centre - 50}] 0 [expr {$centre + 50}] [expr {$strip_top + 10}]]
save_image -area $window -resolution 0.05 [file rootname $::env(TOP_IMAGE)]_strip.png
exit
