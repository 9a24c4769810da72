# Block views of a level: LEF, and Liberty for one corner

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)

# Read one corner a session, so that each view keeps its own clock-to-output
foreach flavour {L SL} {
    foreach file $cell_lib($flavour,$corner) { read_liberty $file }
}
foreach macro [array names macro_lib] { read_liberty $macro_lib($macro) }
foreach block $blocks { read_liberty [block_view $block _[string tolower $corner].lib] }
read_db $work/$stage.odb

# Leave the driving cell out of the arcs, since the top drives each pin itself
set no_driving_cell 1
if {$stage ne "place"} { set ::clock_tree_built 1 }
# The routed layout is timed on the kit's extraction that the ECO stage
# wrote, read before the constraints and again after them, as sign-off does
if {$stage eq "final"} { read_spef $work/final.spef }
read_constraints $sdc_func
set_wires
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef $work/final.spef
} else {
    estimate_parasitics -placement
}

# Write the views where the top and sign-off look for them, unless a
# folder is named
set views $work/views
if {[info exists ::env(FLOW_VIEWS)]} { set views $::env(FLOW_VIEWS) }
file mkdir $views
set liberty $views/${level}_[string tolower $corner].lib
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty
puts "abstract: wrote $liberty"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    puts "abstract: wrote $views/$level.lef"
}
