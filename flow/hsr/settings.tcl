# FLOORPLAN
set site asap7sc7p5t
set target_utilization 54.0
set scan_flop_master SDFHx1_ASAP7_75t_L
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

set pin_file flow/hsr/pins.txt
set column_channel 10.476
set pin_layer M5

set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M6

# PLACEMENT
set place_density 0.65
set unit_chains 32
set pipe_chains 4
# Buffer of its own for each north-pipe input, at the top of
# the strip (top_place.tcl). Its load is one pin behind about 130 um of wire.
set north_input_buffer BUFx4f_ASAP7_75t_L
# Slew repaired at placement to this percentage under the limit, above the
# global route's and the ECO's margins, so that the ECO repairs only what
# routing broke
set place_slew_margin 40
# Distributor nets with at least broadcast_loads loads are split into groups
# of at most broadcast_group, each behind a broadcast_buffer.
set broadcast_loads 24
set broadcast_group 12
set broadcast_buffer BUFx4f_ASAP7_75t_L

# CLOCK TREE
# The platform's clock wire estimate (51 ohm/um) is over four times M6's,
# so the tree is sized against M6, where its trunks are routed
# (min_clock_layer).
set cts_wire_layer M6
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set pipe_branch_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set delay_limit 40

# Leaves of the tree builder's default size (20 sinks, 50 um) spread along
# the thin band and reached 150 ps of clock slew at TT, over the 60 ps limit.
# The tree builder scales the sinks' box to a unit square and divides the
# diameter by the box's shorter side. The free registers cover about 480 by
# 11 um, so a leaf may run 42 times the diameter along the band, and 30 um
# bound nothing. 3 um keeps their leaves within about 130 um.
set cts_cluster_size 12
set cts_cluster_diameter 3
# Clock gates with at most clone_registers registers spread wider than
# gate_span (um) are cloned by place, each clone a clone_master. ICGx2
# clones per 24 um left 2,081 register clock pins over 60 ps at SS on the
# placement estimate (top_skew_try), ICGx4 per 16 um left 12, and the tree
# stage splits any clone's group that is still slow (top_cts.tcl).
set gate_span 16.0
set clone_registers 64
set clone_master ICGx4_ASAP7_75t_R
# The placement estimate takes the signal RC for every clock net that drives
# register clock pins, the pipes' clk pins among them, and the clock RC for
# the trunks. Routed, the trunks run on M4 along the band and M5 across it,
# the leaves on M2 and M4 along the band, and a north pipe's leaf climbs on
# M7, 2.6 times less resistive than the platform's signal wire. The tree is
# balanced against these layers, each direction taking the mean of its own.
set balance_clock_layers {M6 M7}
set balance_leaf_layers {M2 M4 M7}
# Clock pin slew at SS above which a leaf is split (ps)
set leaf_slew_limit 40

# Delay taken for one delay buffer in each round of balancing the register
# tree at SS, and its cell. A branch is delayed by a whole buffer when it
# lacks that much. Two more rounds of BUFx2 (about 25 ps each) took the
# register arrivals from 53 to 39 ps on the estimate, but added 800 cells to
# the strip, and with them the global route of top_route_12 and
# top_route_13 needed more than 26 extra rounds against overflow.
set balance_steps {{55.0 BUFx4_ASAP7_75t_L} {55.0 BUFx4_ASAP7_75t_L} {55.0 BUFx4_ASAP7_75t_L}
    {45.0 BUFx4_ASAP7_75t_L}}
set balance_tolerance 0.0
# Leaves are then trimmed by size to within trim_window (ps at SS) of one
# target.
set trim_window 10
# Sizes for the pipes' leaves. A size is taken only if it drives its pipe's
# clk pin at SS no slower than the pipe view's clock transition (ps), or no
# slower than the default leaf.
set pipe_leaf_buffer BUFx16f_ASAP7_75t_L
set pipe_leaf_masters {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set pipe_clock_slew 52
# Largest spread (x plus y, um) and count of registers behind one delay chain
set balance_group_span 20
set balance_group_size 8

# Hold at the pipes' pins comes from their views, which flat timing reads a
# few ps worse. The tree and global route repair hold to 10 ps, above the
# ECO's 8 ps. At 12 ps the tree added 2,557 hold buffers against 1,923, which
# crowded the strip (top_route_12).
set hold_margin 10
# The clock gates' enables lost about 25 ps between the tree and sign-off,
# since the gate's clock arrives a subtree earlier than its registers'. In
# top_route_7 a clone's enable still lost 13.6 ps from global route (+16.5)
# to extraction (+2.9), and missed by 5.2 ps after the ECO.
set setup_margin 25
set hold_buffer_percent 40

# ROUTING
# The global router takes M7 over a pipe as blocked while M7 is its top
# layer, since the pipe's abstract obstructs M6, and the north row's nets
# then had no way over the south pipes. It routes up to M8 with no capacity
# there, which opens M7 over the pipes and guides no signal onto M8. The
# detailed router stops at M7.
set groute_top_layer M8
set groute_adjustment 0.15
# The global router's gcell (um) on this kit's tracks, with the grid's origin
# at the die's corner (GRT-0023 in top_route_15). The pipes' side-edge
# closures (top_libs.tcl) are drawn on it, and the global-route stage stops
# if its grid differs.
set groute_gcell 0.57
# Slew repaired at global route to this percentage under the limit. In
# top_route_6 the six worst pipe inputs read 1.4 to 1.9 times their
# global-route slew once extracted.
set groute_slew_margin 30

# ECO
# The routed database is repaired on its own extraction, which matched
# sign-off's setup within 0.1 ps and its hold within 8 ps in top_route_3.
set eco_setup_margin 15
set eco_hold_margin 8
# Slew repaired to this percentage under the limit
set eco_slew_margin 20
# Least gain (ps) for which the ECO resizes a pipe's clock leaf
set pipe_leaf_gain 3.0
# The SDC's transition limit, which the pipes' inputs take from the design
set pipe_input_slew 320

# The cleanup route's last round (-droute_end_iter) over the whole routed
# database after the ECO (top_clean.tcl). On top_route_7's ECO database its
# rounds left 246, 246, 246, 74, 25, 10 and 10 markers (43 minutes at 6
# threads, the last three rounds 4 minutes).
set cleanup_route_iterations 6
# Passes of the cleanup route, each of those rounds
set cleanup_route_passes 2

# FILL
# Plain fillers only, since decaps placed after routing can break spacing to
# the wires. Each threshold voltage needs its own, so that every gap meets an
# implant of its neighbours' kind.
set fill_masters {}
foreach tag {L R SL} {
    lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
