# Metal-only ECO on a routed layout

source [file join [file dirname [info script]] common.tcl]

set change_file $::env(ECO_CHANGE)
set used_file $::env(ECO_SPARES)

# Load the start layout as sign-off times it
load_stage_scenes start
set ::clock_tree_built 1
read_spef $work/start.spef
read_mode_constraints
set_wires
read_spef $work/start.spef
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts "eco: start layout $work/start.odb, change $change_file, spares $used_file"

# Read the change
#
# spare CLUSTER CELL      a spare gate that the change takes
# check INSTANCE MASTER   a cell that the change rewires, as the netlist must hold it
# connect INSTANCE PIN NET, in order; a net that does not exist is created
# layers BOTTOM TOP       the routing layers of the nets that the change touches
set spares {}
set checks {}
set edits {}
set route_layers {}
set channel [open $change_file]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        spare { lappend spares "spare_[lindex $line 1]_[lindex $line 2]" }
        check { lappend checks [lrange $line 1 2] }
        connect { lappend edits [lrange $line 1 3] }
        layers { set route_layers [lrange $line 1 2] }
        default { error "eco: unreadable line in $change_file: $line" }
    }
    if {[llength $line] != [dict get {spare 3 check 3 connect 4 layers 3} [lindex $line 0]]} {
        error "eco: unreadable line in $change_file: $line"
    }
}
close $channel

# Compare the change's spares with the committed list
set listed {}
set channel [open $used_file]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} { error "eco: unreadable line in $used_file: $line" }
    lassign $line cluster cell master
    set name "spare_${cluster}_$cell"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name of $used_file is not in the layout" }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $name is a [[$inst getMaster] getName], $used_file says $master"
    }
    lappend listed $name
}
close $channel
if {[lsort $listed] ne [lsort $spares]} {
    error "eco: the change takes [lsort $spares], $used_file lists [lsort $listed]"
}
foreach item $checks {
    lassign $item name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco: the layout has no $master named $name, so the change does not fit this netlist"
    }
}

# Record the start: timing, cells and wires
proc scene_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        dict set slacks [$scene name] [list [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    return $slacks
}
set slacks_before [scene_slacks]

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places]

proc wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set key [list [$wire count] [$wire length]]
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend key [$wire getOpcode $index] [$wire getData $index]
    }
    return $key
}

proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set layers {}
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] { dict set layers [$layer getName] 1 }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "CUT"} { dict set layers [$layer getName] 1 }
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

set wires_before {}
set layers_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set wires_before [$net getName] [wire_key $net]
}

# Rewire the spares and the cells of the change
#
# The spares and their tie nets are dont_touch, which the database also
# holds against connecting and disconnecting: lift it for each edit and
# set it again.
global_route -start_incremental
set touched {}
foreach edit $edits {
    lassign $edit name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "eco: new net $net_name"
    }
    set old [$iterm getNet]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set held_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_old
        dict set touched [$old getName] 1
    }
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held_net
    $inst setDoNotTouch $held_inst
    dict set touched $net_name 1
    puts "eco: $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}
set touched [lsort [dict keys $touched]]

# Remove the touched nets' wires, so that they are routed again
foreach name $touched {
    set net [$block findNet $name]
    dict set layers_before $name [wire_layers $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength $route_layers]} { set_net_routing -layers [join $route_layers -] $net }
}
puts "eco: [llength $touched] touched nets: [join $touched {, }]"
global_route -end_incremental

# Route the touched nets
#
# Antennas are cured by metal alone and without timing, since any other
# cure adds cells. A pin that the router finds no way into (DRT-1231) is
# on a net that it did not touch: its wires are removed too and the route
# runs again, three times at most.
set route_args [list -bridge_antennas -no_timing -output_drc $work/eco_route.drc.rpt]
set freed {}
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
    if {!$failed} break
    set blocked [lsort -unique [regexp -all -inline -line {DRT-1231[^\n]*} "$route_log\n$message"]]
    if {![llength $blocked] || $attempt == 3} { error "eco: detailed route stopped: $message" }
    foreach line $blocked {
        puts "eco: $line"
        if {[regexp {net (\S+)} $line -> name] && [set net [$block findNet $name]] ne "NULL"} {
            dict set freed $name 1
            dict set layers_before $name [wire_layers $net]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    puts "eco: route attempt $attempt stopped on DRT-1231, [dict size $freed] nets freed"
}
set freed [lsort [dict keys $freed]]

# Find what the route moved
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $wires_before $name]} continue
    if {$name in $touched} continue
    if {[dict get $wires_before $name] ne [wire_key $net]} { lappend rerouted $name }
}
set changed_cells 0
set places_after [cell_places]
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { incr changed_cells }
}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} { incr changed_cells }
}

# Check the routed layout
set markers [route_markers $work/final.drc.rpt]
set wiring_faults [count_wiring_faults]
set antenna_faults [check_antennas]
puts "eco: $markers router markers, $wiring_faults wiring faults, $antenna_faults antenna faults"

# Save the layout, timed on the kit's extraction
save_stage final extract [dict create router_markers $markers wiring_faults $wiring_faults \
    eco_touched_nets [llength $touched] eco_rerouted_nets [llength $rerouted] eco_changed_cells $changed_cells]
write_verilog -remove_cells [concat [cell_list tap.txt] [cell_list fill.txt]] $work/final.v
write_sdc $work/final.sdc
set slacks_after [scene_slacks]

# Report the change
set channel [open $work/eco.rpt w]
puts $channel "$level metal-only ECO from $work/start.odb"
puts $channel "spares: [join $spares {, }]"
puts $channel "route layers: [expr {[llength $route_layers] ? [join $route_layers -] : {those of the design}}]"
puts $channel "cells added, removed, resized or moved: $changed_cells"
puts $channel "router markers $markers, wiring faults $wiring_faults, antenna faults $antenna_faults"
puts $channel ""
puts $channel "scene setup_before_ps setup_after_ps hold_before_ps hold_after_ps"
foreach scene [dict keys $slacks_before] {
    lassign [dict get $slacks_before $scene] setup_before hold_before
    lassign [dict get $slacks_after $scene] setup_after hold_after
    puts $channel [format "%s %.1f %.1f %.1f %.1f" $scene $setup_before $setup_after $hold_before $hold_after]
}
puts $channel ""
puts $channel "net kind layers_before layers_after"
set all_layers {}
foreach {kind names} [list touched $touched freed $freed rerouted $rerouted] {
    foreach name $names {
        set net [$block findNet $name]
        set before [expr {[dict exists $layers_before $name] ? [dict get $layers_before $name] : "?"}]
        set after [wire_layers $net]
        if {$before eq "?"} { set before "-" }
        foreach layer [concat $before $after] { if {$layer ne "-"} { dict set all_layers $layer 1 } }
        puts $channel "$name $kind [join [expr {[llength $before] ? $before : "-"}] ,] [join [expr {[llength $after] ? $after : "-"}] ,]"
    }
}
puts $channel ""
puts $channel "layers of touched, freed and rerouted nets: [join [lsort [dict keys $all_layers]] {, }]"
puts $channel ""
puts $channel "worst paths through each input of the spares (eco_paths.rpt holds them in full)"
file delete -force $work/eco_paths.rpt
foreach name $spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin "$name/[[$iterm getMTerm] getName]"
        foreach {scene kind} {func_SS max func_FF min} {
            set ends [find_timing_paths -path_delay $kind -through [get_pins $pin] -scenes $scene]
            if {![llength $ends]} { error "eco: no $kind path through $pin" }
            set path_end [lindex $ends 0]
            puts $channel [format "%s %s %s %.1f ps from %s to %s" $pin $scene $kind [expr {1e12 * [$path_end slack]}] \
                [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
            report_checks -path_delay $kind -through [get_pins $pin] -scenes $scene -fields {slew capacitance fanout} \
                -digits 1 >> $work/eco_paths.rpt
        }
    }
}
close $channel
puts "eco: [llength $touched] touched, [llength $freed] freed and [llength $rerouted] rerouted nets, $changed_cells cells changed"
if {$markers || $wiring_faults || $antenna_faults} {
    error "eco: $markers router markers, $wiring_faults wiring faults, $antenna_faults antenna faults"
}
if {$changed_cells} { error "eco: $changed_cells cells added, removed, resized or moved" }
