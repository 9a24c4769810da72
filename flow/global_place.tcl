# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_constraints $sdc_func
set_wires
set_barred_cells

# Keep timing-driven placement from rebuffering the constant test
# controls: it put chains of HB1xp67 and inverter pairs on the top's
# scan_en and test_mode. The scan stitch builds their trees.
set block [ord::get_db_block]
foreach control $constant_controls {
    set bterm [$block findBTerm $control]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { [$bterm getNet] setDoNotTouch 1 }
}

# Hold the top's boundary registers at its boundaries
if {[info exists boundary_registers] && $boundary_registers} {
    source [file join [file dirname [info script]] boundary_regions.tcl]
}

# Spread the cells around the fixed SRAMs, timing-driven
#
# FLOW_SEED draws another placement of the same netlist. The layer RC fit
# takes its routes from such draws, so that it is never judged on a route
# that it was fitted to.
set place_args {}
if {[info exists ::env(FLOW_SEED)] && $::env(FLOW_SEED) ne ""} {
    lappend place_args -random_seed $::env(FLOW_SEED)
    puts "global_place: placement seed $::env(FLOW_SEED)"
}
global_placement -timing_driven -density $place_density {*}$place_args

save_stage global_place 1
