# GDS of the final layout

source [file join [file dirname [info script]] common.tcl]

read_db $work/final.odb

# Stream with the kit's layer map, cells kept as instances of the kit's
# own layouts and of the hardened blocks. The SRAMs have no layout in the
# kit and stay empty.
set layouts [list $cell_gds(L) $cell_gds(SL)]
foreach block $blocks { lappend layouts [file join [file dirname $work] $block final.gds] }
stream_gds $kit_dir/KLayout/asap7.lyt $layouts {fakeram.*} $work/final.gds
puts "gds: wrote $work/final.gds"
