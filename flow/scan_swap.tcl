# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

load_stage power

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan: scan_en drives nothing" }

# Map each plain flop to its scan flop
set twins {}
foreach {plain scan} [cell_list scan_map.txt] {
    set master [$db findMaster $scan]
    if {$master eq "NULL"} { error "scan: no master $scan" }
    dict set twins $plain $master
}

# Replace each flop by its twin in place, keeping name, site and nets
#
# The twin has the same D, CLK and QN, so only SE and SI are new. SE joins
# scan_en here; SI stays open until the chains are stitched by location.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $twins $name]} {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        set inst_name [$inst getName]
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [dict get $twins $name] $inst_name]
        dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $scan_enable
        $twin setOrient $orientation
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
        lappend kept "[$inst getName] ($name)"
    }
}
puts "scan: $swapped flops swapped to scan flops"
puts "scan: [llength $kept] registers without a scan twin: [lrange $kept 0 9]"

# Join the clock gates' test enables to scan_en
#
# Synthesis ties the test enable of the gates that it infers off. Joined
# to scan_en, every gate opens in shift, so the gated flops see each shift
# clock.
set joined 0
set icg [lindex [cell_list icg.txt] 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $icg} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        $enable disconnect
        # Remove the tie cell once it drives nothing else
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {![llength $loads] && ![llength [$net getBTerms]]} {
            foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $net
        }
    }
    $enable connect $scan_enable
    incr joined
}
puts "scan: $joined clock gates joined to scan_en"

global_connect
read_constraints $sdc_func
set_wires
save_stage scan
