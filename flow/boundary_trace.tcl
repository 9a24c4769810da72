# Boundary registers of the top: where the lanes' outputs and the
# demodulator's ports meet registers
#
# Shared by the placement regions (flow/boundary_regions.tcl) and the
# floorplan check (flow/check_floorplan.tcl), so that both find the same
# registers.

# A register, the clock gates' latches among them: a lane's valid bit is
# also the enable of the gate of its capture registers
proc boundary_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock]}]
}

proc boundary_is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Registers that a net reaches through buffers and inverters, and through
# at most `gates` other cells
proc boundary_loads {net gates} {
    set found {}
    set frontier [list [list $net $gates]]
    set seen [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item current left
            if {[dict exists $seen [$current getId]]} continue
            dict set seen [$current getId] 1
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[boundary_is_register $inst]} {
                    lappend found $inst
                    continue
                }
                if {[boundary_is_buffer $inst]} {
                    set cost $left
                } elseif {$left > 0} {
                    set cost [expr {$left - 1}]
                } else {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [list [$out getNet] $cost] }
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $found]
}

# The register that drives a net through buffers and inverters
proc boundary_driver {net} {
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[boundary_is_register $driver]} { return $driver }
        if {![boundary_is_buffer $driver]} { return "" }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { return "" }
    }
    return ""
}

# The lanes, west to east
proc boundary_lanes {block} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rxsync_lane"} {
            lappend lanes [list [[$inst getBBox] xMin] $inst]
        }
    }
    if {[llength $lanes] != 4} { error "boundary: [llength $lanes] lanes" }
    return [lmap pair [lsort -integer -index 0 $lanes] { lindex $pair 1 }]
}

# A lane's output pins, each as x and y in um, name and the top's registers
# that it reaches through buffers and at most one gate (the valid bits are
# cleared in reset). Scan outputs are left out.
proc boundary_lane_pins {lane units} {
    set pins {}
    foreach iterm [$lane getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {[string match scan_out* $name]} continue
        set found [boundary_loads [$iterm getNet] 1]
        if {![llength $found]} { error "boundary: [$lane getName]/$name reaches no register of the top" }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { error "boundary: [$lane getName]/$name has no pin shape" }
        lappend pins [list [expr {$x / double($units)}] [expr {$y / double($units)}] $name $found]
    }
    return $pins
}

# The demodulator's ports, each as x and y in um, name and registers: the
# register that drives out_* or sb_*, and those that out_ready and
# sb_ready reach through at most two gates
proc boundary_port_pins {block units} {
    set pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match out_* $name] && ![string match sb_* $name]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} { error "boundary: port $name has no net" }
        if {[$bterm getIoType] eq "INPUT"} {
            set found [boundary_loads $net 2]
        } else {
            set found [boundary_driver $net]
        }
        if {![llength $found]} { error "boundary: port $name reaches no register" }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $name $found]
    }
    return $pins
}
