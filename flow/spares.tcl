# Spare cell clusters

source [file join [file dirname [info script]] common.tcl]

load_stage global_place
read_constraints $sdc_func
set_wires

set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the cluster's cells
set mix {}
set channel [open $flow_dir/cells/spare.txt]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line kind master tie
    if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
    lappend mix [list $kind $master $tie]
}
close $channel

# Flops first, then the rest by width, so that each cluster packs tight
set mix [lsort -command {apply {{a b} {
    set wa [[[ord::get_db] findMaster [lindex $a 1]] getWidth]
    set wb [[[ord::get_db] findMaster [lindex $b 1]] getWidth]
    expr {$wb - $wa}
}}} $mix]

# Cluster centres: each region is split into columns and rows of equal
# size, and a centre on a block or an SRAM, halo included, is left out
set macro_boxes {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}
set clusters {}
set skipped 0
foreach region $spare_regions {
    lassign $region name columns rows box
    lassign $box x0 y0 x1 y1
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
            set cluster [expr {$rows == 1 ? "${name}_c$column" : "${name}_r${row}_c$column"}]
            set centre_x [expr {round($x * $units)}]
            set centre_y [expr {round($y * $units)}]
            set covered 0
            foreach box $macro_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$centre_x > $bx0 && $centre_x < $bx1 && $centre_y > $by0 && $centre_y < $by1} { set covered 1 }
            }
            if {$covered} {
                incr skipped
                continue
            }
            lappend clusters [list $cluster $centre_x $centre_y]
        }
    }
}
puts "spares: [llength $clusters] clusters of [llength $mix] cells, $skipped grid points on blocks or SRAMs left out"

# Rows and the fixed objects in them
set row_list {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set site [$row getSite]
    lappend row_list [list [lindex $origin 0] [lindex $origin 1] [$site getWidth] [$site getHeight] \
        [$row getSiteCount] [$row getOrient]]
}
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

# Nearest free site span to a point, by the sum of both distances
proc free_place {x y width near_boxes} {
    set best ""
    foreach row $::row_list {
        lassign $row row_x row_y site_width site_height count orient
        set dy [expr {abs($row_y + $site_height / 2 - $y)}]
        if {$dy > 8 * $site_height} continue
        set sites [expr {($width + $site_width - 1) / $site_width}]
        set target [expr {($x - $width / 2 - $row_x) / $site_width}]
        for {set step 0} {$step < 200} {incr step} {
            set found ""
            foreach site [list [expr {$target - $step}] [expr {$target + $step}]] {
                if {$site < 0 || $site + $sites > $count} continue
                set left [expr {$row_x + $site * $site_width}]
                if {![overlaps $left $row_y [expr {$left + $width}] [expr {$row_y + $site_height}] $near_boxes]} {
                    set found $left
                    break
                }
            }
            if {$found eq ""} continue
            set distance [expr {abs($found + $width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 3]} {
                set best [list $found $row_y $orient $distance]
            }
            break
        }
    }
    return $best
}

# Net of a port, as the synthesized netlist has it
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spares: no net on port $name" }
    return [$bterm getNet]
}
set clock_net [port_net clk_core]
set enable_net [port_net scan_en]

# Build and place each cluster
#
# Gates, the hold buffer, the ties and the tie nets are kept from every
# later step. The flops stay free: the stitch links their SI and QN, the
# tree takes their clock pin and shift-mode hold repair may buffer their
# scan path.
set record [open $work/spares.txt w]
puts $record "# cluster cell master x_um y_um orient"
set spare_count 0
set spare_area 0.0
foreach cluster $clusters {
    lassign $cluster name centre_x centre_y
    set reach [expr {12 * $units}]
    set near {}
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 < $centre_x - $reach || $bx0 > $centre_x + $reach || $by1 < $centre_y - $reach || $by0 > $centre_y + $reach} continue
        lappend near $box
    }

    set ties {}
    foreach entry $mix {
        lassign $entry kind master tie
        if {$tie ne "tie"} continue
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_$kind"]
        set net [odb::dbNet_create $block "spare_${name}_[expr {$kind eq "tie_hi" ? "high" : "low"}]"]
        [$inst findITerm [expr {$kind eq "tie_hi" ? "H" : "L"}]] connect $net
        dict set ties [expr {$kind eq "tie_hi" ? "high" : "low"}] $net
    }

    foreach entry $mix {
        lassign $entry kind master tie
        set inst [$block findInst "spare_${name}_$kind"]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_$kind"]
            set net [dict get $ties $tie]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                if {[string match SDFH* $master]} {
                    switch $pin {
                        D { $iterm connect $net }
                        CLK { $iterm connect $clock_net }
                        SE {
                            set held [$enable_net isDoNotTouch]
                            $enable_net setDoNotTouch 0
                            $iterm connect $enable_net
                            $enable_net setDoNotTouch $held
                        }
                    }
                } else {
                    $iterm connect $net
                }
            }
        }

        set width [[$inst getMaster] getWidth]
        set place [free_place $centre_x $centre_y $width $near]
        if {$place eq ""} { error "spares: no room for spare_${name}_$kind" }
        lassign $place x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![string match SDFH* $master]} { $inst setDoNotTouch 1 }
        puts $record [format "%s %s %s %.3f %.3f %s" $name $kind $master \
            [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
        incr spare_count
        set spare_area [expr {$spare_area + [instance_area [list $inst]]}]
    }
    dict for {tie net} $ties { $net setDoNotTouch 1 }
}
close $record
global_connect

set logic [logic_instances]
puts [format "spares: %d cells, %.1f um2, %.2f%% of %d cells and %.2f%% of their area" \
    $spare_count $spare_area [expr {100.0 * $spare_count / [llength $logic]}] [llength $logic] \
    [expr {100.0 * $spare_area / [instance_area $logic]}]]

save_stage spares 1 [dict create spare_cells $spare_count spare_area_um2 [format %.1f $spare_area]]
