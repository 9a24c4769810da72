# Clock tree and repair

source [file join [file dirname [info script]] common.tcl]

load_stage_scenes place
read_constraints $sdc_func func
set_wires
set_barred_cells

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the SRAMs off their clock nets
#
# The tree builder puts SRAMs on a macro tree of their own, which clocks
# them far ahead of the flops around them. They are hung on the register
# tree once it stands.
#
# Each SRAM's clock passes its own clock gate (rxsync specification,
# Release 1.5: power recovery at 1.1 GHz). The gate is taken off the tree
# with its SRAM, so that the tree builder does not balance it as a leaf,
# and both are hung on the register tree together below.
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set srams {}
foreach inst [macro_instances] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set gate [net_driver_inst $net]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
        if {[llength [$net getITerms]] != 2} {
            error "cts: the clock gate [$gate getName] of [$inst getName] drives more than its SRAM"
        }
        set gate_clock [$gate findITerm CLK]
        set root_name [[$gate_clock getNet] getName]
        $gate_clock disconnect
        lappend srams [list $inst $root_name $gate]
    } else {
        lappend srams [list $inst [$net getName] ""]
    }
    $iterm disconnect
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree, [llength [lsearch -all -index 2 -not $srams {}]] with their clock gates"

# Open the demodulator's regions to the tree, and set the clock gates of
# the port registers beside them
#
# The legalizer keeps every cell outside a region's group out of the
# region, so the tree's buffers and the gates of the port registers stood
# outside the rows that the registers fill, and one group of seven out_data
# registers was clocked through a gate 49 um away and a buffer beside it,
# 40 ps behind the other port registers, over the port skew that sign-off
# allows (run 51). The regions have placed the registers by now, and the
# later stages move them only to legalize. Each gate whose every register
# is a port register goes to their centroid.
if {[info exists boundary_registers] && $boundary_registers} {
    set opened 0
    foreach region [$block getRegions] {
        if {![regexp {^demodulator[0-9]+$} [$region getName]]} continue
        foreach group [$region getGroups] { odb::dbGroup_destroy $group }
        odb::dbRegion_destroy $region
        incr opened
    }
    puts "cts: $opened regions of the demodulator ports opened"

    source [file join [file dirname [info script]] boundary_trace.tcl]
    set port_registers [dict create]
    foreach pin [boundary_port_pins $block $units] {
        foreach register [lindex $pin 3] { dict set port_registers [$register getName] 1 }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} continue
        set sinks {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend sinks [$iterm getInst]
        }
        if {![llength $sinks]} continue
        set all_ports 1
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            if {![dict exists $port_registers [$sink getName]]} { set all_ports 0; break }
            lassign [$sink getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        if {!$all_ports} continue
        lassign [$inst getLocation] old_x old_y
        set new_x [expr {$sum_x / [llength $sinks]}]
        set new_y [expr {$sum_y / [llength $sinks]}]
        $inst setLocation $new_x $new_y
        incr moved
        puts [format "cts: %s beside its %d port registers, moved %.1f um" [$inst getName] [llength $sinks] \
            [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($units)}]]
    }
    puts "cts: $moved clock gates of port registers set beside them"
    detailed_placement
}

# Build the trees of every clock
#
# The tree builder takes a hardened block's clock pin with the tree delay
# that its timing view gives, so the top's flops are balanced against the
# lanes' own registers.
clock_tree_synthesis -buf_list [cell_list clock.txt] -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -apply_ndr none
report_cts

# Collect the leaf nets of a tree: nets that reach register clock pins
# through buffers alone, with the number of inversions on the way
proc tree_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set name [$master getName]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $name]} {
                incr registers
            } elseif {[regexp {^(BUF|CKINV|INV)} $name]} {
                set output [$inst findITerm Y]
                if {[$output getNet] eq "NULL"} continue
                lappend queue [list [$output getNet] [expr {$inversions + [string match *INV* $name]}]]
            }
        }
        if {$registers} { lappend leaves [list $net $inversions $registers] }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Hang each SRAM on the register tree
#
# An SRAM's clock pin sits at its top corner, a whole SRAM height above the
# nearest row, so its own clock buffer stands at the mouth of the pin
# channel under it and drives that wire and the 25 fF pin alone. The
# buffer and the wire take about two tree levels, so the buffer is fed from
# the net two levels above the nearest leaf that drives flops without
# inversion. The SRAM then sees about the flops' insertion delay. A gated
# SRAM's clock gate stands beside that buffer and takes the feed, one more
# level up, so that gate, buffer and wire again take the place of the
# levels that they skip.
foreach entry $srams {
    lassign $entry inst root_name gate
    set leaves {}
    foreach leaf [tree_leaves [$block findNet $root_name]] {
        lassign $leaf net inversions
        if {$inversions % 2} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set leaf_inst [$driver getInst]
        if {![regexp {^BUF} [[$leaf_inst getMaster] getName]]} continue
        lappend leaves $leaf_inst
    }
    if {![llength $leaves]} { error "cts: no register leaf on $root_name for [$inst getName]" }

    set pin_box [[$inst findITerm clk] getBBox]
    set mouth_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set mouth_y [expr {[[$inst getBBox] yMin] - $units}]
    set best ""
    foreach leaf_inst $leaves {
        lassign [$leaf_inst getLocation] x y
        set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set levels [expr {$gate eq "" ? 1 : 2}]
    for {set level 0} {$level < $levels} {incr level} {
        set parent [driver_of $feed]
        if {$parent eq "" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]} break
        set feed [[[$parent getInst] findITerm A] getNet]
    }
    if {$gate eq ""} {
        [$inst findITerm clk] connect $feed
    } else {
        [$gate findITerm CLK] connect $feed
        [$inst findITerm clk] connect [[$gate findITerm GCLK] getNet]
        $gate setLocation $mouth_x [expr {$mouth_y - 2 * [[$gate getMaster] getHeight]}]
        $gate setPlacementStatus PLACED
    }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [$inst getName]/clk] \
        -buffer_name sram_clkbuf -net_name sram_clk \
        -location [list [expr {double($mouth_x) / $units}] [expr {double($mouth_y) / $units}]]
    puts [format "cts: %s fed from %s%s, beside %s, %.1f um from the channel mouth" [$inst getName] \
        [$feed getName] [expr {$gate eq "" ? "" : " through [$gate getName]"}] [$best getName] \
        [expr {double($best_distance) / $units}]]
}
detailed_placement

# Read the constraints of both modes on the built tree, so that port
# budgets count from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Repair setup, then hold, in both modes at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
# Pad only the ends below the margin. Without -hold_missed_only the repair
# also pads ends that just meet it, and the scan shift paths, hundreds of
# them a few ps above the margin, took over 700 buffers in one pass. Keep
# the setup margin too, or pads on an SRAM address path eat its setup.
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# Stop on a Vt mix beyond the limit
set figures [stage_figures]
set fast_limit [lindex [cell_list vt.txt] end]
if {[dict get $figures slvt_pct] > 100 * $fast_limit} {
    error "cts: SLVT is [dict get $figures slvt_pct]% of the cells, over [expr {100 * $fast_limit}]%"
}

save_stage cts
