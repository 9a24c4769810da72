# Extraction of a routed layout by the kit's extractor
#
# Runs in OpenROAD, whose extractor (OpenRCX) reads the kit's extraction
# rules. The layout flow's own extraction splits long wires into short
# pieces and hands the timer a finer network; on the top's clock nets over
# the lanes it gave up to 11 ps less wire delay at FF than OpenRCX, and so
# hid hold misses at the lanes' inputs. The flow therefore times every
# routed layout on this file.
#
# Inputs (environment): FLOW_TECH, the generated set-up; KIT_LEFS, the LEF
# files as a Tcl list, technology first; KIT_DEF, the routed layout;
# KIT_SPEF, the file to write; KIT_MODEL, the index of the rules' model.

set tech_dir $::env(FLOW_TECH)
source $tech_dir/kit.tcl
foreach lef $::env(KIT_LEFS) { read_lef $lef }
read_def $::env(KIT_DEF)

# Cut resistance as the kit states it (kohm in its RC set-up, ohms in the
# database); the technology LEF gives none
set cuts 0
set channel [open $tech_dir/rc.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance (\S+)$} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kohm}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} { error "kit_extract: no via resistance in $tech_dir/rc.tcl" }

define_process_corner -ext_model_index $::env(KIT_MODEL) X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(KIT_SPEF)
puts "kit_extract: wrote $::env(KIT_SPEF) with $cuts cut resistances"
