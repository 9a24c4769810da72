# Hand-off views of the final layout: SDC by mode, SPEF, netlist with supplies

source [file join [file dirname [info script]] common.tcl]

set views $work/views
file mkdir $views

# Load the routed layout with both modes' constraints on the built tree
foreach flavour {L SL} {
    foreach file $cell_lib($flavour,SS) { read_liberty $file }
}
foreach macro [array names macro_lib] { read_liberty $macro_lib($macro) }
foreach block $blocks { read_liberty [block_view $block _ss.lib] }
read_db $work/final.odb
foreach mode {func shift} { set_mode $mode }
set ::clock_tree_built 1
# The kit's extraction that the ECO stage wrote, ahead of the constraints,
# so that the port budgets' reference arrivals count it
read_spef $work/final.spef
read_mode_constraints
set_wires

# Write each mode's constraints as they stand on the routed layout, with
# the port budgets resolved against the tree's mean arrival
foreach mode {func shift} {
    write_sdc -mode $mode -digits 4 $views/$level.$mode.sdc
    puts "views: wrote $views/$level.$mode.sdc"
}

# Write the netlist with taps, fill and supply connections, for LVS and
# power-aware simulation
write_verilog -include_pwr_gnd $views/${level}_pg.v
puts "views: wrote $views/${level}_pg.v"

# Extract once for each model of the kit's extraction rules, by the kit's
# extractor (flow/kit_extract.tcl)
#
# The rules file holds one model per process corner. ASAP7's holds one, so
# a single SPEF serves the SS, TT and FF timing views.
set channel [open $extraction_rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel
if {$models < 1} { error "views: no model in $extraction_rules" }
for {set index 0} {$index < $models} {incr index} {
    kit_extract $work/final.def $views/${level}_rc$index.spef $index
    puts "views: wrote $views/${level}_rc$index.spef"
}
puts "views: $models extraction model(s) in $extraction_rules"
