# Floorplan and scan check

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set layout $::env(CHECK_LAYOUT)
set netlist $::env(CHECK_NETLIST)
set stitched [expr {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED) eq "1"}]
set blocks {}
source $flow_dir/$level.tcl

# Set the targets of each level
#
# The targets are those of the rxsync specification (Sizing, RTL freeze,
# Floorplan, Power, Scan) and of the rxsync interface (Scan, Pin order). Each
# edge lists its pins west to east. A name alone stands for all bits of a
# port from 0 upward, a name with [low:high] for those bits, and a braced
# list for ports whose order among themselves the interface leaves free.
set targets {
    rxsync_lane {
        start_utilization 0.53
        utilization_margin 0.01
        aspect {0.9 1.1}
        srams 5
        routing_levels {1 5}
        chains 4
        own_chains {clk_core 3 clk_sample 1}
        chains_per_clock {clk_core 3 clk_sample 1}
        south {rx_valid rx_data}
        north {
            clk_core clk_sample core_reset sample_reset
            cfg_write cfg_addr cfg_wdata
            ctrl_frame ctrl_sample ctrl_readout ctrl_flush ctrl_fine ctrl_start ctrl_read_start ctrl_cos ctrl_sin
            corr_valid corr_p_i corr_p_q corr_r corr_x corr_f_i corr_f_q corr_level corr_overflow
            derot_valid derot_data
            scan_en test_mode scan_in scan_out
        }
    }
    rxsync {
        outline {478.872 206.280}
        width_over_height 2.32
        lanes {u_lane0 u_lane1 u_lane2 u_lane3}
        srams 3
        routing_levels {2 7}
        grid_layers {M1 M2 M5 M8 M9}
        die_straps {M8 M9}
        supply_pin_layer M9
        chains 19
        own_chains {clk_core 2 pclk 1}
        chains_per_clock {clk_core 14 clk_sample 4 pclk 1}
        guest_flops 11
        reset_pins {rst_core_n rst_sample_n presetn}
        boundary_reach 20.0
        under_lanes {rx0 u_lane0 rx1 u_lane1 rx2 u_lane2 rx3 u_lane3}
        south {
            rx0_valid rx0_data
            rx1_valid rx1_data
            clk_sample clk_core
            out_valid {out_ready out_first out_last} out_data
            sb_valid sb_ready sb_data
            rx2_valid rx2_data
            rx3_valid rx3_data
        }
        north {
            scan_in[3:6] scan_out[3:6]
            scan_in[7:10] scan_out[7:10]
            rst_core_n rst_sample_n pclk presetn
            psel penable pwrite paddr pwdata pstrb pprot prdata pready pslverr
            scan_en test_mode
            scan_in[0:2] scan_out[0:2]
            scan_in[11:14] scan_out[11:14]
            scan_in[15:18] scan_out[15:18]
        }
    }
}
if {![dict exists $targets $level]} { error "check: no floorplan targets for level $level" }
set target [dict get $targets $level]

# Look up a key with a default
proc lookup {dictionary key default} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return $default
}

# Count and print one item
set misses {}
set items 0
proc result {item passed text} {
    incr ::items
    if {$passed} {
        puts "check: ok    $item: $text"
    } else {
        puts "check: MISS  $item: $text"
        lappend ::misses $item
    }
}

# List at most five names after a count
proc first_few {found} {
    if {![llength $found]} { return "" }
    return ": [join [lrange $found 0 4] {; }]"
}

# Read the settings of a block's own level
proc block_setting {block name} {
    set settings [interp create]
    $settings eval [list source $::flow_dir/$block.tcl]
    set value [$settings eval [list set $name]]
    interp delete $settings
    return $value
}

# Read the layout
puts "check: $level from $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    source $::env(FLOW_TECH)/kit.tcl
    read_lef $tech_lef
    foreach flavour {L SL} { read_lef $cell_lef($flavour) }
    foreach macro [array names macro_lef] { read_lef $macro_lef($macro) }
    foreach name $blocks { read_lef [file join [file dirname $::env(FLOW_WORK)] $name views $name.lef] }
    read_def $layout
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} { error "check: $layout holds no design" }
set units [$tech getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::units} }
proc box_text {box} {
    format "%.3f %.3f to %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set die [$block getDieArea]

# Find the core outline
#
# A DEF holds no core outline, and its rows are cut around the SRAMs, so
# for a DEF the core is the die less the core margin of the settings.
if {[file extension $layout] eq ".odb"} {
    set core [$block getCoreArea]
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
} else {
    set inset [expr {round($core_margin * $units)}]
    lassign [list [expr {[$die xMin] + $inset}] [expr {[$die yMin] + $inset}] \
        [expr {[$die xMax] - $inset}] [expr {[$die yMax] - $inset}]] core_x0 core_y0 core_x1 core_y1
}
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Sort the instances
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set srams {}
set lane_insts {}
set logic_area 0.0
set physical_area 0.0
set fill_area 0.0
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] in $blocks} {
        lappend lane_insts $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[$master getType] in $physical_types} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
        incr logic_count
    }
}
set macro_area 0.0
foreach inst [concat $srams $lane_insts] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "check: %d logic cells, %d SRAMs, %d blocks, core %.1f um2" \
    $logic_count [llength $srams] [llength $lane_insts] $core_area]

# Measure the starting utilization
set channel [open $netlist]
set netlist_area 0.0
set netlist_cells 0
set netlist_macros 0
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master_name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "check: $netlist instantiates $master_name, which no view defines" }
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { incr netlist_macros } else { incr netlist_cells }
}
close $channel
if {$netlist_cells == 0} { error "check: no cells read from $netlist" }
set start_utilization [expr {$netlist_area / $core_area}]
set placed_utilization [expr {($logic_area + $macro_area) / $core_area}]
puts [format "check: netlist %d cells and %d macros, %.1f um2" $netlist_cells $netlist_macros $netlist_area]
puts [format "check: placed utilization %.1f%%, %.1f%% with taps (not held)" \
    [expr {100 * $placed_utilization}] [expr {100 * ($logic_area + $macro_area + $physical_area) / $core_area}]]
if {[dict exists $target start_utilization]} {
    set goal [dict get $target start_utilization]
    set margin [dict get $target utilization_margin]
    result "starting utilization" [expr {abs($start_utilization - $goal) <= $margin + 1e-9}] \
        [format "%.1f%% against %.0f%% +- %.0f" [expr {100 * $start_utilization}] [expr {100 * $goal}] [expr {100 * $margin}]]
    result "utilization setting" [expr {abs($utilization - $goal) < 1e-6}] "utilization $utilization"
} else {
    puts [format "check: ---   starting utilization: %.1f%%, no target, since the lanes and the band fix the outline" \
        [expr {100 * $start_utilization}]]
}

# Check the density left for placement
#
# Rows are cut around the macros and their halos, so the rows' area is what
# the placer can fill, less the taps and end caps. Fill of a routed layout
# takes only sites that the cells left free, so it does not count.
set free_area [expr {$row_area - $physical_area}]
set density [expr {$free_area > 0 ? $logic_area / $free_area : 1.0}]
result "placement density" [expr {$density <= $place_density}] \
    [format "%.1f um2 of cells in %.1f um2 of free rows, %.1f%%, place_density %.0f%%" \
        $logic_area $free_area [expr {100 * $density}] [expr {100 * $place_density}]]

# Check the outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {[dict exists $target aspect]} {
    set aspect [expr {$die_height / $die_width}]
    lassign [dict get $target aspect] aspect_low aspect_high
    result "outline" [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
        [format "die %.3f x %.3f um, height over width %.3f, allowed %.2f to %.2f" \
            $die_width $die_height $aspect $aspect_low $aspect_high]
} else {
    lassign [dict get $target outline] frozen_width frozen_height
    result "outline" [expr {abs($die_width - $frozen_width) < 0.5 / $units && abs($die_height - $frozen_height) < 0.5 / $units}] \
        [format "die %.3f x %.3f um, frozen %.3f x %.3f" $die_width $die_height $frozen_width $frozen_height]
    set ratio [expr {$die_width / $die_height}]
    set planned [dict get $target width_over_height]
    result "aspect ratio" [expr {abs($ratio - $planned) < 0.005 && $ratio <= $aspect_ratio}] \
        [format "width over height %.3f, planned %.2f, aspect_ratio %.1f at most" $ratio $planned $aspect_ratio]
}

# Find the pin side of an SRAM
proc pin_face {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
    }
    if {$west && $east} { return both }
    expr {$west ? "west" : "east"}
}

proc by_x {insts} {
    lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts
}

proc inside_core {box} {
    expr {[$box xMin] >= $::core_x0 && [$box yMin] >= $::core_y0 && [$box xMax] <= $::core_x1 && [$box yMax] <= $::core_y1}
}

set keepouts {}
proc keep_out {what x0 y0 x1 y1} {
    lappend ::keepouts [list $what $x0 $y0 $x1 $y1]
}
proc halo {inst width} {
    set box [$inst getBBox]
    set margin [expr {round($width * $::units)}]
    keep_out "halo of [$inst getName]" [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

if {$level eq "rxsync_lane"} {
    # Check the SRAM row order
    set row [by_x $srams]
    set expected_count [dict get $target srams]
    result "SRAM count" [expr {[llength $srams] == $expected_count && [llength $sram_row] == $expected_count}] \
        "[llength $srams] placed, [llength $sram_row] in sram_row, $expected_count wanted"

    set by_master {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
        dict lappend by_master [[$inst getMaster] getName] [$inst getName]
    }
    foreach inst $row entry $sram_row {
        if {$inst eq "" || $entry eq ""} continue
        lassign $entry master orientation index
        set name [$inst getName]
        set actual [$inst getOrient]
        set wanted_name [lindex [lookup $by_master $master {}] $index]
        result "SRAM order" [expr {$name eq $wanted_name}] "$name ([[$inst getMaster] getName]) where sram_row sets $master $index"
        result "SRAM orientation" [expr {$actual eq $orientation && $actual in {R0 MY}}] \
            "$name is $actual, set $orientation, only R0 or MY allowed"
    }

    # Check the row position
    set tops {}
    foreach inst $srams {
        set box [$inst getBBox]
        set name [$inst getName]
        lappend tops [$box yMax]
        result "SRAM inside core" [inside_core $box] "$name at [box_text $box]"
        set gap [microns [expr {$core_y1 - [$box yMax]}]]
        result "SRAM at north edge" [expr {$gap >= 0 && $gap < $sram_grid}] \
            [format "%s top %.3f um below the core top, less than %.3f wanted" $name $gap $sram_grid]
    }
    if {[llength $tops]} {
        set spread [microns [expr {[tcl::mathfunc::max {*}$tops] - [tcl::mathfunc::min {*}$tops]}]]
        result "SRAMs in one row" [expr {$spread < $sram_grid}] [format "top edges within %.3f um" $spread]
    }

    # Check the pin channels
    #
    # A channel runs from the pin edge of an SRAM to the next SRAM facing it, or
    # to the core edge. Its width may differ from the setting by one site,
    # because the SRAMs are snapped to the site grid.
    foreach inst $srams {
        set box [$inst getBBox]
        set name [$inst getName]
        halo $inst $sram_halo
        set face [pin_face $inst]
        if {$face eq "both"} {
            result "pin channel" 0 "$name has pins on both sides"
            continue
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$face eq "west"} {
            set edge [$box xMin]
            set facing $core_x0
            foreach other $srams {
                set other_box [$other getBBox]
                if {$other eq $inst || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
                if {[$other_box xMax] <= $edge} { set facing [expr {max($facing, [$other_box xMax])}] }
            }
            keep_out "pin channel of $name" $facing $y0 $edge $y1
        } else {
            set edge [$box xMax]
            set facing $core_x1
            foreach other $srams {
                set other_box [$other getBBox]
                if {$other eq $inst || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
                if {[$other_box xMin] >= $edge} { set facing [expr {min($facing, [$other_box xMin])}] }
            }
            keep_out "pin channel of $name" $edge $y0 $facing $y1
        }
        set width [microns [expr {abs($facing - $edge)}]]
        result "pin channel" [expr {abs($width - $sram_channel) <= $site_width + 1e-6}] \
            [format "%s pins face %s, channel %.3f um, set %.3f" $name $face $width $sram_channel]
    }
} else {
    # Check the lanes: a row along the south edge, lane 0 in the west
    #
    # Only R0 keeps a lane's rx pins on the south edge with its bits running
    # west to east, as the top's own pins above and below it do.
    set wanted_lanes [dict get $target lanes]
    set lane_row [by_x $lane_insts]
    set names [lmap inst $lane_row { $inst getName }]
    result "lanes" [expr {$names eq $wanted_lanes}] "[join $names {, }] west to east, [join $wanted_lanes {, }] wanted"
    set lane_tops {}
    foreach inst $lane_row {
        set box [$inst getBBox]
        set name [$inst getName]
        lappend lane_tops [$box yMax]
        result "lane orientation" [expr {[$inst getOrient] eq "R0"}] "$name is [$inst getOrient], R0 wanted"
        result "lane inside core" [inside_core $box] "$name at [box_text $box]"
        set gap [microns [expr {[$box yMin] - [$die yMin]}]]
        result "lane at south edge" [expr {$gap >= $lane_edge_space - 1e-6 && $gap < $lane_edge_space + $row_height - 1e-6}] \
            [format "%s %.3f um above the south edge, %.1f um rounded up to a row wanted" $name $gap $lane_edge_space]
        halo $inst $lane_halo
    }
    foreach west [lrange $lane_row 0 end-1] east [lrange $lane_row 1 end] {
        set width [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        result "lane channel" [expr {$width <= $lane_channel + 1e-6 && $width > $lane_channel - $lane_grid - 1e-6}] \
            [format "%s to %s %.3f um, %.1f um at most and within %.3f of it" \
                [$west getName] [$east getName] $width $lane_channel $lane_grid]
    }
    set lane_top [tcl::mathfunc::max {*}$lane_tops]
    set band [microns [expr {$core_y1 - $lane_top}]]
    result "band" [expr {$band >= $band_least_height}] \
        [format "%.3f um from the lanes to the core top, %.1f um at least" $band $band_least_height]

    # Check the top's SRAMs: every one in the band at the north edge, none rotated
    result "SRAM count" [expr {[llength $srams] == [dict get $target srams]}] \
        "[llength $srams] placed, [dict get $target srams] wanted"
    foreach inst $srams {
        set box [$inst getBBox]
        set name [$inst getName]
        result "SRAM orientation" [expr {[$inst getOrient] in {R0 MY}}] "$name is [$inst getOrient], only R0 or MY allowed"
        result "SRAM inside core" [inside_core $box] "$name at [box_text $box]"
        set clearance [microns [expr {[$box yMin] - $lane_top}]]
        set gap [microns [expr {$core_y1 - [$box yMax]}]]
        result "SRAM in band" [expr {$clearance >= $lane_halo + $sram_halo - 1e-6 && $gap >= 0 && $gap < $sram_grid}] \
            [format "%s %.3f um above the lanes, top %.3f um below the core top, less than %.3f wanted" \
                $name $clearance $gap $sram_grid]
        halo $inst $sram_halo

        # Keep half a pin channel clear in front of the pins
        set face [pin_face $inst]
        set half [expr {round($sram_channel / 2 * $units)}]
        if {$face eq "west"} {
            keep_out "pin channel of $name" [expr {[$box xMin] - $half}] [$box yMin] [$box xMin] [$box yMax]
        } elseif {$face eq "east"} {
            keep_out "pin channel of $name" [$box xMax] [$box yMin] [expr {[$box xMax] + $half}] [$box yMax]
        }
    }

    # Check the output SRAMs: face to face over the channel between lanes 1 and 2
    set outputs [by_x [lmap inst $srams { if {[[$inst getMaster] getName] ne $output_sram} continue; set inst }]]
    if {[llength $outputs] != 2} {
        result "output SRAMs" 0 "[llength $outputs] of $output_sram placed, 2 wanted"
    } else {
        lassign $outputs west east
        set faces [list [pin_face $west] [pin_face $east]]
        result "output SRAMs" [expr {$faces eq {east west}}] \
            "[$west getName] faces [lindex $faces 0], [$east getName] faces [lindex $faces 1], face to face wanted"
        set channel_x0 [[$west getBBox] xMax]
        set channel_x1 [[$east getBBox] xMin]
        # Each SRAM of the pair is snapped to the site grid on its own, so
        # the channel may differ from the setting by two sites.
        set width [microns [expr {$channel_x1 - $channel_x0}]]
        result "pin channel" [expr {abs($width - $sram_channel) <= 2 * $site_width + 1e-6}] \
            [format "output SRAMs %.3f um apart, set %.3f" $width $sram_channel]
        set centre [expr {($channel_x0 + $channel_x1) / 2}]
        set lane_1 [[lindex $lane_row 1] getBBox]
        set lane_2 [[lindex $lane_row 2] getBBox]
        result "output SRAMs" [expr {$centre > [$lane_1 xMax] && $centre < [$lane_2 xMin]}] \
            [format "pin channel centred at %.3f um, over the lane channel from %.3f to %.3f" \
                [microns $centre] [microns [$lane_1 xMax]] [microns [$lane_2 xMin]]]
    }

    # Check the metric-history SRAM: back to back with the west output SRAM
    set histories [lmap inst $srams { if {[[$inst getMaster] getName] ne $history_sram} continue; set inst }]
    if {[llength $histories] != 1 || [llength $outputs] != 2} {
        result "history SRAM" 0 "[llength $histories] of $history_sram placed, 1 wanted beside 2 output SRAMs"
    } else {
        set history [lindex $histories 0]
        set gap [microns [expr {[[[lindex $outputs 0] getBBox] xMin] - [[$history getBBox] xMax]}]]
        result "history SRAM" [expr {[pin_face $history] eq "west" && $gap >= 2 * $sram_halo - 1e-6 && $gap < 2 * $sram_halo + $site_width}] \
            [format "%s faces %s, %.3f um west of %s, pins west and halos abutting wanted" \
                [$history getName] [pin_face $history] $gap [[lindex $outputs 0] getName]]
    }
}

# Check the keep-outs
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout what x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            dict lappend intruders $what [$inst getName]
        }
    }
}
foreach keepout $keepouts {
    set what [lindex $keepout 0]
    set found [lookup $intruders $what {}]
    result "keep-out" [expr {![llength $found]}] "$what holds [llength $found] standard cells[first_few $found]"
}

# Expand a pin list into port names: a port, port[low:high], or a braced free group
proc port_names {spec} {
    set names {}
    if {[regexp {^([^\[]+)\[(\d+):(\d+)\]$} $spec -> base low high]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            if {[[ord::get_db_block] findBTerm "$base\[$bit\]"] ne "NULL"} { lappend names "$base\[$bit\]" }
        }
        return $names
    }
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $spec} {
            lappend bits [list -1 $name]
        } elseif {[string first "$spec\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

# Find the edges, layers and centre of a pin
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    set layers {}
    set centre {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            lappend centre [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
        }
    }
    list [lsort -unique $edges] [lsort -unique $layers] [lrange $centre 0 1]
}

# Check the pin sides and layers
set side_of {}
set missing {}
foreach side {south north} {
    foreach slot [dict get $target $side] {
        foreach spec $slot {
            set names [port_names $spec]
            if {![llength $names]} { lappend missing $spec }
            foreach name $names { dict set side_of $name $side }
        }
    }
}
result "pin list" [expr {![llength $missing]}] "[llength $missing] listed ports not in the layout[first_few $missing]"

set on_edge {south {} north {}}
set centre_of {}
set side_misses {}
set layer_misses {}
set unlisted {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    if {![dict exists $side_of $name]} {
        lappend unlisted $name
        continue
    }
    set side [dict get $side_of $name]
    lassign [pin_edge $bterm] edges layers centre
    dict set centre_of $name $centre
    if {$edges ne $side} {
        lappend side_misses "$name on [expr {[llength $edges] ? [join $edges +] : "no"}] edge, $side wanted"
    } else {
        dict lappend on_edge $side [list [lindex $centre 0] $name]
    }
    set wanted_layer $pin_layer
    if {[info exists rx_pin_layer] && [string match rx* $name]} { set wanted_layer $rx_pin_layer }
    if {$layers ne $wanted_layer} { lappend layer_misses "$name on [join $layers +], $wanted_layer wanted" }
}
result "pin list" [expr {![llength $unlisted]}] "[llength $unlisted] signal pins in no pin list of $level[first_few $unlisted]"
result "pin side" [expr {![llength $side_misses]}] \
    "$signal_pins signal pins, [llength $side_misses] on the wrong edge[first_few $side_misses]"
result "pin layer" [expr {![llength $layer_misses]}] "[llength $layer_misses] pins off their layer[first_few $layer_misses]"

# Check the pin order
#
# The pins of a free group may stand in any order among themselves.
foreach side {south north} {
    set actual [lmap pair [lsort -integer -index 0 [dict get $on_edge $side]] { lindex $pair 1 }]
    set position 0
    set difference ""
    foreach slot [dict get $target $side] {
        set names {}
        foreach spec $slot {
            foreach name [port_names $spec] { if {$name in $actual} { lappend names $name } }
        }
        set found [lrange $actual $position [expr {$position + [llength $names] - 1}]]
        if {[llength $slot] > 1} {
            set same [expr {[lsort $found] eq [lsort $names]}]
        } else {
            set same [expr {$found eq $names}]
        }
        if {!$same} {
            set difference "from position $position the $side edge holds [join [lrange $found 0 3] {, }],\
                [join [lrange $names 0 3] {, }] wanted"
            break
        }
        incr position [llength $names]
    }
    result "pin order" [expr {$difference eq ""}] \
        [expr {$difference eq "" ? "[llength $actual] pins on the $side edge in interface order, west to east" : $difference}]
}

# Check the pins that belong to one lane
#
# Sample pins stand under their lane. Chain pins stand above the lane's own
# pin of the same chain, within one track of the top's pin layer.
if {[dict exists $target under_lanes]} {
    set lane_chains [llength [block_setting rxsync_lane scan_chains]]
    set pitch [[$tech findLayer $pin_layer] getPitch]
    foreach {prefix name} [dict get $target under_lanes] {
        set lane [$block findInst $name]
        if {$lane eq "NULL"} {
            result "lane pins" 0 "no instance $name"
            continue
        }
        set box [$lane getBBox]
        set outside {}
        set count 0
        foreach bterm [$block getBTerms] {
            set pin [$bterm getName]
            if {![string match "${prefix}_*" $pin] || ![dict exists $centre_of $pin]} continue
            incr count
            set x [lindex [dict get $centre_of $pin] 0]
            if {$x < [$box xMin] || $x > [$box xMax]} { lappend outside $pin }
        }
        result "lane pins" [expr {$count && ![llength $outside]}] \
            "$count ${prefix}_* pins, [llength $outside] outside the span of $name[first_few $outside]"

        set index [lsearch [dict get $target lanes] $name]
        set astray {}
        for {set chain 0} {$chain < $lane_chains} {incr chain} {
            foreach kind {scan_in scan_out} {
                set pin "$kind\[[expr {3 + $lane_chains * $index + $chain}]\]"
                set iterm [$lane findITerm "$kind\[$chain\]"]
                if {$iterm eq "NULL" || ![dict exists $centre_of $pin]} {
                    lappend astray "$pin has no lane pin or no place"
                    continue
                }
                set lane_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
                set offset [expr {abs([lindex [dict get $centre_of $pin] 0] - $lane_x)}]
                if {$offset > $pitch} { lappend astray [format "%s %.3f um off %s/%s" $pin [microns $offset] $name "$kind\[$chain\]"] }
            }
        }
        result "lane pins" [expr {![llength $astray]}] \
            "[expr {2 * $lane_chains}] chain pins over $name, [llength $astray] off the lane's own pins[first_few $astray]"
    }
}

# Check the boundary registers
#
# With the level's regions on (boundary_registers), each lane's capture
# registers must stand near the lane's output pins and the demodulator's
# port registers near their pins (rxsync specification, Release 1.6: a
# 1.25 GHz speed grade). The distance is from the pin to the register's
# centre, along x plus along y. With the regions off the distances are
# reported and not judged.
if {[dict exists $target boundary_reach]} {
    source $flow_dir/boundary_trace.tcl
    set reach [dict get $target boundary_reach]
    proc boundary_farthest {pins reach} {
        set worst 0.0
        set worst_text "none"
        set beyond {}
        set count 0
        foreach pin $pins {
            lassign $pin x y name registers
            foreach register $registers {
                incr count
                set box [$register getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $::units - $x) \
                                  + abs(([$box yMin] + [$box yMax]) / 2.0 / $::units - $y)}]
                if {$distance > $worst} {
                    set worst $distance
                    set worst_text [format "%s at %.1f um from %s" [$register getName] $distance $name]
                }
                if {$distance > $reach} { lappend beyond [format "%s %.1f um from %s" [$register getName] $distance $name] }
            }
        }
        return [list $count $worst_text $beyond]
    }
    set judged [expr {[info exists boundary_registers] && $boundary_registers}]
    proc boundary_result {judged passed text} {
        if {$judged} {
            result "boundary registers" $passed $text
        } else {
            puts "check: ----  boundary registers: $text; not judged, the regions are off (boundary_registers 0)"
        }
    }
    foreach lane [boundary_lanes $block] {
        lassign [boundary_farthest [boundary_lane_pins $lane $units] $reach] count worst beyond
        boundary_result $judged [expr {$count && ![llength $beyond]}] \
            [format "%d capture registers of %s, farthest %s, %d beyond %.1f um%s" \
                 $count [$lane getName] $worst [llength $beyond] $reach [first_few $beyond]]
    }
    lassign [boundary_farthest [boundary_port_pins $block $units] $reach] count worst beyond
    boundary_result $judged [expr {$count && ![llength $beyond]}] \
        [format "%d demodulator port registers, farthest %s, %d beyond %.1f um%s" \
             $count $worst [llength $beyond] $reach [first_few $beyond]]
}

# Check the routing layers
lassign [dict get $target routing_levels] lowest highest
proc layer_range {range} {
    lmap name [split $range -] {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} { error "check: no layer $name" }
        $layer getRoutingLevel
    }
}
set layer_settings [list signal_layers $signal_layers clock_layers $clock_layers pin_layer $pin_layer]
if {[info exists rx_pin_layer]} { lappend layer_settings rx_pin_layer $rx_pin_layer }
foreach {what range} $layer_settings {
    set levels [layer_range $range]
    result "routing layers" [expr {[tcl::mathfunc::min {*}$levels] >= $lowest && [tcl::mathfunc::max {*}$levels] <= $highest}] \
        "$what $range, allowed M$lowest to M$highest"
}

# Find the highest drawn layer
#
# At the top the supply grid lies above the signal layers, so only the
# signal pins count there, and the grid has its own checks below.
set own_grid [dict exists $target grid_layers]
set used 0
set used_by ""
foreach net [expr {$own_grid ? {} : [$block getNets]}] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $used} { set used [$layer getRoutingLevel]; set used_by [$net getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {$own_grid && [$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $used} { set used [$layer getRoutingLevel]; set used_by [$bterm getName] }
        }
    }
}
result "routing layers" [expr {$used <= $highest}] \
    "[expr {$own_grid ? "signal pins" : "special wires and pins"}] reach M$used ($used_by)"

# Check the power grid above the blocks
#
# A rail or strap is any supply shape at least 1 um long. The pads of the
# via stacks, the only other shapes, are far shorter.
if {$own_grid} {
    set long [expr {round(1.0 * $units)}]
    set straps {}
    foreach net {VDD VSS} {
        set net_object [$block findNet $net]
        if {$net_object eq "NULL"} {
            result "power grid" 0 "no net $net"
            continue
        }
        foreach swire [$net_object getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || max([$box dx], [$box dy]) < $long} continue
                dict lappend straps [list $net [[$box getTechLayer] getName]] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set layers [lsort -unique [lmap key [dict keys $straps] { lindex $key 1 }]]
    set wanted [lsort [dict get $target grid_layers]]
    result "power grid" [expr {$layers eq $wanted}] "rails and straps on [join $layers], wanted on [join $wanted]"

    # Check that the upper straps cover the whole die
    #
    # A strap may stop at the last strap that crosses it, so its ends may lie
    # up to one pitch of the crossing layer inside the core.
    set pitches [list M8 [expr {round($m8_pitch * $units)}] M9 [expr {round($m9_pitch * $units)}]]
    foreach layer [dict get $target die_straps] {
        set crossing [dict get $pitches [expr {$layer eq "M8" ? "M9" : "M8"}]]
        set own_pitch [dict get $pitches $layer]
        set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        lassign [expr {$horizontal ? [list $core_x0 $core_x1 $core_y0 $core_y1] : [list $core_y0 $core_y1 $core_x0 $core_x1]}] \
            along_low along_high across_low across_high
        foreach net {VDD VSS} {
            set shapes [lookup $straps [list $net $layer] {}]
            if {![llength $shapes]} {
                result "power grid" 0 "$net has no straps on $layer"
                continue
            }
            set starts {}
            set ends {}
            set centres {}
            foreach shape $shapes {
                lassign $shape x0 y0 x1 y1
                lassign [expr {$horizontal ? [list $x0 $x1 [expr {($y0 + $y1) / 2}]] : [list $y0 $y1 [expr {($x0 + $x1) / 2}]]}] \
                    start end centre
                lappend starts $start
                lappend ends $end
                lappend centres $centre
            }
            set centres [lsort -integer -unique $centres]
            set widest 0
            foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
                set widest [expr {max($widest, $high - $low)}]
            }
            set covered [expr {[tcl::mathfunc::min {*}$starts] <= $along_low + $crossing && \
                [tcl::mathfunc::max {*}$ends] >= $along_high - $crossing && \
                [lindex $centres 0] <= $across_low + $own_pitch && [lindex $centres end] >= $across_high - $own_pitch && \
                $widest <= $own_pitch}]
            result "power grid" $covered [format "%s on %s: %d straps from %.3f to %.3f um across, widest gap %.3f um, pitch %.3f" \
                $net $layer [llength $centres] [microns [lindex $centres 0]] [microns [lindex $centres end]] \
                [microns $widest] [microns $own_pitch]]
        }
    }

    # Check the supply pins
    set pin_layers {}
    foreach net {VDD VSS} {
        foreach bterm [$block getBTerms] {
            if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $net} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { dict incr pin_layers "$net [[$box getTechLayer] getName]" }
            }
        }
    }
    set supply_layer [dict get $target supply_pin_layer]
    set wrong [lmap key [dict keys $pin_layers] { if {[lindex $key 1] eq $supply_layer} continue; set key }]
    result "supply pins" [expr {[dict exists $pin_layers "VDD $supply_layer"] && [dict exists $pin_layers "VSS $supply_layer"] && ![llength $wrong]}] \
        "shapes [join [lmap {key count} $pin_layers { list $key $count }] {, }], all on $supply_layer wanted"

    # Check the M8 straps over each lane
    #
    # They stand at the positions that the lane's settings fix, VDD first
    # and VSS half a pitch later, and each crosses every M5 strap of its net
    # in the lane, since the lane's sign-off feeds its grid at those crossings.
    set lane_offset [expr {round([block_setting rxsync_lane top_strap_offset] * $units)}]
    set lane_pitch [expr {round([block_setting rxsync_lane top_strap_pitch] * $units)}]
    set half_width [expr {round($m8_width / 2 * $units)}]
    foreach inst $lane_insts {
        set box [$inst getBBox]
        set mirrored_x [expr {[$inst getOrient] in {MY R180}}]
        set mirrored_y [expr {[$inst getOrient] in {MX R180}}]
        set absent {}
        set count 0
        foreach net {VDD VSS} start [list $lane_offset [expr {$lane_offset + $lane_pitch / 2}]] {
            set lane_x0 ""
            set lane_x1 ""
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getName] ne $net} continue
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[[$shape getTechLayer] getName] ne "M5"} continue
                        set x0 [expr {$mirrored_x ? [$box xMax] - [$shape xMax] : [$box xMin] + [$shape xMin]}]
                        set x1 [expr {$mirrored_x ? [$box xMax] - [$shape xMin] : [$box xMin] + [$shape xMax]}]
                        if {$lane_x0 eq "" || $x0 < $lane_x0} { set lane_x0 $x0 }
                        if {$lane_x1 eq "" || $x1 > $lane_x1} { set lane_x1 $x1 }
                    }
                }
            }
            if {$lane_x0 eq ""} {
                lappend absent "$net has no M5 pin in the lane"
                continue
            }
            for {set local $start} {$local + $half_width <= [$box dy]} {incr local $lane_pitch} {
                incr count
                set y [expr {$mirrored_y ? [$box yMax] - $local : [$box yMin] + $local}]
                set found 0
                foreach shape [lookup $straps [list $net M8] {}] {
                    lassign $shape x0 y0 x1 y1
                    if {abs(($y0 + $y1) / 2 - $y) <= 1 && $x0 <= $lane_x0 && $x1 >= $lane_x1} { set found 1 }
                }
                if {!$found} { lappend absent [format "%s at %.3f" $net [microns $y]] }
            }
        }
        result "lane straps" [expr {$count && ![llength $absent]}] \
            "$count M8 straps across the M5 straps of [$inst getName], [llength $absent] absent[first_few $absent]"
    }
}

# Trace the scan chains
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc is_lockup {inst} {
    expr {[info exists ::lockup_latch] && [[$inst getMaster] getName] eq $::lockup_latch}
}

proc single_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return "" }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    if {[llength $inputs] == 1 && $outputs == 1} { return [lindex $inputs 0] }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Follow a net to the next link: a scan flop, a lockup latch, a block's
# chain input or a chain output port
#
# The search reaches through whole buffer trees: the lane's valid_delay[2]
# drives its next link from deep in a repair tree of more than 64 nets.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] && [llength $seen] < 4096} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [is_lockup $inst]} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend found [list block [list $inst $chain]]
            } elseif {[single_input $inst] ne ""} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}

# Find the clock port of a flop
proc clock_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
            set iterm [$driver findITerm CLK]
        } else {
            set iterm [single_input $driver]
            if {$iterm eq ""} { return "" }
        }
    }
    return ""
}

proc flop_clock {inst} {
    if {![dict exists $::clock_cache $inst]} {
        dict set ::clock_cache $inst [clock_of [$inst findITerm CLK]]
    }
    dict get $::clock_cache $inst
}
set clock_cache {}

# Find the input port behind a pin, through buffers and inverters
proc port_behind {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [single_input $driver]
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# Find the flop behind a pin
proc flop_source {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] isSequential]} { return $driver }
        set iterm [single_input $driver]
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# Walk each chain from scan_in
#
# A chain that enters a block leaves it at the block's output of the same
# chain, so the block stands in the chain as one link.
set chains {}
set chained {}
set trace_misses {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set members {}
    set loads [scan_loads [$bterm getNet]]
    set end ""
    while {1} {
        if {[llength $loads] != 1} {
            if {[llength $members] || [llength $loads] > 1} {
                lappend trace_misses "chain $chain forks or stops after [llength $members] links ([llength $loads] loads)"
            }
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} { set end [$object getName]; break }
        if {[dict exists $chained $object]} {
            lappend trace_misses "chain $chain meets [lindex $object 0] a second time"
            break
        }
        dict set chained $object $chain
        lappend members [list $kind $object]
        set loads {}
        if {$kind eq "block"} {
            lassign $object inst block_chain
            set iterm [$inst findITerm "scan_out\[$block_chain\]"]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set loads [scan_loads [$iterm getNet]] }
            continue
        }
        foreach iterm [$object getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$iterm getNet]]
            }
        }
    }
    if {[llength $members]} { dict set chains $chain [list $members $end] }
}

# Count the flops
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [is_lockup $inst]} continue
    lappend flops $inst
    if {![is_scan_flop $inst]} { lappend unscanned $inst }
}
set flops_on_chains [llength [lmap key [dict keys $chained] { if {[llength $key] != 1 || [is_lockup $key]} continue; set key }]]
puts "check: [llength $flops] flops, [expr {[llength $flops] - [llength $unscanned]}] of them scan flops, $flops_on_chains on chains"

if {![dict size $chains] && ![llength $trace_misses]} {
    set note "not stitched yet"
    if {$stitched} {
        result "scan chains" 0 "$note, but the stage is stitched"
    } else {
        puts "check: ---   scan chains: $note"
        puts "check: ---   scan clocks: $note"
        puts "check: ---   scan ends: $note"
        puts "check: ---   full scan: $note"
    }
} else {
    foreach miss $trace_misses { result "scan trace" 0 $miss }

    # Set the clock of each chain: the level's own, then each block's
    set wanted_clock {}
    set own_per_clock {}
    foreach entry $scan_chains {
        lassign $entry clock chain
        dict set wanted_clock $chain $clock
        dict incr own_per_clock $clock
    }
    set wanted_block {}
    set chain_count [llength $scan_chains]
    foreach name [lookup $target lanes {}] {
        set lane_chains [block_setting rxsync_lane scan_chains]
        foreach entry $lane_chains {
            lassign $entry clock block_chain
            dict set wanted_clock [expr {$chain_count + $block_chain}] $clock
            dict set wanted_block [expr {$chain_count + $block_chain}] [list $name $block_chain]
        }
        incr chain_count [llength $lane_chains]
    }
    set guests {}
    if {[info exists scan_guests]} {
        foreach entry $scan_guests { dict set guests [lindex $entry 1] [lindex $entry 0] }
    }

    # Count the chains by clock
    set per_clock {}
    dict for {chain clock} $wanted_clock { dict incr per_clock $clock }
    result "scan chains" [expr {[dict size $chains] == [dict get $target chains] && $chain_count == [dict get $target chains]}] \
        "[dict size $chains] chains traced, $chain_count set, [dict get $target chains] wanted"
    result "scan chain setting" [expr {[lsort -stride 2 $own_per_clock] eq [lsort -stride 2 [dict get $target own_chains]]}] \
        "scan_chains sets $own_per_clock, target [dict get $target own_chains]"
    result "scan chain setting" [expr {[lsort -stride 2 $per_clock] eq [lsort -stride 2 [dict get $target chains_per_clock]]}] \
        "all chains $per_clock, target [dict get $target chains_per_clock]"

    # Check one clock a chain
    #
    # A chain with guests takes them first, then the lockup latch on the
    # guests' clock, then its own flops.
    foreach chain [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $chain] members end
        set wanted [lookup $wanted_clock $chain none]
        if {[dict exists $wanted_block $chain]} {
            lassign [dict get $wanted_block $chain] name block_chain
            set links [lmap member $members {
                lassign $member kind object
                expr {$kind eq "block" ? "[[lindex $object 0] getName]/scan_in\[[lindex $object 1]\]" : [$object getName]}
            }]
            result "scan clocks" [expr {$links eq [list "$name/scan_in\[$block_chain\]"]}] \
                "chain $chain runs through [join $links {, }] to $end, $name chain $block_chain on $wanted wanted"
        } else {
            set guest_clock [lookup $guests $chain ""]
            set guest_count 0
            set latches 0
            set clocks {}
            set order_fault ""
            foreach member $members {
                lassign $member kind object
                if {$kind eq "block"} {
                    set order_fault "a block in the level's own chain"
                } elseif {$kind eq "latch"} {
                    incr latches
                    if {$guest_count == 0 || [flop_clock $object] ne $guest_clock} {
                        set order_fault "lockup latch [$object getName] on [flop_clock $object] after $guest_count guests"
                    }
                } elseif {$guest_clock ne "" && $latches == 0 && [flop_clock $object] eq $guest_clock} {
                    incr guest_count
                } else {
                    dict incr clocks [flop_clock $object]
                }
            }
            set text "chain $chain, [expr {[llength $members] - $guest_count - $latches}] flops to $end,\
                clocks [join [dict keys $clocks] {, }], set $wanted"
            if {$guest_clock ne ""} {
                set guest_target [dict get $target guest_flops]
                append text ", after $guest_count $guest_clock flops and $latches lockup latch, $guest_target and 1 wanted"
                if {$guest_count != $guest_target || $latches != 1} { set order_fault "guests" }
            } elseif {$latches} {
                set order_fault "a lockup latch without guests"
            }
            result "scan clocks" [expr {[dict size $clocks] == 1 && [dict exists $clocks $wanted] && $order_fault eq ""}] \
                "$text[expr {$order_fault ne "" && $order_fault ne "guests" ? ", $order_fault" : ""}]"
        }
        result "scan ends" [expr {$end eq "scan_out\[$chain\]"}] "chain $chain ends at [expr {$end eq "" ? "no port" : $end}]"
    }

    # Check the chain ends
    set first_stages {}
    foreach key [dict keys $chained] {
        if {[llength $key] != 1 || [is_lockup $key]} continue
        set source [flop_source [$key findITerm D]]
        if {$source eq "" || [flop_clock $source] eq [flop_clock $key]} continue
        dict set first_stages $key 1
    }
    puts "check: [dict size $first_stages] synchronizer first stages on the chains"
    foreach chain [lsort -integer [dict keys $chains]] {
        lassign [lindex [dict get $chains $chain] 0 end] kind last
        if {$kind ne "flop"} continue
        result "scan ends" [expr {![dict exists $first_stages $last]}] \
            "chain $chain ends on [$last getName][expr {[dict exists $first_stages $last] ? ", a synchronizer's first stage" : ""}]"
    }

    # Check full scan
    #
    # The reset synchronizers are the only flops without scan. Each stage
    # is cleared from a reset pin, through buffers at most.
    set reset_pins [lookup $target reset_pins {}]
    set strays {}
    set synchronized {}
    foreach inst $unscanned {
        set pin ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK D}} continue
            set port [port_behind $iterm]
            if {$port in $reset_pins} { set pin $port }
        }
        if {$pin eq ""} {
            lappend strays [$inst getName]
        } else {
            dict incr synchronized $pin
        }
    }
    if {[llength $reset_pins]} {
        result "reset synchronizers" [expr {[dict size $synchronized] == [llength $reset_pins]}] \
            "stages without scan by reset pin: [expr {[dict size $synchronized] ? $synchronized : "none"}], [join $reset_pins {, }] wanted"
    }
    result "full scan" [expr {$flops_on_chains + [llength $unscanned] - [llength $strays] == [llength $flops] && ![llength $strays]}] \
        "$flops_on_chains of [llength $flops] flops on the chains, [llength $strays] others without scan[first_few $strays]"
}

# Report the verdict
if {[llength $misses]} {
    puts "check: FAIL, [llength $misses] of $items items missed: [join [lsort -unique $misses] {, }]"
    exit 1
}
puts "check: PASS, $items items"
