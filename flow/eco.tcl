# Timing ECO on the routed layout

source [file join [file dirname [info script]] common.tcl]

load_stage_scenes route
set ::clock_tree_built 1

# Time the routed layout on the kit's extraction, which the route stage
# wrote, as sign-off does: the parasitics first, so that the port budgets'
# reference arrivals count them, and again after the constraints
read_spef $work/route.spef
read_mode_constraints
set_wires
read_spef $work/route.spef
set_barred_cells
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]
set setup_before [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "eco: routed layout, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Record every logic cell and its master, to report what the ECO changes
proc cell_masters {} {
    set masters {}
    foreach inst [logic_instances] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}
set masters_before [cell_masters]

# Repair only where an end misses
#
# Setup is repaired to zero slack. Hold is repaired to the flow's hold
# margin on the ends below it, once the worst hold lies under the level's
# floor. Each round keeps unchanged cells in place, routes
# again only the nets whose pins changed, and times the result on the
# kit's extraction of the new layout. The stage stops after three rounds.
set rounds 0
set setup_now $setup_before
set hold_now $hold_before
while {($setup_now < 0 || $hold_now < $eco_hold_floor) && $rounds < 3} {
    incr rounds
    puts [format "eco: round %d, repairing the missed ends (setup %.1f ps, hold %.1f ps)" $rounds $setup_now $hold_now]
    remove_fillers
    global_route -start_incremental
    if {$setup_now < 0} { repair_timing -setup -setup_margin 0 }
    if {$hold_now < $eco_hold_floor} { repair_timing -hold -hold_margin $hold_margin -hold_missed_only }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $work/eco.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    filler_placement [cell_list fill.txt]
    global_connect
    check_placement -verbose
    write_def $work/eco_round.def
    kit_extract $work/eco_round.def $work/eco_round.spef
    read_spef $work/eco_round.spef
    set setup_now [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold_now [expr {1e12 * [sta::worst_slack_cmd min]}]
}
if {$rounds == 0} {
    puts "eco: every end meets setup, and hold above $eco_hold_floor ps, nothing to change"
}

# Report what changed
set masters_after [cell_masters]
set added {}
set resized {}
set removed {}
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        lappend added "$name $master"
    } elseif {[dict get $masters_before $name] ne $master} {
        lappend resized "$name [dict get $masters_before $name] $master"
    }
}
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} { lappend removed "$name $master" }
}
set setup_after [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_after [expr {1e12 * [sta::worst_slack_cmd min]}]
set channel [open $work/eco.rpt w]
puts $channel [format "%s ECO: setup %.1f ps to %.1f ps, hold %.1f ps to %.1f ps, %d round(s), on the kit's extraction" \
    $level $setup_before $setup_after $hold_before $hold_after $rounds]
puts $channel "added [llength $added], resized [llength $resized], removed [llength $removed]"
foreach {kind entries} [list added $added resized $resized removed $removed] {
    foreach entry $entries { puts $channel "$kind $entry" }
}
close $channel
puts [format "eco: added %d, resized %d, removed %d cells; setup %.1f ps, hold %.1f ps" \
    [llength $added] [llength $resized] [llength $removed] $setup_after $hold_after]

# Check the layout again when the ECO routed anything
set markers [route_markers $work/final.drc.rpt]
set wiring_faults [count_wiring_faults]
set antenna_faults [check_antennas]
puts "eco: $markers router markers, $wiring_faults wiring faults, $antenna_faults antenna faults"

# Save the final layout and its netlist, without taps and fill
save_stage final extract [dict create router_markers $markers wiring_faults $wiring_faults \
    eco_added [llength $added] eco_resized [llength $resized] eco_removed [llength $removed]]
write_verilog -remove_cells [concat [cell_list tap.txt] [cell_list fill.txt]] $work/final.v
write_sdc $work/final.sdc
if {$markers || $wiring_faults} { error "eco: $markers router markers and $wiring_faults wiring faults" }
