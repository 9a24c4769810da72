# Signal wire by layer and region

source [file join [file dirname [info script]] common.tcl]

set stage final
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
if {![file readable $work/$stage.odb]} { error "wire_report: no routed database $work/$stage.odb" }
load_stage $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Regions: over a hardened block, over an SRAM, in a channel between two
# blocks (within their height), and the rest of the core
set block_boxes {}
set sram_boxes {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend sram_boxes $entry
    } else {
        lappend block_boxes $entry
    }
}
set channel_boxes {}
set sorted [lsort -integer -index 0 $block_boxes]
foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
    lappend channel_boxes [list [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] \
        [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 3])}]]
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc region_of {x y} {
    if {[inside $x $y $::block_boxes]} { return block }
    if {[inside $x $y $::sram_boxes]} { return sram }
    if {[inside $x $y $::channel_boxes]} { return channel }
    return core
}

proc add {name key value} {
    upvar #0 $name table
    if {![info exists table($key)]} { set table($key) 0.0 }
    set table($key) [expr {$table($key) + $value}]
}

# Collect each signal wire piece by layer, region and track
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set layers {}
set net_rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set row {}
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {$via ne "NULL"} { dict incr row via:[[$via getBottomLayer] getName] 1 }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set length [expr {double([$shape getLength]) / $units}]
        set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        add wire_um $layer,$region $length
        dict set row $layer@$region [expr {([dict exists $row $layer@$region] ? [dict get $row $layer@$region] : 0.0) + $length}]
        add wire_um $layer,all $length
        # Pieces along the layer's direction, by their centre line
        if {$horizontal} {
            lappend track($layer) [list [expr {($y0 + $y1) / 2}] $x0 $x1 $region [$net getId]]
        } else {
            lappend track($layer) [list [expr {($x0 + $x1) / 2}] $y0 $y1 $region [$net getId]]
        }
    }
    if {[dict size $row]} { lappend net_rows [list $net $row] }
}
set layers [lsort -dictionary $layers]

# Measure how much of each layer's wire has another net's wire on the
# next track, on one side or both
foreach layer $layers {
    set pitch [[$tech findLayer $layer] getPitch]
    set by_line [dict create]
    foreach piece $track($layer) {
        dict lappend by_line [lindex $piece 0] [lrange $piece 1 end]
    }
    foreach piece $track($layer) {
        lassign $piece line start stop region id
        set sides 0
        set covered {}
        foreach side [list [expr {$line - $pitch}] [expr {$line + $pitch}]] {
            set overlap 0
            if {[dict exists $by_line $side]} {
                foreach other [dict get $by_line $side] {
                    lassign $other other_start other_stop other_region other_id
                    if {$other_id == $id} continue
                    set overlap [expr {$overlap + max(0, min($stop, $other_stop) - max($start, $other_start))}]
                }
            }
            lappend covered [expr {min(1.0, double($overlap) / max(1, $stop - $start))}]
        }
        set length [expr {double($stop - $start) / $units}]
        add beside_um $layer,$region [expr {$length * max([lindex $covered 0], [lindex $covered 1])}]
        add both_um $layer,$region [expr {$length * min([lindex $covered 0], [lindex $covered 1])}]
    }
}

# Measure the supply metal on each layer by region, via pads included
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set pieces {}
                foreach via_box [$via getBoxes] {
                    set layer_object [$via_box getTechLayer]
                    if {[$layer_object getType] ne "ROUTING"} continue
                    lassign [$box getViaXY] x y
                    lappend pieces [list [$layer_object getName] [expr {$x + [$via_box xMin]}] \
                        [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                }
            } else {
                set pieces [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
            foreach piece $pieces {
                lassign $piece layer x0 y0 x1 y1
                set area [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
                add supply_um2 $layer,[region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $area
            }
        }
    }
}

# Report
set regions {block sram channel core}
proc area_of {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $::units / $::units}]
    }
    return $area
}
set core [$block getCoreArea]
set region_area(block) [area_of $block_boxes]
set region_area(sram) [area_of $sram_boxes]
set region_area(channel) [area_of $channel_boxes]
set region_area(core) [expr {double([$core dx]) * [$core dy] / $units / $units - $region_area(block) \
    - $region_area(sram) - $region_area(channel)}]
puts [format "wire_report: %s %s, regions in um2: %s" $level $stage \
    [join [lmap region $regions { format "%s %.0f" $region $region_area($region) }] {, }]]
puts "wire_report: layer  region     wire um   share  tracks used  next to a wire  both sides  supply um2"
foreach layer $layers {
    set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $units}]
    foreach region $regions {
        set length [expr {[info exists wire_um($layer,$region)] ? $wire_um($layer,$region) : 0.0}]
        if {$length == 0 && ![info exists supply_um2($layer,$region)]} continue
        set used [expr {$region_area($region) > 0 ? 100.0 * $length * $pitch / $region_area($region) : 0.0}]
        set next [expr {$length > 0 && [info exists beside_um($layer,$region)] ? 100.0 * $beside_um($layer,$region) / $length : 0.0}]
        set both_sides [expr {$length > 0 && [info exists both_um($layer,$region)] ? 100.0 * $both_um($layer,$region) / $length : 0.0}]
        set metal [expr {[info exists supply_um2($layer,$region)] ? $supply_um2($layer,$region) : 0.0}]
        puts [format "wire_report: %-6s %-8s %9.0f %6.1f%% %10.1f%% %13.1f%% %10.1f%% %11.1f" $layer $region \
            $length [expr {100.0 * $length / $wire_um($layer,all)}] $used $next $both_sides $metal]
    }
    puts [format "wire_report: %-6s %-8s %9.0f" $layer all $wire_um($layer,all)]
}

# Write each net's wire by layer and region with its extracted totals, in
# the form of check_rc's net table, so that the fit can take each region
# of a layer apart
if {[info exists ::env(WIRE_NET_TABLE)]} {
    extract_parasitics -ext_model_file $extraction_rules
    set channel [open $::env(WIRE_NET_TABLE) w]
    puts $channel "# $level $stage [file normalize $work/$stage.odb], wire by layer and region"
    foreach entry $net_rows {
        lassign $entry net row
        set line [list [$net getName] [$net getTotalResistance] \
            [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]
        dict for {column value} $row { lappend line $column $value }
        puts $channel [join $line \t]
    }
    puts $channel "# end [llength $net_rows] nets"
    close $channel
    puts "wire_report: wrote [llength $net_rows] nets to $::env(WIRE_NET_TABLE)"
}
