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
# Show the nets that a metal-only ECO changed over the cells around its spares
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
if {[info exists ::env(FLOW_PICTURE)] && $::env(FLOW_PICTURE) eq "eco"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set channel [open $::env(FLOW_PICTURE_REPORT)]
    set nets {}
    set spares {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^spares: (.*)$} $line -> names]} { set spares [split [string map {" " ""} $names] ,] }
        if {[llength $line] == 4 && [lindex $line 1] in {touched freed rerouted}} { lappend nets [lindex $line 0] }
    }
    close $channel
    if {![llength $nets] || ![llength $spares]} { error "picture: no changed nets or spares in $::env(FLOW_PICTURE_REPORT)" }

    # Frame the cells on the changed nets with a margin
    set block [ord::get_db_block]
    set box {}
    foreach name $nets {
        select -type Net -name $name -highlight 1
        foreach iterm [[$block findNet $name] getITerms] {
            set bbox [[$iterm getInst] getBBox]
            set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            if {![llength $box]} {
                set box $corners
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                             [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
            }
        }
    }
    foreach name $spares { select -type Inst -name $name -highlight 0 }
    set margin 8.0
    set area [list [expr {[lindex $box 0] / double($units) - $margin}] [expr {[lindex $box 1] / double($units) - $margin}] \
                   [expr {[lindex $box 2] / double($units) + $margin}] [expr {[lindex $box 3] / double($units) + $margin}]]
    set name $stage.eco
}

# Under the offscreen platform the first save of a session writes nothing,
# so a coarse throwaway save goes ahead of the real one.
save_image -resolution 0.1 $work/$name.scratch.png
save_image -area $area -width 1600 $work/$name.png
if {![file exists $work/$name.png]} { error "picture: no image written" }
puts "picture: wrote $work/$name.png"
