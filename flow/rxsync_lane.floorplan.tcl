# rxsync_lane floorplan

source [file join [file dirname [info script]] common.tcl]

# Load the synthesized netlist
read_physical_views
read_timing_views
read_verilog $work/synth.v
link_design $top
read_constraints $sdc_func

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# Size the core from the synthesized area
set cell_area [instance_area [logic_instances]]
set srams [macro_instances]
set sram_area [instance_area $srams]
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set side [expr {sqrt($core_area)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.0f um2 at %.0f%%" \
    $cell_area $sram_area $core_area [expr {100 * $utilization}]]

# Widen the core if the SRAM row does not fit, and keep the area by height
set row_width 0.0
set previous ""
foreach entry $sram_row {
    lassign $entry master orientation
    set master_width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $units}]
    set row_width [expr {$row_width + $master_width}]
    if {$orientation eq "MY" || $previous ne "MY"} {
        set row_width [expr {$row_width + $sram_channel}]
    }
    set previous $orientation
}
set core_width [expr {max($side, $row_width + 2 * $sram_halo)}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]

# Add rows until the SRAMs, on their grid, end within a row of the core top
set sram_height [expr {double([[[ord::get_db] findMaster [lindex $sram_row 0 0]] getHeight]) / $units}]
while {fmod($core_margin + $rows * $row_height - $sram_height, $sram_grid) > $row_height - 0.001} { incr rows }

# Keep the area with the width, in whole sites
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil(max($core_area / $core_height, $row_width + 2 * $sram_halo) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Hold the frozen outline, and stop if the SRAM row or grid no longer fits it
if {[info exists frozen_die]} {
    puts [format "floorplan: the area gives die %.3f x %.3f um; the outline is held at %.3f x %.3f um" \
        $die_width $die_height {*}$frozen_die]
    lassign $frozen_die die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set rows [expr {int(round($core_height / $row_height))}]
    set sites [expr {int(round($core_width / $site_width))}]
    if {abs($rows * $row_height - $core_height) > 0.001 || abs($sites * $site_width - $core_width) > 0.001} {
        error "floorplan: the frozen outline is not a whole number of rows and sites"
    }
    if {$core_width < $row_width + 2 * $sram_halo} {
        error "floorplan: the SRAM row does not fit the frozen outline"
    }
    if {fmod($core_margin + $rows * $row_height - $sram_height, $sram_grid) > $row_height - 0.001} {
        error "floorplan: the SRAMs do not end on their grid within a row of the frozen core top"
    }
    puts [format "floorplan: starting utilization %.1f%% in the frozen outline" \
        [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tech_dir/tracks.tcl
set_wires
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height $core_width $core_height $rows]

# Place the SRAMs in one row along the north edge of the core
#
# Pairs face each other across a shared pin channel: an SRAM mirrored about
# y (MY) has its pins on the east, an unmirrored one on the west. Spare
# width goes into the gaps between backs and at both ends, so every pin
# channel is exactly sram_channel wide.
set by_master {}
foreach inst $srams {
    dict lappend by_master [[$inst getMaster] getName] $inst
}
foreach master [dict keys $by_master] {
    dict set by_master $master [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [dict get $by_master $master]]
}
set spare [expr {$core_width - $row_width}]
set back_gaps 2
set previous ""
foreach entry $sram_row {
    lassign $entry master orientation
    if {$previous ne "" && $previous ne "MY" && $orientation eq "MY"} { incr back_gaps }
    set previous $orientation
}
set gap [expr {$spare / $back_gaps}]
set x [expr {$core_margin + $gap}]
set top_edge [expr {$core_margin + $core_height}]
set previous ""
set placed {}
foreach entry $sram_row {
    lassign $entry master orientation index
    set inst [lindex [dict get $by_master $master] $index]
    if {$inst eq ""} { error "floorplan: no instance $index of $master" }
    set width [expr {double([[$inst getMaster] getWidth]) / $units}]
    set height [expr {double([[$inst getMaster] getHeight]) / $units}]
    if {$orientation eq "R0" && $previous ne "MY"} {
        set x [expr {$x + $sram_channel}]
    } elseif {$orientation eq "MY" && $previous ne ""} {
        set x [expr {$x + $gap}]
    }
    # Snap to the placement grid so that rows and tracks stay aligned
    set x_snapped [expr {round($x / $site_width) * $site_width}]
    set y [expr {floor(($top_edge - $height) / $sram_grid) * $sram_grid}]
    place_macro -macro_name [$inst getName] -location [list $x_snapped $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %s at %.3f %.3f" [$inst getName] $orientation $x_snapped $y]
    set x [expr {$x + $width}]
    if {$orientation eq "MY"} { set x [expr {$x + $sram_channel}] }
    set previous $orientation
    lappend placed $inst
}
if {[llength $placed] != [llength $srams]} {
    error "floorplan: [llength $srams] SRAMs in the netlist, [llength $placed] in the row"
}

# Cut rows around the SRAMs and place taps
#
# The halo across x is half a pin channel, so the channels stay free of
# rows and carry only the SRAM pin wiring.
set halo_x [expr {$sram_channel / 2}]
tapcell -tapcell_master [lindex [cell_list tap.txt] 0] -endcap_master [lindex [cell_list tap.txt] 0] \
    -distance 25 -halo_width_x $halo_x -halo_width_y $sram_halo

# Place the pins
#
# rx_* go on the south edge and every other port on the north edge, each
# group in the order of the interface, bits from 0 upward, west to east.
# They sit on M5 tracks clear of the supply straps, so the north pins can
# run straight down across the SRAM row.
set pin_layer_obj [$tech findLayer $pin_layer]
set pin_width [expr {double([$pin_layer_obj getWidth]) / $units}]
set track_grid [$block findTrackGrid $pin_layer_obj]
set track_x {}
foreach position [$track_grid getGridX] {
    set position [expr {double($position) / $units}]
    if {$position < $pin_corner_space || $position > $die_width - $pin_corner_space} continue
    set clear 1
    for {set strap [expr {$core_margin + $strap_offset - $strap_pitch}]} {$strap < $die_width + $strap_pitch} \
        {set strap [expr {$strap + $strap_pitch / 2}]} {
        if {abs($position - $strap) < $strap_width / 2 + 0.1} { set clear 0; break }
    }
    if {$clear} { lappend track_x $position }
}

proc port_bits {names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name eq $name} {
                lappend found [list -1 $bterm_name]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $bterm_name -> bit]} {
                lappend found [list $bit $bterm_name]
            }
        }
        if {![llength $found]} { error "floorplan: no port $name" }
        foreach pair [lsort -integer -index 0 $found] { lappend bits [lindex $pair 1] }
    }
    return $bits
}

set south_pins [port_bits {rx_valid rx_data}]
set north_pins [port_bits {
    clk_core clk_sample core_reset sample_reset
    cfg_write cfg_addr cfg_wdata
    ctrl_frame ctrl_sample ctrl_readout ctrl_flush ctrl_fine ctrl_start ctrl_read_start ctrl_cos ctrl_sin
    corr_valid corr_p_i corr_p_q corr_r corr_x corr_f_i corr_f_q corr_level corr_overflow
    derot_valid derot_data
    scan_en test_mode scan_in scan_out
}]
if {[llength $south_pins] + [llength $north_pins] != [llength [$block getBTerms]]} {
    error "floorplan: [llength [$block getBTerms]] ports, [expr {[llength $south_pins] + [llength $north_pins]}] placed"
}

# Nearest free track to a position
proc nearest_track {tracks x} {
    set best ""
    foreach track $tracks {
        if {$best eq "" || abs($track - $x) < abs($best - $x)} { set best $track }
    }
    return $best
}

# Spread the pins along their edges
#
# rx_* sit close together at the middle of the south edge, so that the top
# keeps the stretch between two lanes' sample pins for its own output pins.
# The north pins spread over the whole edge.
set south_span [expr {([llength $south_pins] - 1) * $rx_pin_pitch}]
set south_targets {}
for {set index 0} {$index < [llength $south_pins]} {incr index} {
    lappend south_targets [expr {$die_width / 2 - $south_span / 2 + $index * $rx_pin_pitch}]
}
set north_step [expr {($die_width - 2 * $pin_corner_space) / [llength $north_pins]}]
set north_targets {}
for {set index 0} {$index < [llength $north_pins]} {incr index} {
    lappend north_targets [expr {$pin_corner_space + ($index + 0.5) * $north_step}]
}

# Each pin is snapped onto the edge, which the placer reports once a pin
suppress_message PPL 70
foreach {edge pins targets} [list south $south_pins $south_targets north $north_pins $north_targets] {
    set y [expr {$edge eq "north" ? $die_height : 0}]
    set used {}
    foreach pin $pins target $targets {
        set x [nearest_track $track_x $target]
        if {[dict exists $used $x]} { error "floorplan: pins $pin and [dict get $used $x] share a track" }
        dict set used $x $pin
        place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    }
    puts "floorplan: [llength $pins] pins on the $edge edge"
}

save_stage floorplan
