# Spare cell check

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set tech_dir $::env(FLOW_TECH)
set layout $::env(CHECK_LAYOUT)
set record_file $::env(CHECK_RECORD)
set blocks {}
source $tech_dir/kit.tcl
source $flow_dir/$level.tcl

set misses 0
proc result {item ok text} {
    if {$ok} {
        puts "check_spares: PASS  $item: $text"
    } else {
        puts "check_spares: MISS  $item: $text"
        incr ::misses
    }
}

# Read the layout
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach flavour {L SL} { read_lef $cell_lef($flavour) }
    foreach macro [array names macro_lef] { read_lef $macro_lef($macro) }
    foreach block $blocks { read_lef [file join [file dirname [file dirname $layout]] $block views $block.lef] }
    read_def $layout
}
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts "check_spares: $level, layout $layout, spare record $record_file"

# Read the cluster mix and the spare stage's record
set mix {}
set channel [open $flow_dir/cells/spare.txt]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line kind master tie
    dict set mix $kind [list $master $tie]
}
close $channel

set placed {}
set channel [open $record_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 6} { error "check_spares: unreadable line in $record_file: $line" }
    lassign $line cluster kind master x y orient
    dict set placed $cluster $kind [list $master $x $y $orient]
}
close $channel
if {![dict size $placed]} { error "check_spares: no cluster in $record_file" }

# Read the spares that a change uses, one "cluster cell master" a line
set used {}
set used_file [expr {[info exists ::env(CHECK_USED)] ? $::env(CHECK_USED) : ""}]
if {$used_file ne ""} {
    set channel [open $used_file]
    set number 0
    set used_names {}
    foreach line [split [read $channel] \n] {
        incr number
        set text [string trim [lindex [split $line #] 0]]
        if {$text eq ""} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $text -> cluster kind master]} {
            error "check_spares: unreadable line $number in $used_file: $line"
        }
        if {![dict exists $placed $cluster $kind]} {
            error "check_spares: line $number of $used_file names $cluster $kind, which the spare record does not hold"
        }
        if {[dict exists $used $cluster $kind]} { error "check_spares: line $number of $used_file names $cluster $kind again" }
        set recorded [lindex [dict get $placed $cluster $kind] 0]
        if {$master ne $recorded} {
            error "check_spares: line $number of $used_file gives $cluster $kind as $master, the spare record as $recorded"
        }
        if {![dict exists $mix $kind] || [lindex [dict get $mix $kind] 1] eq "tie" || [string match SDFH* $recorded]} {
            error "check_spares: line $number of $used_file names $cluster $kind, but only gates and the hold buffer are judged in use"
        }
        dict set used $cluster $kind $master
        lappend used_names "$cluster $kind"
    }
    close $channel
    if {![llength $used_names]} { error "check_spares: no spare in $used_file" }
    puts "check_spares: in use by the change, from $used_file: [join $used_names {, }]"
}

# Kinds of the mix, the cell names without their number
set kinds [lsort -unique [lmap kind [dict keys $mix] { regsub {_\d+$} $kind {} }]]

# Driver of a net: an output pin or an input port
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return ""
}

# Tie net of any spare cluster
proc is_spare_tie {net} {
    if {[regexp {^spare_.*_(high|low)$} [$net getName]]} { return 1 }
    set driver [driver_of $net]
    expr {[lindex $driver 0] eq "pin" && [regexp {^spare_.*_tie_(hi|lo)$} [[[lindex $driver 1] getInst] getName]]}
}

# Loads on a net besides the given pin
proc net_loads {net iterm} {
    set loads 0
    foreach other [$net getITerms] {
        if {$other ne $iterm && ![$other isOutputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    return $loads
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}
}

# Input port behind a pin, through buffers and inverters
proc port_behind {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        lassign $driver kind object
        if {$kind eq "port"} { return [$object getName] }
        set inst [$object getInst]
        if {![is_repeater $inst]} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}

# Next link of a scan chain: the SI pins and scan outputs that a net
# reaches through buffers and inverters
proc scan_reach {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
            lappend found [list pin $iterm]
        } elseif {[is_repeater $inst]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[scan_reach [$output getNet]] }
        }
    }
    return $found
}

# Follow a chain from a flop to its scan_out port
proc chain_end {inst} {
    for {set steps 0} {$steps < 100000} {incr steps} {
        set output [$inst findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
        set links [scan_reach [$output getNet]]
        if {[llength $links] != 1} { return "" }
        lassign [lindex $links 0] kind object
        if {$kind eq "port"} { return $object }
        set inst [$object getInst]
        if {[[$inst getMaster] isBlock]} { return "" }
    }
    return ""
}

# Follow a chain back from an SI pin to its scan_in port
proc chain_start {iterm} {
    for {set steps 0} {$steps < 100000} {incr steps} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        lassign $driver kind object
        if {$kind eq "port"} { return [$object getName] }
        set inst [$object getInst]
        if {[is_repeater $inst]} {
            set iterm [$inst findITerm A]
        } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
            set iterm [$inst findITerm SI]
        } else {
            return ""
        }
    }
    return ""
}

# Chains of the core clock at this level
set core_chains {}
foreach entry $scan_chains {
    lassign $entry clock chain
    if {$clock eq "clk_core"} { lappend core_chains $chain }
}

# Check each cluster: masters, places, ties and pins
set centres {}
set complete {}
set hold_places {}
set spare_cells 0
set spare_area 0.0
dict for {cluster cells} $placed {
    set cluster_misses {}
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    if {[lsort [dict keys $cells]] ne [lsort [dict keys $mix]]} {
        lappend cluster_misses "the stage gave [lsort [dict keys $cells]]"
    }
    set tie_net {}
    foreach kind {tie_hi tie_lo} tie {high low} pin {H L} {
        set inst [$block findInst "spare_${cluster}_$kind"]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { lappend cluster_misses "$kind drives no net"; continue }
        dict set tie_net $tie $net
    }
    dict for {kind entry} $mix {
        lassign $entry master tie
        set name "spare_${cluster}_$kind"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend cluster_misses "$name is missing"; continue }
        incr found
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        set spare_area [expr {$spare_area + double([$box dx]) * [$box dy] / $units / $units}]
        incr spare_cells

        # Master and place as the spare stage left them
        lassign [$inst getLocation] location_x location_y
        set actual [list [[$inst getMaster] getName] [format %.3f [expr {double($location_x) / $units}]] \
            [format %.3f [expr {double($location_y) / $units}]] [$inst getOrient]]
        if {[dict exists $cells $kind]} {
            lassign [dict get $cells $kind] want_master want_x want_y want_orient
            set wanted [list $want_master [format %.3f $want_x] [format %.3f $want_y] $want_orient]
            if {$actual ne $wanted} { lappend cluster_misses "$name is $actual, the stage gave $wanted" }
        }
        if {[lindex $actual 0] ne $master} { lappend cluster_misses "$name is [lindex $actual 0], the mix has $master" }
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend cluster_misses "$name is [$inst getPlacementStatus], not fixed"
        }

        if {$tie eq "tie"} continue
        set tied [expr {[dict exists $tie_net $tie] ? [dict get $tie_net $tie] : ""}]
        if {[string match SDFH* $master]} {
            # Flop: D tied, CLK on the core clock, SE on scan_en, in a core chain
            if {[[$inst findITerm D] getNet] ne $tied || $tied eq ""} { lappend cluster_misses "$name/D is not on the cluster's $tie tie" }
            set clock [port_behind [$inst findITerm CLK]]
            if {$clock ne "clk_core"} { lappend cluster_misses "$name/CLK comes from '$clock', not clk_core" }
            set enable [port_behind [$inst findITerm SE]]
            if {$enable ne "scan_en"} { lappend cluster_misses "$name/SE comes from '$enable', not scan_en" }
            set start [chain_start [$inst findITerm SI]]
            set end [chain_end $inst]
            if {![regexp {^scan_in\[(\d+)\]$} $start -> first] || ![regexp {^scan_out\[(\d+)\]$} $end -> last] || $first != $last} {
                lappend cluster_misses "$name is not on a whole chain (from '$start' to '$end')"
            } elseif {$first ni $core_chains} {
                lappend cluster_misses "$name is on chain $first, not a core clock chain"
            }
        } elseif {[dict exists $used $cluster $kind]} {
            # Gate in use: every input on a driven logic net, the output loaded
            set cell_misses {}
            set still_tied 1
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set pin "$name/[$mterm getName]"
                set net [$iterm getNet]
                if {[$mterm getIoType] eq "INPUT"} {
                    if {$net ne $tied || $tied eq ""} { set still_tied 0 }
                    if {$net eq "NULL"} {
                        lappend cell_misses "$pin is open"
                    } elseif {[is_spare_tie $net]} {
                        lappend cell_misses "$pin is still on the tie net [$net getName]"
                    } elseif {[driver_of $net] eq ""} {
                        lappend cell_misses "$pin is on [$net getName], which nothing drives"
                    }
                } elseif {$net eq "NULL" || ![net_loads $net $iterm]} {
                    lappend cell_misses "$pin drives no load"
                } else {
                    set still_tied 0
                    set drivers 0
                    foreach other [$net getITerms] {
                        if {$other ne $iterm && [$other isOutputSignal]} { incr drivers }
                    }
                    foreach bterm [$net getBTerms] {
                        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
                    }
                    if {$drivers} { lappend cell_misses "$pin is not the only driver of [$net getName]" }
                }
            }
            if {$still_tied} {
                set cluster_misses [linsert $cluster_misses 0 "$name is on the used list but still tied and open"]
            } else {
                lappend cluster_misses {*}$cell_misses
            }
        } else {
            # Gate: every input on its tie, every output open
            set cell_misses {}
            set wiring {}
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set net [$iterm getNet]
                if {[$mterm getIoType] eq "INPUT"} {
                    if {$net ne $tied || $tied eq ""} { lappend cell_misses "$name/[$mterm getName] is not on the cluster's $tie tie" }
                    if {$net ne "NULL" && ![is_spare_tie $net]} { lappend wiring "[$mterm getName] on [$net getName]" }
                } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    lappend cell_misses "$name/[$mterm getName] is not open"
                    lappend wiring "[$mterm getName] drives [$net getName]"
                }
            }

            # Name a spare that a change wired up without listing it
            if {[llength $wiring]} {
                set cluster_misses [linsert $cluster_misses 0 "$name is wired as logic ([join $wiring {, }]) but not on the used list"]
            } else {
                lappend cluster_misses {*}$cell_misses
            }
        }
    }

    # A tie net carries its own cluster's pins alone
    dict for {tie net} $tie_net {
        foreach iterm [$net getITerms] {
            if {![string match "spare_${cluster}_*" [[$iterm getInst] getName]]} {
                lappend cluster_misses "tie net [$net getName] reaches [[$iterm getInst] getName]"
            }
        }
        if {[llength [$net getBTerms]]} { lappend cluster_misses "tie net [$net getName] reaches a port" }
    }

    if {$found} { dict set centres $cluster [list [expr {$sum_x / $found}] [expr {$sum_y / $found}]] }

    # Count a cluster complete while it keeps an unused cell of every kind
    set given [expr {[dict exists $used $cluster] ? [dict keys [dict get $used $cluster]] : {}}]
    set spent {}
    foreach kind $kinds {
        set left 0
        foreach cell [dict keys $mix] {
            if {[regsub {_\d+$} $cell {}] eq $kind && $cell ni $given} { incr left }
        }
        if {!$left} { lappend spent $kind }
    }
    if {![llength $cluster_misses] && ![llength $spent]} {
        lappend complete $cluster
    }

    # Keep the place of each unused hold buffer in a sound cluster
    set hold [$block findInst "spare_${cluster}_hold"]
    if {![llength $cluster_misses] && $hold ne "NULL" && "hold" ni $given} {
        set box [$hold getBBox]
        lappend hold_places [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[llength $cluster_misses]} {
        set text [join [lrange $cluster_misses 0 4] {; }]
    } elseif {[llength $given]} {
        set text "[dict size $mix] cells and places as the stage gave them, [llength $given] in use as logic ([join $given {, }]), the rest tied and open, "
        append text [expr {[llength $spent] ? "no longer complete (no unused [join $spent {, }])" : "still complete with an unused cell of every kind"}]
    } else {
        set text "[dict size $mix] cells, ties, pins and places as the stage gave them"
    }
    result "cluster $cluster" [expr {![llength $cluster_misses]}] $text
}

# Spare cells that no record names
set spare_names {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict set spare_names [$inst getName] 1 }
}
dict for {cluster cells} $placed {
    dict for {kind entry} $cells { dict unset spare_names "spare_${cluster}_$kind" }
}
set strays [dict keys $spare_names]
result "spare names" [expr {![llength $strays]}] "[llength $strays] spare cells outside the record[expr {[llength $strays] ? ": [lrange $strays 0 4]" : ""}]"

# Distance from every logic cell to the nearest complete cluster
#
# Buffers, inverters and delay cells outside every spare region carry wires
# across the empty band and are counted apart: a change takes its spare at
# the logic at either end of such a wire. Every other cell is judged
# wherever it lies.
set reach [expr {$spare_reach * $units}]
set region_boxes {}
foreach region $spare_regions {
    lassign [lindex $region 3] x0 y0 x1 y1
    lappend region_boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {$value * $units} }]
}
set hold_used 0
dict for {cluster cells} $used {
    if {[dict exists $cells hold]} { set hold_used 1 }
}
set hold_worst 0
set hold_worst_cell ""
set hold_far 0
set repeaters_apart {}
set worst_apart 0
set far_apart 0
set worst 0
set worst_cell ""
set far 0
set logic 0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr logic
    set box [$inst getBBox]
    set logic_area [expr {$logic_area + double([$box dx]) * [$box dy] / $units / $units}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set apart 0
    if {[is_repeater $inst]} {
        set inside 0
        foreach region $region_boxes {
            lassign $region x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
        }
        if {!$inside} {
            lappend repeaters_apart [$inst getName]
            set apart 1
        }
    }
    set nearest ""
    foreach cluster $complete {
        lassign [dict get $centres $cluster] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} { set nearest Inf }
    if {$apart} {
        if {$nearest > $worst_apart} { set worst_apart $nearest }
        if {$nearest > $reach} { incr far_apart }
        continue
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }

    # Measure the reach of unused hold buffers alone once a change takes one
    if {$hold_used} {
        set nearest_hold Inf
        foreach place $hold_places {
            lassign $place hx hy
            set distance [expr {hypot($x - $hx, $y - $hy)}]
            if {$distance < $nearest_hold} { set nearest_hold $distance }
        }
        if {$nearest_hold > $hold_worst} {
            set hold_worst $nearest_hold
            set hold_worst_cell [$inst getName]
        }
        if {$nearest_hold > $reach} { incr hold_far }
    }
    if {$nearest > $reach} {
        incr far
        if {$far <= 5} {
            puts [format "check_spares: far   %s (%s) at %.1f %.1f um, %.1f um from a cluster" [$inst getName] \
                [$master getName] [expr {$x / $units}] [expr {$y / $units}] [expr {$nearest / $units}]]
        }
    }
}
if {!$logic} { error "check_spares: no logic cell in $layout" }
puts [format "check_spares: ----  reach: %d buffers, inverters and delay cells outside the spare regions, not judged, %d farther than the reach, farthest %.1f um%s" \
    [llength $repeaters_apart] $far_apart [expr {$worst_apart eq "Inf" ? -1 : $worst_apart / $units}] [expr {[llength $repeaters_apart] ? " ([join [lrange $repeaters_apart 0 7] {, }][expr {[llength $repeaters_apart] > 8 ? ", ..." : ""}])" : ""}]]
result "reach" [expr {$far == 0}] [format "%d of %d judged logic cells farther than %.1f um from a complete cluster, farthest %s at %.1f um" \
    $far [expr {$logic - [llength $repeaters_apart]}] $spare_reach $worst_cell [expr {$worst eq "Inf" ? -1 : $worst / $units}]]
if {$hold_used} {
    puts [format "check_spares: ----  hold reach: %d unused hold buffers, %d of %d judged logic cells farther than %.1f um from one, farthest %s at %.1f um" \
        [llength $hold_places] $hold_far [expr {$logic - [llength $repeaters_apart]}] $spare_reach $hold_worst_cell \
        [expr {$hold_worst eq "Inf" ? -1 : $hold_worst / $units}]]
}

puts [format "check_spares: %d clusters, %d complete, %d spare cells (%.2f%% of %d cells), %.1f um2 (%.2f%% of the cell area)" \
    [dict size $placed] [llength $complete] $spare_cells [expr {100.0 * $spare_cells / ($logic + $spare_cells)}] \
    [expr {$logic + $spare_cells}] $spare_area [expr {100.0 * $spare_area / ($logic_area + $spare_area)}]]
if {$misses} {
    puts "check_spares: FAIL, $misses misses"
    exit 1
}
puts "check_spares: PASS"
