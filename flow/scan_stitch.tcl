# Scan chain stitch and the trees of the constant test controls

source [file join [file dirname [info script]] common.tcl]

load_stage spares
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

# Build the trees of the constant test controls
#
# scan_en and test_mode are held by case analysis in both modes, so repair
# never sees their slew: each gets a tree of its own here, kept from
# repair. Loads are split by location, halving the longer side, until each
# group fits one buffer by fanout and span; the buffers are grouped the
# same way up to the port. A level that groups nothing ends the tree with
# one root buffer.
proc split_groups {loads limit span} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= 1 || ([llength $loads] <= $limit && $dx + $dy <= $span)} { return [list $loads] }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_groups [lrange $sorted $half end] $limit $span]
}

# Take out buffers and inverter pairs that repair or timing-driven
# placement put on a control's net. Global placement's rebuffering put
# chains of HB1xp67 and inverter pairs under the top's scan_en and
# test_mode, which sign-off read at 0.48 ns of slew at SS.
proc collapse_buffers {root net} {
    set removed 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pair ""
        if {[regexp {^INV} $master]} {
            # An inverter counts only with a second one behind it alone
            set middle [[$inst findITerm Y] getNet]
            set sinks [lmap other [$middle getITerms] { if {[$other isOutputSignal]} continue; set other }]
            if {[llength $sinks] == 1 && [regexp {^INV} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
                set pair [[lindex $sinks 0] getInst]
            }
        }
        if {![regexp {^(BUF|HB)} $master] && $pair eq ""} {
            if {$net ne $root} {
                $iterm disconnect
                $iterm connect $root
            }
            continue
        }
        if {$pair ne ""} {
            set middle [[$inst findITerm Y] getNet]
            set output [[$pair findITerm Y] getNet]
            incr removed [collapse_buffers $root $output]
            odb::dbInst_destroy $pair
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $middle
            odb::dbNet_destroy $output
            incr removed 2
        } else {
            set output [[$inst findITerm Y] getNet]
            incr removed [collapse_buffers $root $output]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    return $removed
}

proc build_control_tree {port fanout span_um leaf_master trunk_master} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set span [expr {int($span_um * $units)}]
    set root [port_net $port]
    $root setDoNotTouch 0
    puts "scan: [collapse_buffers $root $root] buffers taken off $port"
    set loads {}
    foreach iterm [$root getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
    }
    set level_number 0
    set tree_buffers {}
    set tree_nets {}
    set first_trunk 0
    while {[llength $loads] > 1} {
        incr level_number
        set groups [split_groups $loads $fanout $span]
        if {$level_number > 1 && [llength $groups] == [llength $loads]} {
            set groups [list $loads]
        }
        if {$level_number == 1 && [llength $groups] == 1 && [llength $loads] <= $fanout} {
            # Few and near loads: the port's own buffer drives them
            break
        }
        set next_loads {}
        set index 0
        foreach group $groups {
            set name "${port}_l${level_number}_$index"
            set master [expr {$level_number == 1 ? $leaf_master : $trunk_master}]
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
            [$buffer findITerm A] connect $root
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend tree_buffers $buffer
            lappend tree_nets $net
            lappend next_loads [list [$buffer findITerm A] $x $y]
            incr index
        }
        puts "scan: $port level $level_number, [llength $next_loads] buffers"
        if {$level_number == 1} { set first_trunk [llength $next_loads] }
        set loads $next_loads
    }
    # Repeaters on the long wires above the leaves
    #
    # A trunk net that spans the level gave 0.48 ns of slew at the far
    # buffer's input at SS, with one BUFx12f driving six buffers across the
    # top. Each load of a trunk net, and the root on the port's net, that
    # lies farther than the repeater distance from its driver gets a chain
    # of trunk buffers along the way, one every repeater distance.
    set reach [expr {int($::control_repeater_distance * $units)}]
    set repeaters 0
    set trunk_nets [lrange $tree_nets $first_trunk end]
    set drives {}
    foreach net $trunk_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drives [list $net [centre [$iterm getInst]]] }
        }
    }
    if {[llength $tree_buffers]} {
        set bterm [$block findBTerm $port]
        set box [$bterm getBBox]
        lappend drives [list $root [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    foreach drive $drives {
        lassign $drive net from
        lassign $from from_x from_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [centre [$iterm getInst]] to_x to_y
            set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
            set count [expr {int(ceil(double($distance) / $reach)) - 1}]
            if {$count < 1} continue
            $iterm disconnect
            set previous $net
            for {set step 1} {$step <= $count} {incr step} {
                set name "[$net getName]_r${repeaters}_$step"
                set repeater [odb::dbInst_create $block $trunk_master "${name}_buffer"]
                set next [odb::dbNet_create $block $name]
                [$repeater findITerm A] connect $previous
                [$repeater findITerm Y] connect $next
                set share [expr {double($step) / ($count + 1)}]
                $repeater setLocation [expr {int($from_x + $share * ($to_x - $from_x))}] \
                    [expr {int($from_y + $share * ($to_y - $from_y))}]
                $repeater setPlacementStatus PLACED
                lappend tree_buffers $repeater
                lappend tree_nets $next
                set previous $next
            }
            $iterm connect $previous
            incr repeaters
        }
    }
    puts "scan: $port, [llength $tree_buffers] buffers, $repeaters chains of repeaters"

    # Each buffer kept at its drive, since repair sized such buffers down to
    # HB1xp67 (0.5 ns edges at sign-off), and rebuffering kept off the
    # tree's nets, the port's net included once it reaches the root alone
    foreach buffer $tree_buffers { $buffer setDoNotTouch 1 }
    foreach net $tree_nets { $net setDoNotTouch 1 }
    if {[llength $tree_buffers]} { $root setDoNotTouch 1 }
    # The buffers above the leaves, repeaters included
    return [lrange $tree_buffers $first_trunk end]
}

set trunk_buffers {}
foreach control $constant_controls {
    lappend trunk_buffers {*}[build_control_tree $control $scan_enable_fanout $control_tree_span \
        [$db findMaster $scan_enable_buffer] [$db findMaster $scan_enable_trunk_buffer]]
}

# Hold the trunks where they were drawn
#
# Placement pulls a chain of repeaters together at its ends: on the top,
# the test_mode root went 100 um to the port and left one wire of 491 um
# (1.06 ns at sign-off). The layout is legalized here, and the buffers
# above the leaves stay fixed from then on; the leaves follow their loads.
detailed_placement
foreach buffer $trunk_buffers { $buffer setPlacementStatus FIRM }
puts "scan: [llength $trunk_buffers] trunk buffers fixed"

global_connect
save_stage stitch 1
