# FLOORPLAN
# The outline is frozen at the first synthesis. Its cells then took 5,040 um2
# with every flop at SDFHx1 area and the taps, so 54% needs 9,330 um2 of free
# rows. The four macro columns (2,250 um2), their keep-outs (1,220 um2), the
# pin margin and the sliver above the last row bring the core to about
# 12,810 um2, w x (h - 0.54).
#
# The unit's 2:1 outline, 4w + 3c + 2e wide and 2h + c + s + 2e high, gives
# w - h = (2s + 2e - c) / 4. With the south strip s = 16 um (350 nets on the
# 36.5 M4 and M6 tracks per um at 60%) and e = c = 2.16 um, w - h >= 8.54 um.
# Hence h = 109.20 um (north macros on the row grid) and w = 117.828 um
# (2,182 sites), w - h = 8.63 um, for a unit of about 482 x 241 um.
set site asap7sc7p5t
set die_width 117.828
set die_height 109.20
set core_margin_south 0.54
set west_channel_share 0.5

set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set scan_flop_master SDFHx1_ASAP7_75t_L
set target_utilization 54.0

# Each macro has 144 inputs. Five BUFx2 (0.073 um2) per input at half density
# take 3.1 um along its 33.6 um pin edge, and 3.888 um leaves room for the 210
# pin escapes. The keep-out was 4.32 um until the scanner's second group fetch
# took the cells to 56.35% of the free rows at global placement, and 8 sites
# less bring them back within 2 points of 54%. Four rows under each column
# keep logic off the lowest pins.
set halo_pin 3.888
set halo_south 1.08

set pin_file flow/hsr_pipe/pins.txt
set pin_layer M5
set pin_edge_margin 1.0
set pin_length 0.2

# POWER GRID
# Sign-off feeds the pipe at its M6 pins, so the drop is what the grid adds
# below M6. At about 5 uA/um2 of logic current, 5.4 um strap pitches give
# about 0.15 mV on the followpins, 0.4 mV along an M5 strap between M6 straps
# and 0.35 mV in the M2 to M5 vias, near 0.13% of the 0.4% allowed.
set grid_pin_layer M6
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513

# Three strap pairs over each 8.36 um macro share its 1.5 mW.
set macro_m5_pitch 2.7
set macro_m5_offset 0.5

# PLACEMENT
# A fanout limit makes repair build trees, not chains, on scan_en and rst_n.
set place_density 0.65
set max_fanout 24
set scan_chains 4
set scan_band 5.4

# The top has no rows beside the north pipes, so each of their outputs runs
# about 120 um over the south pipe to the top's first buffer. A BUFx2 drove
# that 32 fF with a 215 ps edge and 400 ps from clk at SS (top_route_8), so
# every output port gets a BUFx12f.
set output_buffer BUFx12f_ASAP7_75t_L

# CLOCK TREE
# The platform's clock wire estimate (51 ohm/um) is nearly three times M5's,
# so the tree is sized against M5, where its trunks are routed.
set cts_wire_layer M5
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set macro_clock_pins {rclk wclk}

# Flat timing at the top reads hold inside a block 4 to 6 ps worse than
# the block alone, so hold is repaired to 5 ps in the pipe. Setup is
# repaired to 10 ps, since the tree's 5% derate on about 260 ps of
# insertion already takes some 30 ps between branches.
set hold_margin 5
set setup_margin 10

# ROUTING
# Extraction moves hold at FF by up to 10.3 ps either way from the
# global-route estimate, endpoint by endpoint, so hold is repaired to 16 ps
# there to keep 5 ps after extraction.
set groute_adjustment 0.25
set groute_hold_margin 16

# FILL
# Plain fillers only, since decaps placed after routing can break spacing to
# the wires. The filler placer matches each gap to the threshold voltage of
# the cells beside it, so the fillers of every Vt are listed.
set fill_masters {}
foreach vt {L R SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# SETUP RECOVERY
# Setup at SS after extraction moves by a few ps from one routing of the
# netlist to the next. The logic on paths under 55 ps is swapped to SLVT
# once extracted, which takes a few dozen cells and no new wiring.
set recovery_setup_slack 55
set recovery_rounds 4
