# FLOORPLAN
set site asap7sc7p5t
set target_utilization 54.0
set scan_flop_master SDFHx1_ASAP7_75t_L
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

set pin_file flow/hsr/pins.txt
set pin_layer M5

set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# PLACEMENT
set place_density 0.65
set unit_chains 32
set pipe_chains 4
