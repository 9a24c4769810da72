# Slack of a saved stage in every scene

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
set pins {}
if {[info exists ::env(CHECK_PINS)]} { set pins $::env(CHECK_PINS) }

# Load the stage as the flow times it: ideal clocks and placement
# estimates up to placement, then the built tree, with estimates from the
# placement after the tree, from the routes at global route, and the kit's
# extraction once routed
if {![file readable $work/$stage.odb]} { error "stage_timing: no database $work/$stage.odb" }
load_stage_scenes $stage
set ::clock_tree_built [expr {$stage ne "place"}]
# The routed layout is timed on the kit's extraction that the ECO stage
# wrote, read before the constraints and again after them
if {$stage eq "final"} { read_spef $work/final.spef }
read_mode_constraints
set_wires
switch $stage {
    place -
    cts { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    final { read_spef $work/final.spef }
    default { error "stage_timing: no timing set-up for stage $stage" }
}

# Write the worst setup and hold slack of the functional mode at each corner
set channel [open $work/$stage.scenes w]
foreach corner {SS FF} {
    set scene [sta::find_scene func_$corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts $channel [format "setup_%s_ps %.1f" $corner $setup]
    puts $channel [format "hold_%s_ps %.1f" $corner $hold]
    puts [format "stage_timing: %s %s %s, setup %.1f ps, hold %.1f ps" $level $stage $corner $setup $hold]
}
close $channel

# Report each chosen endpoint's worst setup path at SS and hold path at FF
foreach pin $pins {
    foreach {scene kind} {func_SS max func_FF min} {
        set ends [find_timing_paths -path_delay $kind -to [get_pins $pin] -scenes $scene]
        if {![llength $ends]} { error "stage_timing: no $kind path to $pin" }
        set path_end [lindex $ends 0]
        puts [format "stage_timing: %s %s %s %s %.1f ps, from %s" $stage $scene $kind $pin \
            [expr {1e12 * [$path_end slack]}] [get_full_name [$path_end startpoint]]]
    }
}
