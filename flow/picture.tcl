# Layout picture

set work [file normalize $::env(FLOW_WORK)]
set stage $::env(FLOW_STAGE)
source $::env(FLOW_TECH)/kit.tcl

read_lef $tech_lef
foreach flavour {L SL} { read_lef $cell_lef($flavour) }
foreach macro [array names macro_lef] { read_lef $macro_lef($macro) }
if {$::env(FLOW_LEVEL) eq "rxsync"} { read_lef [file join [file dirname $work] rxsync_lane views rxsync_lane.lef] }
read_def $work/$stage.def

# Hide the signal and clock wiring
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# Show cells and macros alone, so that lanes, SRAMs and channels read
set name $stage
if {[info exists ::env(FLOW_PICTURE)] && $::env(FLOW_PICTURE) eq "cells"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {M6 M7 M8 M9 Pad} { gui::set_display_controls "Layers/$layer" visible false }
    set name $stage.cells
}

# Mark the spare clusters
if {[info exists ::env(FLOW_PICTURE)] && $::env(FLOW_PICTURE) eq "spares"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    select -type Inst -name spare_* -highlight 0
    set name $stage.spares
}
# Under the offscreen platform the first save of a session writes nothing,
# so a coarse throwaway save goes ahead of the real one.
save_image -resolution 0.1 $work/$name.scratch.png
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
save_image -area $area -width 1600 $work/$name.png
if {![file exists $work/$name.png]} { error "picture: no image written" }
puts "picture: wrote $work/$name.png"
