# Scan chain stitch and scan enable tree

source [file join [file dirname [info script]] common.tcl]

load_stage global_place
read_constraints $sdc_func
set_wires

set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Scan flops by their pins, since repair may have resized them to any drive
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net of a port, made if the port drives nothing yet
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Instance behind a pin, through buffers and inverters
proc driver_through_buffers {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
        set iterm [$inst findITerm A]
    }
    return ""
}

# Collect the flops of each clock from the timer
#
# A guest clock has no chain of its own. Its flops lead the named chain,
# behind a lockup latch on the guest clock.
set guests {}
if {[info exists scan_guests]} {
    foreach entry $scan_guests { dict set guests [lindex $entry 0] [lindex $entry 1] }
}
set domain {}
set flops_of {}
foreach clock [lsort -unique [concat [lmap chain $scan_chains { lindex $chain 0 }] [dict keys $guests]]] {
    set found {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {$inst eq "NULL" || ![is_scan_flop $inst]} continue
        lappend found $inst
        dict set domain [$inst getName] $clock
    }
    dict set flops_of $clock $found
    puts "scan: $clock clocks [llength $found] scan flops"
}
set all_scan {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { lappend all_scan $inst }
}
if {[dict size $domain] != [llength $all_scan]} {
    error "scan: [llength $all_scan] scan flops, [dict size $domain] of them on a chain clock"
}

# Find the synchronizers
#
# A first stage loads a flop of the other clock straight (through buffers or
# inverters only) and drives one flop, its second stage, which follows it
# directly in the chain, so
# that the first stage never drives anything but the second, and no chain
# ends on a first stage.
set second_of {}
foreach inst $all_scan {
    set source [driver_through_buffers [$inst findITerm D]]
    if {$source eq "" || ![dict exists $domain [$source getName]]} continue
    if {[dict get $domain [$source getName]] eq [dict get $domain [$inst getName]]} continue
    set next ""
    foreach candidate $all_scan {
        if {[driver_through_buffers [$candidate findITerm D]] eq $inst} { lappend next $candidate }
    }
    # Held data of a qualified crossing reads the other clock too, but feeds logic, not one flop
    if {[llength $next] != 1} continue
    dict set second_of [$inst getName] [lindex $next 0]
}
puts "scan: [dict size $second_of] synchronizer first stages"

# Order the flops by location, in columns walked down and up in turn,
# each second stage right behind its first
proc snake_order {insts column_width} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set column [expr {$x / $column_width}]
        set key [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set column_width [expr {10 * $units}]
set seconds [dict values $second_of]
set order_of {}
foreach clock [dict keys $flops_of] {
    set order {}
    foreach inst [snake_order [dict get $flops_of $clock] $column_width] {
        if {$inst in $seconds} continue
        lappend order $inst
        if {[dict exists $second_of [$inst getName]]} { lappend order [dict get $second_of [$inst getName]] }
    }
    dict set order_of $clock $order
}

# Cut each clock's order into equal chains, never between the stages of a
# synchronizer
set members_of {}
set clock_of {}
foreach clock [dict keys $order_of] {
    if {[dict exists $guests $clock]} continue
    set chains {}
    foreach entry $scan_chains {
        lassign $entry chain_clock chain
        if {$chain_clock eq $clock} { lappend chains $chain }
    }
    set order [dict get $order_of $clock]
    set length [llength $order]
    set start 0
    for {set position 0} {$position < [llength $chains]} {incr position} {
        set stop [expr {($position + 1) * $length / [llength $chains]}]
        while {$stop < $length && [dict exists $second_of [[lindex $order [expr {$stop - 1}]] getName]]} { incr stop }
        dict set members_of [lindex $chains $position] [lrange $order $start [expr {$stop - 1}]]
        dict set clock_of [lindex $chains $position] $clock
        set start $stop
    }
}

# Link scan_in, each QN to the next SI, the last QN to scan_out
proc output_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

proc link_serial {previous members} {
    foreach inst $members {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $previous
        set previous [output_net $inst]
    }
    return $previous
}

set chain_total 0
foreach chain [lsort -integer [dict keys $members_of]] {
    set members [dict get $members_of $chain]
    set previous [port_net "scan_in\[$chain\]"]
    set guest_count 0
    foreach {guest guest_chain} $guests {
        if {$guest_chain != $chain} continue
        set guest_members [dict get $order_of $guest]
        set previous [link_serial $previous $guest_members]
        incr guest_count [llength $guest_members]

        # A latch open while the guest clock is low holds the last guest
        # bit for half a cycle, so the next clock's flop takes it safely.
        set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$chain"]
        [$latch findITerm CLK] connect [[[lindex $guest_members end] findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}[centre [lindex $members 0]]
        $latch setPlacementStatus PLACED
        puts "scan: chain $chain takes [llength $guest_members] $guest flops behind a lockup latch"
    }
    set previous [link_serial $previous $members]

    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        set loads [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {![llength $loads] && ![llength [$tied getBTerms]]} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    $output connect $previous
    set last [lindex $members end]
    if {[dict exists $second_of [$last getName]]} { error "scan: chain $chain ends on a synchronizer's first stage" }
    puts "scan: chain $chain on [dict get $clock_of $chain], [llength $members] flops, [[lindex $members 0] getName] to [$last getName]"
    incr chain_total [expr {[llength $members] + $guest_count}]
}
if {$chain_total != [llength $all_scan]} { error "scan: $chain_total of [llength $all_scan] flops on chains" }

# Build the scan enable tree
#
# Split the loads by location, halving the longer side, until each group
# fits one buffer, then do the same with the buffers, up to the port.
proc split_groups {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]
}

set enable_net [port_net scan_en]
set buffer_master [$db findMaster $scan_enable_buffer]
set trunk_master [$db findMaster $scan_enable_trunk_buffer]

# Take out buffers that repair put on scan_en during global placement
proc collapse_buffers {root net} {
    set removed 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            if {$net ne $root} {
                $iterm disconnect
                $iterm connect $root
            }
            continue
        }
        set output [[$inst findITerm Y] getNet]
        incr removed [collapse_buffers $root $output]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}
puts "scan: [collapse_buffers $enable_net $enable_net] buffers taken off scan_en"
set loads {}
foreach iterm [$enable_net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
}
set level_number 0
set tree_buffers {}
while {[llength $loads] > $scan_enable_fanout} {
    incr level_number
    set next_loads {}
    set index 0
    foreach group [split_groups $loads $scan_enable_fanout] {
        set name "scan_en_l${level_number}_$index"
        set master [expr {$level_number == 1 ? $buffer_master : $trunk_master}]
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        set x 0
        set y 0
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree_buffers $buffer
        lappend next_loads [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan: scan_en level $level_number, [llength $next_loads] buffers"
    set loads $next_loads
}

# Keep the tree's buffers at their drive
#
# scan_en is constant in both modes by case analysis, so later repairs see
# no slew on the tree, and they sized its buffers down to HB1xp67 (0.5 ns
# edges at sign-off).
foreach buffer $tree_buffers { $buffer setDoNotTouch 1 }

global_connect
save_stage stitch 1
