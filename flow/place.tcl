# Placement with repair

source [file join [file dirname [info script]] common.tcl]

load_stage stitch
read_constraints $sdc_func
set_wires
set_barred_cells

# Settle the scan enable buffers and the stitched nets
global_placement -timing_driven -incremental -density $place_density

set block [ord::get_db_block]

# Buffer each input that meets logic or a block
#
# Sign-off wants a buffer or a register behind every port, and synthesis
# puts the reset gate of a few boundary registers straight on their ports.
# An input into a block gets one too, since its hold delay cells must
# stand behind a buffer: sign-off counts a delay cell as logic, and repair
# puts none on a bare port net. Repair may also take out a port's buffer,
# so a port's own buffer, new or already there, is kept from repair.
set port_buffers 0
set kept_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    set registers 0
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} { incr registers }
    }
    if {$registers == [llength $loads]} continue
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [regexp {^BUF} [[$first getMaster] getName]]} {
        set_dont_touch [get_cells [$first getName]]
        incr kept_buffers
        continue
    }
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
    set_dont_touch [get_cells [get_full_name $buffer]]
    incr port_buffers
}
puts "place: $port_buffers inputs buffered, $kept_buffers port buffers kept"

# Buffer each output that a block drives
#
# A block's pin is no port driver that sign-off accepts, and repair leaves
# such nets alone, so the lanes' chain outputs get a buffer of their own.
set output_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set blocks_driving 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { incr blocks_driving }
    }
    if {!$blocks_driving} continue
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
    set_dont_touch [get_cells [get_full_name $buffer]]
    incr output_buffers
}
puts "place: $output_buffers outputs driven by blocks buffered"

# Give an output its own buffer where its net also feeds logic
#
# Sign-off wants a buffer or a register alone behind every port. A chain's
# last flop can also feed logic of its own (the lane's scan_out[3] after
# the seeds of global placement moved, with an INVxp67 on the same QN),
# so such a port is split off its net behind a buffer beside it.
set shared_outputs 0
set port_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {![llength $sinks] && [llength [$net getBTerms]] == 1} continue
    set name "port_buffer_[string map {[ _ ] _} [$bterm getName]]"
    set buffer [odb::dbInst_create $block $port_master $name]
    # The port keeps a net of its own name: a net named like a port but
    # not on it is written to Verilog and SPEF in two spellings
    set port_name [$net getName]
    $net rename "${name}_net"
    set port_net [odb::dbNet_create $block $port_name]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    incr shared_outputs
}
if {$shared_outputs} { global_connect }
puts "place: $shared_outputs outputs that share their net with logic buffered"

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on a gap in the constraints
tee -variable setup_log { check_setup -verbose }
if {[regexp {Warning} $setup_log]} { error "place: the constraints leave gaps:\n$setup_log" }

# Stop on an illegal block or SRAM: not fixed, outside the core, turned or overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "place: $name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { error "place: $name is turned ([$inst getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: $name lies outside the core"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "place: $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "place: [llength $boxes] blocks and SRAMs fixed, inside the core and apart"

# Stop on an open supply pin or a broken supply net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Stop on a Vt mix beyond the limit
set figures [stage_figures]
set fast_limit [lindex [cell_list vt.txt] end]
if {[dict get $figures slvt_pct] > 100 * $fast_limit} {
    error "place: SLVT is [dict get $figures slvt_pct]% of the cells, over [expr {100 * $fast_limit}]%"
}

save_stage place 1

# Write the netlist for the equivalence check, without taps and fill
write_verilog -remove_cells [concat [cell_list tap.txt] [cell_list fill.txt]] $work/place.v
