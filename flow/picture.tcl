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
# Under the offscreen platform the first save of a session writes nothing,
# so a coarse throwaway save goes ahead of the real one.
save_image -resolution 0.1 $work/$stage.scratch.png
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
save_image -area $area -width 1600 $work/$stage.png
if {![file exists $work/$stage.png]} { error "picture: no image written" }
puts "picture: wrote $work/$stage.png"
