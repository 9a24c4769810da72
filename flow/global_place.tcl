# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_constraints $sdc_func
set_wires
set_barred_cells

# Spread the cells around the fixed SRAMs, timing-driven
global_placement -timing_driven -density $place_density

save_stage global_place 1
