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
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $extraction_rules] -route_args $route_args

# Fill every gap in the rows
filler_placement [cell_list fill.txt]
global_connect
check_placement -verbose

# Count what the router's checker finds on the filled layout
tee -variable check_log [list detailed_route -check_only -output_drc $work/final.drc.rpt]
if {![regexp {Number of violations = (\d+)\.\s*\n[^\n]*Complete detail routing} $check_log -> markers]} {
    error "route: the router's check gave no count"
}
set wiring_faults [check_wiring]
set antenna_faults [check_antennas]
puts "route: $markers router markers, $wiring_faults wiring faults, $antenna_faults antenna faults"

# Save the final layout and its netlist, without taps and fill
save_stage final extract [dict create router_markers $markers wiring_faults $wiring_faults]
write_verilog -remove_cells [concat [cell_list tap.txt] [cell_list fill.txt]] $work/final.v
write_spef $work/final.spef
write_sdc $work/final.sdc
if {$markers || $wiring_faults} { error "route: $markers router markers and $wiring_faults wiring faults" }
