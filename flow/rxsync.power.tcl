# rxsync power grid

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
read_constraints $sdc_func
set_wires

# Connect the supply nets, the lanes' M5 pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2 and straps on M5 where the top
# has rows, M8 straps across the whole die and M9 straps above them, which
# are the block's supply pins that the chip grid feeds
#
# The M8 straps cross each lane at the positions that the lane's own grid
# states (top_strap_offset and top_strap_pitch in the lane settings), VDD
# first and VSS half a pitch later.
set lane_settings [interp create]
$lane_settings eval [list source $flow_dir/rxsync_lane.tcl]
set lane_strap_offset [$lane_settings eval set top_strap_offset]
set lane_strap_pitch [$lane_settings eval set top_strap_pitch]
interp delete $lane_settings
if {$m8_pitch != $lane_strap_pitch} { error "power: M8 pitch $m8_pitch, the lanes expect $lane_strap_pitch" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq "rxsync_lane"} {
        set lane_y [expr {double([lindex [$inst getLocation] 1]) / $units}]
    }
}
set m8_offset [expr {$lane_y + $lane_strap_offset - $core_margin}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
    -spacing [expr {$m8_pitch / 2 - $m8_width}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches keep the upper vias apart by the kit's spacing rules. Each
# stack from M5 to M8 gets at most stack_rows rows of cuts, because its M6
# pad would otherwise span the whole M8 strap, over the kit's widest M6 of
# 640 nm (M6.W.2). Four rows give a 288 nm pad, an odd multiple of the
# 32 nm M6 width as M6.W.3 asks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the lanes' M5 straps to the M8 straps that cross them
define_pdn_grid -name lanes -macro -cells {rxsync_lane} -voltage_domains CORE -halo $lane_halo
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# Join the SRAMs' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
redraw_sram_supply_vias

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

# Write the feed points of the chip's grid for the drop analysis, every
# feed_pitch along each M9 strap
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $work/power_sources.txt w]
puts $channel "# net layer x_um y_um"
foreach net {VDD VSS} {
    set count 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set x0 [expr {double([$wire xMin]) / $units}]
            set y0 [expr {double([$wire yMin]) / $units}]
            set x1 [expr {double([$wire xMax]) / $units}]
            set y1 [expr {double([$wire yMax]) / $units}]
            if {$x1 - $x0 > $y1 - $y0} {
                set y [expr {($y0 + $y1) / 2}]
                for {set x [expr {$x0 + $feed_pitch / 2}]} {$x < $x1} {set x [expr {$x + $feed_pitch}]} {
                    puts $channel [format "%s M9 %.3f %.3f" $net $x $y]
                    incr count
                }
            } else {
                set x [expr {($x0 + $x1) / 2}]
                for {set y [expr {$y0 + $feed_pitch / 2}]} {$y < $y1} {set y [expr {$y + $feed_pitch}]} {
                    puts $channel [format "%s M9 %.3f %.3f" $net $x $y]
                    incr count
                }
            }
        }
    }
    puts "power: $net has $count feed points on M9"
}
close $channel

save_stage power
