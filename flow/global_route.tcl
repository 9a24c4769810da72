# Global route

source [file join [file dirname [info script]] common.tcl]

load_stage_scenes cts
set ::clock_tree_built 1
read_mode_constraints
set_wires
set_barred_cells

# Route on the level's layers
if {[info exists route_adjustment]} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
}
tee -variable route_log {
    global_route -congestion_report_file $work/global_route.congestion.rpt -allow_congestion -verbose
}
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> overflow_h overflow_v overflow]} {
    error "global_route: no congestion report in the log"
}
puts "global_route: overflow $overflow ($overflow_h horizontal, $overflow_v vertical)"

# Repair on the routes' wires
#
# The tree's estimate foresees most paths within a few ps, but a few long
# paths take detours that it does not see (up to 63 ps at the top). Setup
# is repaired up to the tree's figure less half the stage margin, on the
# failing paths alone, so the routed slack stays within the margin of the
# tree's either way. A repair that sized every cell here lifted the top's
# slack 21 ps above the tree's figure.
estimate_parasitics -global_routing
repair_design
set tree_slack [dict get [read_figures cts] setup_slack_ps]
set route_setup_margin [expr {max($setup_margin, $tree_slack - $stage_margin / 2.0)}]
puts [format "global_route: setup repaired to %.1f ps" $route_setup_margin]
repair_failing_setup $route_setup_margin
# Pad only the ends below the margin. Without -hold_missed_only the repair
# also pads ends that just meet it, and the scan shift paths, hundreds of
# them a few ps above the margin, took over 700 buffers in one pass.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# Legalize the repaired cells and route the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

set figures [stage_figures]
set fast_limit [lindex [cell_list vt.txt] end]
if {[dict get $figures slvt_pct] > 100 * $fast_limit} {
    error "global_route: SLVT is [dict get $figures slvt_pct]% of the cells, over [expr {100 * $fast_limit}]%"
}
save_stage global_route 0 [dict create overflow $overflow]

# Stop before detailed routing on overflow, or on setup slack that is
# already below the tree's figure by more than the stage margin
set slack [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$overflow > 0} {
    error "global_route: $overflow tracks of overflow; see $work/global_route.congestion.rpt"
}
# A seeded draw goes on to the detailed route, so that the stage table
# sees where its slack ends.
if {$slack < $tree_slack - $stage_margin} {
    set message [format "global_route: setup slack %.1f ps, %.1f ps after the tree" $slack $tree_slack]
    if {[info exists ::env(FLOW_SEED)] && $::env(FLOW_SEED) ne ""} {
        puts "$message, beyond the stage margin; the draw with seed $::env(FLOW_SEED) goes on"
    } else {
        error $message
    }
}
