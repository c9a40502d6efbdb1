# Probe: the top's global route on a tree-stage database, set up as in
# top_route.tcl, with a bounded number of extra iterations and a choice of
# non-default rules cleared. It writes the router's congestion report (only
# where overflow is left) and the routed database to PROBE_OUT. The record of
# its use is in runs/top_route.rst (fifteenth pass).
#
# Run from a checkout with the same environment as the global-route stage
# (TOP_PIPE_LEF, TOP_PIPE_LIB, TOP_PIPE_CHAINS, TOP_REPORTS, TOP_CORNERS,
# TOP_SDC, THREADS) and:
#   TOP_DB             the tree-stage database (5_cts.odb)
#   PROBE_OUT          folder for the report and the database
#   PROBE_ITERATIONS   extra iterations per round (the stage uses 50)
#   PROBE_EDGE         1 to add the edge obstructions, as the stage does
#   PROBE_CLOCK_LAYER  lowest layer for non-leaf clock nets (settings.tcl's
#                      min_clock_layer unless given)
#   PROBE_CLEAR_RULES  glob on rule names: nets under a matching rule lose it
#   PROBE_CLEAR_NETS   regular expression on net names: matching nets lose
#                      their rule
#   PROBE_UPPER        1 to move every net under clock_branch to a rule of
#                      the same double width and spacing on M6 and M7 only
# The router reports each rule that it drops with GRT-0273 in the log.
read_db $::env(TOP_DB)
source [file dirname [info script]]/top_libs.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set out $::env(PROBE_OUT)
file mkdir $out
set min_clock_layer [setting PROBE_CLOCK_LAYER $min_clock_layer]
set block [ord::get_db_block]

set cleared {}
set rule_pattern [setting PROBE_CLEAR_RULES ""]
set net_pattern [setting PROBE_CLEAR_NETS ""]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    if {($rule_pattern ne "" && [string match $rule_pattern [$rule getName]])
        || ($net_pattern ne "" && [regexp $net_pattern [$net getName]])} {
        lappend cleared [$net getName]
        $net setNonDefaultRule NULL
    }
}
puts "probe: [llength $cleared] nets lose their rule"
if {[setting PROBE_UPPER 0]} {
    create_ndr -name branch_upper -width {M6:M7 *2} -spacing {M6:M7 *2}
    set moved 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_branch"} {
            assign_ndr -ndr branch_upper -net [$net getName]
            incr moved
        }
    }
    puts "probe: $moved nets moved to the rule on M6 and M7"
}
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { incr ruled }
}
puts "probe: $ruled nets under a non-default rule"

set_routing_layers -signal $min_routing_layer-$groute_top_layer -clock $min_clock_layer-$groute_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
set_global_routing_layer_adjustment $groute_top_layer 1.0
channel_layer_adjustments
if {[setting PROBE_EDGE 1]} { edge_obstructions }
pin_access
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose \
    -congestion_iterations $::env(PROBE_ITERATIONS)
write_db $out/grt.odb
