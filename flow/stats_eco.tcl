# Statistics counters, a functional ECO on the routed top of release 1.1

source [file join [file dirname [info script]] common.tcl]

# Route the change and mend any net that the router's wiring check faults
#
# The file that ECO_HOOKS names gives the router's command that lists the
# faulted nets; their wires are taken out and routed once more.
proc wiring_fault_nets {} { return {} }
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
    source $::env(ECO_HOOKS)
}
proc route_change {} {
    detailed_route -output_drc $::work/stats_eco.drc.rpt -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer
    for {set round 0} {$round < 2} {incr round} {
        set faulted [wiring_fault_nets]
        if {![llength $faulted]} break
        puts "stats_eco: routing again [llength $faulted] nets with wiring faults: [join $faulted { }]"
        foreach name $faulted {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ {\[} ] {\]}} $name]] }
            if {$net eq "NULL"} { error "stats_eco: the wiring check names $name, which is no net" }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        detailed_route -output_drc $::work/stats_eco.drc.rpt -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer
    }
}

# Load a copy of the released routed top, timed on its extraction
#
# The released folder stays as it is: this stage reads its database and
# SPEF and writes only into its own folder.
set start_odb $::env(ECO_START)
set start_spef [file rootname $start_odb].spef
file copy -force $start_odb $work/start.odb
load_stage_scenes start
set ::clock_tree_built 1
read_spef $start_spef
read_mode_constraints
set_wires
read_spef $start_spef
set_barred_cells
set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer
set setup_before [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "stats_eco: release top, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Record each start cell and each net's wires, to report what changes
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_wires [$net getName] [wire_signature $net]
}
puts "stats_eco: [dict size $start_cells] start cells, [dict size $start_wires] signal nets"

# Lock every start cell in place, so that legalization moves only new cells
set locked 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "stats_eco: $locked start cells locked"

# Note the start of the change for the router
global_route -start_incremental

# Find a register of release 1.1 by its RTL name
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cut [string first {$} $name]
    if {$cut > 0} { dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst }
}
proc register {name} {
    set escaped [string map {[ {\[} ] {\]}} $name]
    if {![dict exists $::registers $escaped]} { error "stats_eco: no register $name in the start netlist" }
    set found [dict get $::registers $escaped]
    if {[llength $found] != 1} { error "stats_eco: register $name matches [llength $found] cells" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "stats_eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets of release 1.1 that the patch's ports join
#
# Every data input is the QN pin of a register, the complement that the
# patch's ports expect. Each bit of the read data is cut at the D pin of
# its core_rdata flop: the old net feeds the join and the join drives D.
set port_nets {}
set served {}
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [register "u_sync_control.state\[$bit\]"]
    dict set port_nets "state_n\[$bit\]" [pin_net $flop QN]
    lappend served $flop
}
foreach {port name} {access_n u_sync_regs.access access_write_n u_sync_regs.access_write} {
    set flop [register $name]
    dict set port_nets $port [pin_net $flop QN]
    lappend served $flop
}
for {set bit 2} {$bit < 12} {incr bit} {
    set flop [register "u_sync_regs.access_addr\[$bit\]"]
    dict set port_nets "access_addr_n\[$bit\]" [pin_net $flop QN]
    lappend served $flop
}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register "u_sync_regs.access_wdata\[$bit\]"]
    dict set port_nets "access_wdata_n\[$bit\]" [pin_net $flop QN]
    lappend served $flop
}
for {set bit 0} {$bit < 2} {incr bit} {
    set flop [register "u_sync_regs.access_strb\[$bit\]"]
    dict set port_nets "access_strb_n\[$bit\]" [pin_net $flop QN]
    lappend served $flop
}
set read_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register "u_sync_regs.core_rdata\[$bit\]"]
    dict set port_nets "read_value\[$bit\]" [pin_net $flop D]
    dict set read_flops $bit $flop
    lappend served $flop
}

# Place the patch around the registers it serves
set xs [lmap inst $served { lindex [centre $inst] 0 }]
set ys [lmap inst $served { lindex [centre $inst] 1 }]
set region_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set region_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
puts [format "stats_eco: patch centred at (%.2f, %.2f) um, among %d served registers" \
    [expr {double($region_x) / $units}] [expr {double($region_y) / $units}] [llength $served]]

# Read the synthesized patch
#
# The netlist is flat: one module, port declarations, wires and cell
# instances with named pin connections, as synthesis writes it.
set channel [open $::env(ECO_PATCH)]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
set patch_cells {}
foreach {all master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $text] {
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        lappend connections $pin [string trim $net]
    }
    lappend patch_cells [list $master [string trimleft $name \\] $connections]
}
set instance_count [regexp -all {\n\s*\w+\s+(\\\S+|\w+)\s*\(\s*\.} $text]
if {[llength $patch_cells] != $instance_count || ![llength $patch_cells]} {
    error "stats_eco: read [llength $patch_cells] of $instance_count cells of $::env(ECO_PATCH)"
}
puts "stats_eco: patch netlist holds [llength $patch_cells] cells"

# Map each plain flop to its scan twin
set twins {}
foreach {plain scan} [cell_list scan_map.txt] { dict set twins $plain $scan }

# Name the patch's objects under u_sync_regs.u_sync_stats
proc patch_name {name} {
    set name [string map {[ {\[} ] {\]}} $name]
    if {[string match u_sync_stats.* $name]} { return "u_sync_regs.$name" }
    return "u_sync_regs.u_sync_stats.$name"
}

# Create the cells and nets, joining the ports to the nets found above
set scan_enable_pins {}
set clock_pins {}
set reset_pins {}
set new_cells {}
set new_flops {}
set touched_nets {}
set patch_nets {}
foreach cell $patch_cells {
    lassign $cell master_name name connections
    set is_flop [dict exists $twins $master_name]
    if {$is_flop} { set master_name [dict get $twins $master_name] }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "stats_eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master [patch_name $name]]
    if {$inst eq "NULL"} { error "stats_eco: could not create [patch_name $name]" }
    $inst setLocation $region_x $region_y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    if {$is_flop} { lappend new_flops $inst }
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "stats_eco: $master_name has no pin $pin" }
        if {$net_name eq "clk"} {
            lappend clock_pins $iterm
        } elseif {$net_name eq "reset_n"} {
            lappend reset_pins $iterm
        } elseif {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
            $iterm connect $net
            dict set touched_nets [$net getName] $net
        } elseif {[regexp {^read_joined\[(\d+)\]$} $net_name -> bit]} {
            set flop [dict get $read_flops $bit]
            set net [odb::dbNet_create $block [patch_name "read_joined\[$bit\]"]]
            [$flop findITerm D] disconnect
            [$flop findITerm D] connect $net
            $iterm connect $net
            dict set patch_nets [$net getName] $net
        } elseif {[string first ' $net_name] >= 0} {
            error "stats_eco: the patch ties [patch_name $name]/$pin to a constant, which it has no tie cell for"
        } elseif {[regexp {^[A-Za-z_]\w*(\[\d+\])?$} $net_name] && ![string match {_*_} $net_name]} {
            error "stats_eco: port $net_name of the patch has no net of release 1.1"
        } else {
            set full [patch_name [string trimleft $net_name \\]]
            set net [$block findNet $full]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $full]
                dict set patch_nets $full $net
            }
            $iterm connect $net
        }
    }
    if {$is_flop} { lappend scan_enable_pins [$inst findITerm SE] }
}
puts "stats_eco: [llength $new_cells] cells created, [llength $new_flops] of them scan flops, [dict size $patch_nets] new nets"

# Spread the patch around the served registers
#
# Each new cell starts at the mean of the existing cells that share its
# nets, or at the centre, and moves a few times to the mean of all its
# neighbours, so that legalization puts it in the nearest free sites.
foreach round {1 2 3 4} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                lassign [centre $neighbour] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
    }
}

# Clear fill from the sites around the patch
#
# Fill elsewhere stays where it is, so that the layout away from the patch
# keeps every cell of release 1.1.
set fill_masters [cell_list fill.txt]
proc clear_fill {reach_um} {
    set reach [expr {$reach_um * $::units}]
    set cleared 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::fill_masters} continue
        lassign [$inst getLocation] x y
        if {abs($x - $::region_x) > $reach || abs($y - $::region_y) > $reach} continue
        odb::dbInst_destroy $inst
        incr cleared
    }
    puts "stats_eco: $cleared fill cells cleared within $reach_um um of the centre"
}
clear_fill 10

# Legalize the new cells alone
detailed_placement
check_placement -verbose
set moved 0
foreach inst $new_cells {
    lassign [centre $inst] x y
    set moved [expr {max($moved, abs($x - $region_x) + abs($y - $region_y))}]
}
puts [format "stats_eco: new cells placed within %.1f um of the centre" [expr {double($moved) / $units}]]

# Attach pins to the nearest leaves of an existing tree
#
# Each leaf takes at most the given number of new loads, so that its slew
# and the tree's balance barely change.
proc attach_to_leaves {pins leaves limit what} {
    set taken {}
    foreach iterm $pins {
        set here [centre [$iterm getInst]]
        set best ""
        set best_distance 0
        foreach {net driver} $leaves {
            if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $limit} continue
            set span [distance $here [centre $driver]]
            if {$best eq "" || $span < $best_distance} {
                set best $net
                set best_distance $span
            }
        }
        if {$best eq ""} { error "stats_eco: no $what leaf left for [[$iterm getInst] getName]" }
        # The test controls' trees are kept from repair, so open the net for the join
        set kept [$best isDoNotTouch]
        $best setDoNotTouch 0
        $iterm connect $best
        $best setDoNotTouch $kept
        dict incr taken [$best getName]
        dict set ::touched_nets [$best getName] $best
    }
    puts "stats_eco: [llength $pins] pins on [dict size $taken] $what leaves"
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Leaves of the core clock tree
#
# A leaf qualifies when buffers alone lead from it up to the clk_core port,
# so that no clock gate lies between the new flops and the root.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports] == 1} { return [[lindex $ports 0] getName] }
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
set clock_leaves {}
set seen {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm SI] eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "" || [distance [centre [$driver getInst]] [list $region_x $region_y]] > 60 * $units} continue
    if {[clock_root $net] ne "clk_core"} continue
    lappend clock_leaves $net [$driver getInst]
}
puts "stats_eco: [expr {[llength $clock_leaves] / 2}] ungated clk_core leaves within 60 um"
attach_to_leaves $clock_pins $clock_leaves 6 clk_core

# Leaves of the core reset tree, in the polarity of the reset flop's QN
set reset_flop [register u_reset_distribution.core_reset]
set reset_leaves {}
set pending [list [pin_net $reset_flop QN] 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output [expr {[string match INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
            }
        } else {
            incr loads
        }
    }
    if {!$inverted && $loads} {
        set driver [driver_iterm $net]
        if {$driver ne "" && [distance [centre [$driver getInst]] [list $region_x $region_y]] <= 60 * $units} {
            lappend reset_leaves $net [$driver getInst]
        }
    }
}
puts "stats_eco: [expr {[llength $reset_leaves] / 2}] core reset nets of QN polarity within 60 um"
attach_to_leaves $reset_pins $reset_leaves 6 reset

# Leaves of the scan enable tree
set enable_leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || ![[$inst getMaster] isSequential]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "" || [distance [centre [$driver getInst]] [list $region_x $region_y]] > 60 * $units} continue
    lappend enable_leaves $net [$driver getInst]
}
puts "stats_eco: [expr {[llength $enable_leaves] / 2}] scan enable leaves within 60 um"
attach_to_leaves $scan_enable_pins $enable_leaves 5 scan_en

# Stitch the new flops into a core clock chain
#
# They go in front of the clk_core scan flop nearest the patch whose scan
# input comes straight from another scan flop's QN, walked in columns as
# the chains are.
proc source_through_repeaters {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc scan_source {net} {
    set driver [driver_iterm $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] ne "QN" || [$inst findITerm SI] eq "NULL"} { return "" }
    return $inst
}
set entry ""
set entry_distance 0
foreach {net driver} $clock_leaves {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $new_flops $inst] >= 0} continue
        set input [$inst findITerm SI]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [scan_source [$input getNet]] eq ""} continue
        # Keep a synchronizer's two stages together
        if {[source_through_repeaters [pin_net $inst D]] eq [scan_source [$input getNet]]} continue
        set span [distance [centre $inst] [list $region_x $region_y]]
        if {$entry eq "" || $span < $entry_distance} {
            set entry $inst
            set entry_distance $span
        }
    }
}
if {$entry eq ""} { error "stats_eco: no clk_core scan flop to stitch in front of" }
# Flops on one leaf follow each other, so that a scan path crosses
# between leaves, where the clock can arrive late, only a few times.
set column_width [expr {10 * $units}]
set leaf_rank {}
foreach {net driver} $clock_leaves {
    lassign [centre $driver] x y
    set column [expr {$x / $column_width}]
    dict set leaf_rank [$net getName] [list $column [expr {$column % 2 ? $y : -$y}]]
}
set keyed {}
foreach inst $new_flops {
    lassign [centre $inst] x y
    lassign [dict get $leaf_rank [[[$inst findITerm CLK] getNet] getName]] leaf_column leaf_key
    set column [expr {$x / $column_width}]
    lappend keyed [list $leaf_column $leaf_key $column [expr {$column % 2 ? $y : -$y}] $inst]
}
set order {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]] {
    lappend order [lindex $item 4]
}
set entry_input [$entry findITerm SI]
set previous [$entry_input getNet]
set before [scan_source $previous]
dict set touched_nets [$previous getName] $previous
$entry_input disconnect
foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $output
        dict set patch_nets [$output getName] $output
    }
    set previous $output
}
$entry_input connect $previous
puts "stats_eco: [llength $order] flops stitched between [$before getName] and [$entry getName]"

# Name the chain and its new length, walking back to its scan input port
proc scan_predecessor {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; $bterm getName }]
        if {[llength $ports]} { return [list port [lindex $ports 0]] }
        set driver [driver_iterm $net]
        if {$driver eq ""} { error "stats_eco: the chain breaks at [$net getName]" }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} { return [list flop $inst] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm D] }
        set net [$input getNet]
    }
    error "stats_eco: no scan flop or port behind [$net getName]"
}
set net [[$entry findITerm SI] getNet]
while {1} {
    lassign [scan_predecessor $net] kind found
    if {$kind eq "port"} break
    set net [[$found findITerm SI] getNet]
}
if {![regexp {^scan_in\[(\d+)\]$} $found -> chain]} { error "stats_eco: the chain starts at port $found" }
set length 0
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
while {1} {
    lassign [scan_predecessor $net] kind found
    if {$kind eq "port"} break
    incr length
    set net [[$found findITerm SI] getNet]
}
if {$found ne "scan_in\[$chain\]"} { error "stats_eco: scan_out\[$chain\] leads back to $found" }
puts "stats_eco: chain $chain now holds $length flops"

# Bar every start cell from resizing, so that repair sizes only new cells
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Route the change
global_route -end_incremental
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
route_change
filler_placement [cell_list fill.txt]
global_connect
check_placement -verbose

# Time the change on the kit's extraction, and repair what misses
set rounds 0
while {1} {
    write_def $work/stats_eco_round.def
    kit_extract $work/stats_eco_round.def $work/stats_eco_round.spef
    read_spef $work/stats_eco_round.spef
    set setup_now [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold_now [expr {1e12 * [sta::worst_slack_cmd min]}]
    puts [format "stats_eco: round %d, setup %.1f ps, hold %.1f ps" $rounds $setup_now $hold_now]
    set report $work/stats_eco_round$rounds.timing.rpt
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary > $report
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format summary >> $report
    report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $report
    if {($setup_now >= $setup_margin && $hold_now >= $eco_hold_floor) || $rounds >= 3} break
    incr rounds
    clear_fill 10
    global_route -start_incremental
    if {$setup_now < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
    if {$hold_now < $eco_hold_floor} { repair_timing -hold -hold_margin $hold_margin -hold_missed_only }
    detailed_placement
    global_route -end_incremental
    route_change
    filler_placement [cell_list fill.txt]
    global_connect
    check_placement -verbose
}

# Report the cells and nets that changed
set added {}
set resized {}
set removed {}
set moved {}
set fill_replaced 0
set current {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set fill [expr {$master in $fill_masters}]
    dict set current $name 1
    if {![dict exists $start_cells $name]} {
        if {!$fill} { lappend added "$name $master" }
        continue
    }
    lassign [dict get $start_cells $name] old_master old_x old_y
    lassign [$inst getLocation] x y
    # Fill placed again in cleared sites may reuse a name of release 1.1
    if {$fill || $old_master in $fill_masters} {
        if {$old_master ne $master || $old_x != $x || $old_y != $y} { incr fill_replaced }
        continue
    }
    if {$old_master ne $master} { lappend resized "$name $old_master $master" }
    if {$old_x != $x || $old_y != $y} { lappend moved "$name" }
}
set fill_removed 0
dict for {name entry} $start_cells {
    if {[dict exists $current $name]} continue
    if {[lindex $entry 0] in $fill_masters} {
        incr fill_removed
    } else {
        lappend removed "$name [lindex $entry 0]"
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set signature [wire_signature $net]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} { lappend rerouted $name }
}
set setup_after [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_after [expr {1e12 * [sta::worst_slack_cmd min]}]
set channel [open $work/stats_eco.rpt w]
puts $channel [format "rxsync statistics ECO: setup %.1f ps to %.1f ps, hold %.1f ps to %.1f ps, %d repair round(s), on the kit's extraction" \
    $setup_before $setup_after $hold_before $hold_after $rounds]
puts $channel "patch cells [llength $patch_cells], scan flops [llength $new_flops], chain $chain length $length"
puts $channel "added [llength $added], resized [llength $resized], removed [llength $removed], moved [llength $moved], nets rerouted [llength $rerouted]"
puts $channel "fill: $fill_removed cells of release 1.1 cleared, $fill_replaced placed again under a name of release 1.1 with another cell or place"
foreach {kind entries} [list added $added resized $resized removed $removed moved $moved rerouted $rerouted] {
    foreach entry $entries { puts $channel "$kind $entry" }
}
close $channel
puts [format "stats_eco: added %d, resized %d, removed %d, moved %d cells, %d nets rerouted; setup %.1f ps, hold %.1f ps" \
    [llength $added] [llength $resized] [llength $removed] [llength $moved] [llength $rerouted] $setup_after $hold_after]

# Write the chain table of the ECO'd top, as the stitch stage does
set channel [open [file join [file dirname $start_odb] stitch.log]]
set stitch [read $channel]
close $channel
set channel [open $work/stitch.log w]
foreach line [split [string trimright $stitch \n] \n] {
    if {[regexp "^scan: chain $chain on (\\S+), \\d+ flops, (.*)\$" $line -> clock ends]} {
        set line "scan: chain $chain on $clock, $length flops, $ends"
    }
    puts $channel $line
}
close $channel

# Check the layout and save it with its netlist
set markers [route_markers $work/final.drc.rpt]
set wiring_faults [count_wiring_faults]
set antenna_faults [check_antennas]
puts "stats_eco: $markers router markers, $wiring_faults wiring faults, $antenna_faults antenna faults"
save_stage final extract [dict create router_markers $markers wiring_faults $wiring_faults \
    eco_added [llength $added] eco_resized [llength $resized] eco_removed [llength $removed] \
    eco_moved [llength $moved] eco_rerouted [llength $rerouted] eco_chain $chain eco_chain_length $length]
write_verilog -remove_cells [concat [cell_list tap.txt] [cell_list fill.txt]] $work/final.v
write_sdc $work/final.sdc
if {$markers || $wiring_faults} { error "stats_eco: $markers router markers and $wiring_faults wiring faults" }
if {[llength $moved] || [llength $removed]} { error "stats_eco: [llength $moved] start cells moved and [llength $removed] removed" }
