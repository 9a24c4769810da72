# rxsync floorplan

source [file join [file dirname [info script]] common.tcl]

# Load the synthesized netlist with the lanes as blocks
read_physical_views
read_timing_views
read_verilog $work/synth.v
link_design $top
read_constraints $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

proc by_name {insts} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    by_name $found
}
proc microns {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# Size the lanes' row
#
# Lane origins sit on a grid common to the sites and the M5 tracks, so the
# lanes' pins stay on the top's tracks. The channel is rounded down to it.
set lanes [instances_of rxsync_lane]
if {[llength $lanes] != 4} { error "floorplan: [llength $lanes] lanes in the netlist" }
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_step [snap_down [expr {$lane_width + $lane_channel}] $lane_grid]
set lane_x0 [snap_up $lane_edge_space $lane_grid]
set lane_y [snap_up $lane_edge_space $row_height]
set channel [expr {$lane_step - $lane_width}]
puts [format "floorplan: lanes %.3f x %.3f um, %.3f um channels" $lane_width $lane_height $channel]

# Size the die, about 2.4 to 1 and high enough for the band above the lanes
set core_width [snap_up [expr {2 * $lane_x0 + 3 * $lane_step + $lane_width - 2 * $core_margin}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set least_height [expr {$lane_y + $lane_height + $lane_halo + $band_least_height + $core_margin}]
set die_height [expr {max($die_width / $aspect_ratio, $least_height)}]
set rows [expr {int(ceil(($die_height - 2 * $core_margin) / $row_height - 1e-6))}]

# Add rows until the output SRAMs, on their grid, end within a row of the core top
set output_height [microns [[$db findMaster $output_sram] getHeight]]
while {fmod($core_margin + $rows * $row_height - $output_height, $sram_grid) > $row_height - 0.001} { incr rows }
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tech_dir/tracks.tcl
set_wires
puts [format "floorplan: die %.3f x %.3f um (%.2f to 1), band %.1f um high" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_height - $core_margin - $lane_y - $lane_height}]]

# Place the lanes in a row along the south edge, lane 0 in the west
set lane_x {}
foreach lane $lanes index {0 1 2 3} {
    set x [expr {$lane_x0 + $index * $lane_step}]
    place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0 -exact
    $lane setPlacementStatus FIRM
    lappend lane_x $x
    puts [format "floorplan: %-8s at %.3f %.3f" [$lane getName] $x $lane_y]
}

# Place the output SRAMs at the centre of the band, above the channel
# between lanes 1 and 2, mirrored face to face around their pin channel
set core_top [expr {$core_margin + $core_height}]
set centre [expr {[lindex $lane_x 2] - $channel / 2}]
set outputs [instances_of $output_sram]
if {[llength $outputs] != 2} { error "floorplan: [llength $outputs] output SRAMs" }
set output_width [microns [[[lindex $outputs 0] getMaster] getWidth]]
set output_y [snap_down [expr {$core_top - $output_height}] $sram_grid]
set west_x [snap_down [expr {$centre - $sram_channel / 2 - $output_width}] $site_width]
set east_x [snap_up [expr {$centre + $sram_channel / 2}] $site_width]
place_macro -macro_name [[lindex $outputs 0] getName] -location [list $west_x $output_y] -orientation MY -exact
place_macro -macro_name [[lindex $outputs 1] getName] -location [list $east_x $output_y] -orientation R0 -exact

# Place the metric history back to back with the west output SRAM, its
# pins facing the combiner to its west
set histories [instances_of $history_sram]
if {[llength $histories] != 1} { error "floorplan: [llength $histories] metric-history SRAMs" }
set history [lindex $histories 0]
set history_width [microns [[$history getMaster] getWidth]]
set history_height [microns [[$history getMaster] getHeight]]
set history_x [snap_down [expr {$west_x - 2 * $sram_halo - $history_width}] $site_width]
set history_y [snap_down [expr {$core_top - $history_height}] $sram_grid]
place_macro -macro_name [$history getName] -location [list $history_x $history_y] -orientation R0 -exact

foreach inst [concat $outputs $histories] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-45s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
if {[llength [macro_instances]] != 7} { error "floorplan: [llength [macro_instances]] blocks and SRAMs, 7 placed" }

# Cut rows around the lanes and SRAMs and place taps
#
# The halo across x is half an SRAM pin channel, so that channel carries
# only the SRAM pin wiring.
set tap [lindex [cell_list tap.txt] 0]
tapcell -tapcell_master $tap -endcap_master $tap -distance 25 \
    -halo_width_x [expr {$sram_channel / 2}] -halo_width_y $sram_halo

# Place the pins
#
# Each chain's sample pins stand right under the lane's own rx pins, so
# they join on a straight M5 wire. The clocks and the demodulator buses sit
# at the centre of the south edge between lanes 1 and 2. The resets, APB
# and scan pins run along the north edge. Every group runs bits from 0
# upward, west to east.
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name eq $name} {
                lappend found [list -1 $bterm_name]
            } elseif {[regexp "^${name}\\\[(\\d+)\\\]$" $bterm_name -> bit]} {
                lappend found [list $bit $bterm_name]
            }
        }
        if {![llength $found]} { error "floorplan: no port $name" }
        foreach pair [lsort -integer -index 0 $found] { lappend bits [lindex $pair 1] }
    }
    return $bits
}

proc track_positions {layer low high} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set found {}
    foreach position [$grid getGridX] {
        set position [microns $position]
        if {$position >= $low && $position <= $high} { lappend found $position }
    }
    return $found
}

proc spread_pins {pins layer low high y} {
    set tracks [track_positions $layer $low $high]
    set step [expr {double([llength $tracks]) / [llength $pins]}]
    if {$step < 1} { error "floorplan: [llength $pins] pins on [llength $tracks] tracks" }
    for {set index 0} {$index < [llength $pins]} {incr index} {
        set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name [lindex $pins $index] -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

suppress_message PPL 70
set placed 0
set rx_span {}
foreach lane $lanes index {0 1 2 3} {
    set low ""
    set high ""
    foreach pin [port_bits [list rx${index}_valid rx${index}_data]] {
        if {[regexp {\[(\d+)\]$} $pin -> bit]} { set lane_pin "rx_data\[$bit\]" } else { set lane_pin rx_valid }
        set box [[$lane_master findMTerm $lane_pin] getBBox]
        set x [expr {[lindex $lane_x $index] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        place_pin -pin_name $pin -layer $rx_pin_layer -location [list $x 0] -force_to_die_boundary
        if {$low eq "" || $x < $low} { set low $x }
        if {$high eq "" || $x > $high} { set high $x }
        incr placed
    }
    lappend rx_span [list $low $high]
}

set centre_pins [port_bits {
    clk_sample clk_core
    out_valid out_ready out_first out_last out_data
    sb_valid sb_ready sb_data
}]
spread_pins $centre_pins $pin_layer [expr {[lindex $rx_span 1 1] + 2}] [expr {[lindex $rx_span 2 0] - 2}] 0
incr placed [llength $centre_pins]

# Each lane's chain pins stand right above the lane's own scan pins, at the
# east end of its north edge, so that a chain leaves the lane and the die
# on one straight wire. With every chain pin at the east end of the die,
# lane 0's scan_out[0] crossed the die to scan_out[3] and missed the
# functional port budget by 31.9 ps. The resets, APB, scan_en, test_mode
# and the top's own chains fill the edge between lane 1's chains and lane
# 2's.
set chain_span {}
foreach lane $lanes index {0 1 2 3} {
    set low ""
    set high ""
    foreach kind {scan_in scan_out} {
        for {set chain 0} {$chain < 4} {incr chain} {
            set box [[$lane_master findMTerm "$kind\[$chain\]"] getBBox]
            set x [expr {[lindex $lane_x $index] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            set pin "$kind\[[expr {3 + 4 * $index + $chain}]\]"
            place_pin -pin_name $pin -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
            if {$low eq "" || $x < $low} { set low $x }
            if {$high eq "" || $x > $high} { set high $x }
            incr placed
        }
    }
    lappend chain_span [list $low $high]
}

set north_pins [port_bits {
    rst_core_n rst_sample_n
    pclk presetn psel penable pwrite paddr pwdata pstrb pprot prdata pready pslverr
    scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_out[0] scan_out[1] scan_out[2]
}]
spread_pins $north_pins $pin_layer [expr {[lindex $chain_span 1 1] + 2}] [expr {[lindex $chain_span 2 0] - 2}] $die_height
incr placed [llength $north_pins]

if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: [llength [$block getBTerms]] ports, $placed placed"
}
puts "floorplan: $placed pins, [llength $centre_pins] at the centre of the south edge,\
    [expr {[llength $north_pins] + 32}] on the north edge"

save_stage floorplan
