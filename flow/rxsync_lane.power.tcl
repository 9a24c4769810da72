# rxsync_lane power grid

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
read_constraints $sdc_func
set_wires

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2, straps on M5 as the lane's pins
#
# VDD and VSS straps alternate every half pitch. The top's M8 straps run
# across them at top_strap_offset + k * top_strap_pitch, and only there is
# the lane fed.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# Join the SRAMs' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen
redraw_sram_supply_vias

# Cut the supply pins down to the top's M8 crossings
#
# The M5 straps stay whole, but a pin shape is left only where an M8 strap
# of the same net crosses them, as wide as that strap. The top then joins
# the lane there alone, and its drop analysis feeds the lane's current in
# at those windows rather than at the middle of each strap. The drop along
# M5 from the windows to the cells is the lane's own (0.5%).
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer $strap_layer]
set die_top [[[ord::get_db_block] getDieArea] yMax]
set windows 0
foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    set first [expr {$top_strap_offset + ($net eq "VDD" ? 0 : $top_strap_pitch / 2)}]
    set half [expr {round($top_strap_width / 2 * $units)}]
    foreach bpin [$bterm getBPins] {
        set straps {}
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $m5} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {![llength $straps]} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus $status
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            for {set y $first} {round($y * $units) - $half < $y1} {set y [expr {$y + $top_strap_pitch}]} {
                set low [expr {max($y0, round($y * $units) - $half)}]
                set high [expr {min($y1, round($y * $units) + $half)}]
                if {$high <= $low} continue
                odb::dbBox_create $bpin $m5 $x0 $low $x1 $high
                incr windows
            }
        }
    }
}
puts "power: $windows supply pin windows at the top's M8 crossings"

# Check every supply pin and net
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} { error "power: unconnected supply pins: [lrange $open_pins 0 20]" }
check_power_grid -net VDD
check_power_grid -net VSS

# Write the feed points for the lane's own drop, where the top's M8 straps
# cross the lane's M5 straps of the same net
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set channel [open $work/power_sources.txt w]
puts $channel "# net layer x_um y_um"
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} continue
            if {[$wire getDX] > [$wire getDY]} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}] \
                [expr {double([$wire yMin]) / $units}] [expr {double([$wire yMax]) / $units}]]
        }
    }
    set shift [expr {$net eq "VDD" ? 0 : $top_strap_pitch / 2}]
    set count 0
    foreach strap [lsort -unique $straps] {
        lassign $strap x low high
        for {set y [expr {$top_strap_offset + $shift}]} {$y < $high} {set y [expr {$y + $top_strap_pitch}]} {
            if {$y < $low} continue
            puts $channel [format "%s %s %.3f %.3f" $net $strap_layer $x $y]
            incr count
        }
    }
    puts "power: $net has [llength [lsort -unique $straps]] straps and $count feed points"
}
close $channel

save_stage power
