# Floorplan and scan check

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set layout $::env(CHECK_LAYOUT)
set netlist $::env(CHECK_NETLIST)
set stitched [expr {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED) eq "1"}]
source $flow_dir/$level.tcl

# Set the targets of each level
#
# The targets are those of the rxsync specification (Floorplan, Scan). The
# lane's pin groups run west to east in the order of the rxsync interface
# (Lane ports), and inside a group the bits run from 0 upward.
set targets {
    rxsync_lane {
        start_utilization 0.53
        utilization_margin 0.01
        aspect {0.9 1.1}
        srams 5
        routing_levels {1 5}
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

# Read the layout
puts "check: $level from $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    source $::env(FLOW_TECH)/kit.tcl
    read_lef $tech_lef
    foreach flavour {L SL} { read_lef $cell_lef($flavour) }
    foreach macro [array names macro_lef] { read_lef $macro_lef($macro) }
    read_def $layout
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL"} { error "check: $layout holds no design" }
set units [$tech getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::units} }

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
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Sort the instances
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set srams {}
set logic_area 0.0
set physical_area 0.0
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend srams $inst
    } elseif {[$master getType] in $physical_types} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
        incr logic_count
    }
}
set sram_area 0.0
foreach inst $srams {
    set master [$inst getMaster]
    set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "check: %d logic cells, %d SRAMs, core %.1f um2" $logic_count [llength $srams] $core_area]

# Measure the starting utilization
set channel [open $netlist]
set netlist_area 0.0
set netlist_cells 0
set netlist_srams 0
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master_name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "check: $netlist instantiates $master_name, which no view defines" }
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { incr netlist_srams } else { incr netlist_cells }
}
close $channel
if {$netlist_cells == 0} { error "check: no cells read from $netlist" }
set start_utilization [expr {$netlist_area / $core_area}]
set placed_utilization [expr {($logic_area + $sram_area) / $core_area}]
set goal [dict get $target start_utilization]
set margin [dict get $target utilization_margin]
puts [format "check: netlist %d cells and %d SRAMs, %.1f um2" $netlist_cells $netlist_srams $netlist_area]
puts [format "check: placed utilization %.1f%%, %.1f%% with taps (not held)" \
    [expr {100 * $placed_utilization}] [expr {100 * ($logic_area + $sram_area + $physical_area) / $core_area}]]
result "starting utilization" [expr {abs($start_utilization - $goal) <= $margin + 1e-9}] \
    [format "%.1f%% against %.0f%% +- %.0f" [expr {100 * $start_utilization}] [expr {100 * $goal}] [expr {100 * $margin}]]
result "utilization setting" [expr {abs($utilization - $goal) < 1e-6}] "utilization $utilization"

# Check the outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_height / $die_width}]
lassign [dict get $target aspect] aspect_low aspect_high
result "outline" [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "die %.3f x %.3f um, height over width %.3f, allowed %.2f to %.2f" \
        $die_width $die_height $aspect $aspect_low $aspect_high]

# Check the SRAM row order
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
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
    set inside [expr {[$box xMin] >= $core_x0 && [$box yMin] >= $core_y0 && \
        [$box xMax] <= $core_x1 && [$box yMax] <= $core_y1}]
    result "SRAM inside core" $inside [format "%s at %.3f %.3f to %.3f %.3f" $name \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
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
set keepouts {}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    set halo [expr {round($sram_halo * $units)}]
    lappend keepouts [list "halo of $name" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
    }
    if {$west && $east} {
        result "pin channel" 0 "$name has pins on both sides"
        continue
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$west} {
        set edge [$box xMin]
        set facing $core_x0
        foreach other $srams {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
            if {[$other_box xMax] <= $edge} { set facing [expr {max($facing, [$other_box xMax])}] }
        }
        lappend keepouts [list "pin channel of $name" $facing $y0 $edge $y1]
    } else {
        set edge [$box xMax]
        set facing $core_x1
        foreach other $srams {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
            if {[$other_box xMin] >= $edge} { set facing [expr {min($facing, [$other_box xMin])}] }
        }
        lappend keepouts [list "pin channel of $name" $edge $y0 $facing $y1]
    }
    set width [microns [expr {abs($facing - $edge)}]]
    result "pin channel" [expr {abs($width - $sram_channel) <= $site_width + 1e-6}] \
        [format "%s pins face %s, channel %.3f um, set %.3f" $name [expr {$west ? "west" : "east"}] $width $sram_channel]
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
    result "keep-out" [expr {![llength $found]}] \
        "$what holds [llength $found] standard cells[expr {[llength $found] ? ": [join [lrange $found 0 4] {, }]" : ""}]"
}

# Check the pin sides and layer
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

set group_of {}
foreach side {south north} {
    foreach group [dict get $target $side] { dict set group_of $group $side }
}
set on_edge {south {} north {}}
set side_misses {}
set layer_misses {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    regexp {^([^\[]+)} $name -> group
    if {![dict exists $group_of $group]} {
        result "pin side" 0 "$name belongs to no pin group of $level"
        continue
    }
    set side [dict get $group_of $group]
    lassign [pin_edge $bterm] edges layers centre
    if {$edges ne $side} {
        lappend side_misses "$name on [expr {[llength $edges] ? [join $edges +] : "no"}] edge, $side wanted"
    } else {
        dict lappend on_edge $side [list [lindex $centre 0] $name]
    }
    if {$layers ne $pin_layer} { lappend layer_misses "$name on [join $layers +]" }
}
result "pin side" [expr {![llength $side_misses]}] \
    "$signal_pins signal pins, [llength $side_misses] on the wrong edge[expr {[llength $side_misses] ? ": [join [lrange $side_misses 0 4] {; }]" : ""}]"
result "pin layer" [expr {![llength $layer_misses]}] \
    "[llength $layer_misses] pins off $pin_layer[expr {[llength $layer_misses] ? ": [join [lrange $layer_misses 0 4] {; }]" : ""}]"

# Check the pin order
proc edge_order {groups} {
    set order {}
    foreach group $groups {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $group} {
                lappend bits [list -1 $name]
            } elseif {[string first "$group\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        foreach pair [lsort -integer -index 0 $bits] { lappend order [lindex $pair 1] }
    }
    return $order
}

foreach side {south north} {
    set actual [lmap pair [lsort -integer -index 0 [dict get $on_edge $side]] { lindex $pair 1 }]
    set wanted [lmap name [edge_order [dict get $target $side]] { if {$name ni $actual} continue; set name }]
    set first_difference -1
    for {set index 0} {$index < [llength $wanted]} {incr index} {
        if {[lindex $actual $index] ne [lindex $wanted $index]} { set first_difference $index; break }
    }
    if {$first_difference < 0} {
        result "pin order" 1 "[llength $actual] pins on the $side edge in interface order, west to east"
    } else {
        result "pin order" 0 "$side edge position $first_difference holds [lindex $actual $first_difference],\
            [lindex $wanted $first_difference] wanted"
    }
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
foreach {what range} [list signal_layers $signal_layers clock_layers $clock_layers pin_layer $pin_layer] {
    set levels [layer_range $range]
    result "routing layers" [expr {[tcl::mathfunc::min {*}$levels] >= $lowest && [tcl::mathfunc::max {*}$levels] <= $highest}] \
        "$what $range, allowed M$lowest to M$highest"
}

# Find the highest drawn layer
set used 0
set used_by ""
foreach net [$block getNets] {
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
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $used} { set used [$layer getRoutingLevel]; set used_by [$bterm getName] }
        }
    }
}
result "routing layers" [expr {$used <= $highest}] "special wires and pins reach M$used ($used_by)"

# Trace the scan chains
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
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

# Follow a net to the next link
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] && [llength $seen] < 64} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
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
                lappend trace_misses "chain $chain forks or stops after [llength $members] flops ([llength $loads] loads)"
            }
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} { set end [$object getName]; break }
        if {[dict exists $chained $object]} {
            lappend trace_misses "chain $chain meets [$object getName] a second time"
            break
        }
        dict set chained $object $chain
        lappend members $object
        set loads {}
        foreach iterm [$object getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$iterm getNet]]
            }
        }
    }
    if {[llength $members]} { dict set chains $chain [list $members $end] }
}

set scan_flops 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
    incr flops
    if {[is_scan_flop $inst]} { incr scan_flops }
}
puts "check: $flops flops, $scan_flops of them scan flops, [dict size $chained] on chains"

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

    # Count the chains by clock
    set wanted_clock {}
    set per_clock {}
    foreach entry $scan_chains {
        lassign $entry clock chain
        dict set wanted_clock $chain $clock
        dict incr per_clock $clock
    }
    result "scan chains" [expr {[dict size $chains] == [llength $scan_chains]}] \
        "[dict size $chains] chains traced, [llength $scan_chains] set"
    result "scan chain setting" [expr {[lsort -stride 2 $per_clock] eq [lsort -stride 2 [dict get $target chains_per_clock]]}] \
        "scan_chains sets $per_clock, target [dict get $target chains_per_clock]"

    # Check one clock a chain
    dict for {chain entry} $chains {
        lassign $entry members end
        set clocks {}
        foreach inst $members { dict incr clocks [flop_clock $inst] }
        set wanted [lookup $wanted_clock $chain none]
        result "scan clocks" [expr {[dict size $clocks] == 1 && [dict exists $clocks $wanted]}] \
            "chain $chain, [llength $members] flops to $end, clocks [join [dict keys $clocks] {, }], set $wanted"
        result "scan ends" [expr {$end eq "scan_out\[$chain\]"}] "chain $chain ends at [expr {$end eq "" ? "no port" : $end}]"
    }

    # Check the chain ends
    set first_stages {}
    foreach inst [dict keys $chained] {
        set source [flop_source [$inst findITerm D]]
        if {$source eq "" || [flop_clock $source] eq [flop_clock $inst]} continue
        dict set first_stages $inst 1
    }
    puts "check: [dict size $first_stages] synchronizer first stages on the chains"
    dict for {chain entry} $chains {
        set last [lindex $entry 0 end]
        result "scan ends" [expr {![dict exists $first_stages $last]}] \
            "chain $chain ends on [$last getName][expr {[dict exists $first_stages $last] ? ", a synchronizer's first stage" : ""}]"
    }

    # Check full scan
    result "full scan" [expr {[dict size $chained] == $flops}] "[dict size $chained] of $flops flops on the chains"
}

# Report the verdict
if {[llength $misses]} {
    puts "check: FAIL, [llength $misses] of $items items missed: [join [lsort -unique $misses] {, }]"
    exit 1
}
puts "check: PASS, $items items"
