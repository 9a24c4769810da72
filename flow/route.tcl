# Detailed route and fill

source [file join [file dirname [info script]] common.tcl]

load_stage_scenes global_route
set ::clock_tree_built 1
read_mode_constraints
set_wires
set_barred_cells

# Route the signals on the level's layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $work/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Repair on extracted wires, each round routing what it changed
repair_routed $hold_margin [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# Fill every gap in the rows
filler_placement [cell_list fill.txt]
global_connect
check_placement -verbose

# Count what the router's checker finds on the filled layout
set markers [route_markers $work/route_check.drc.rpt]
set wiring_faults [count_wiring_faults]
set antenna_faults [check_antennas]
puts "route: $markers router markers, $wiring_faults wiring faults, $antenna_faults antenna faults"

# Save the routed layout for the ECO stage
save_stage route extract [dict create router_markers $markers wiring_faults $wiring_faults]
if {$markers || $wiring_faults} { error "route: $markers router markers and $wiring_faults wiring faults" }
