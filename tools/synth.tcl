# Synthesis with gatesyn

set level $::env(FLOW_LEVEL)
set work $::env(FLOW_WORK)
set tech_dir $::env(FLOW_TECH)
set flow_dir flow
source $tech_dir/kit.tcl
set blocks {}
source $flow_dir/$level.tcl
set_thread_count $::env(THREADS)

proc cell_list {name} {
    set channel [open $::flow_dir/cells/$name]
    set names {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names {*}$line
    }
    close $channel
    return $names
}

# Read the slow corner, base Vt first since it sets the units, SRAMs last
foreach flavour {L SL} {
    read_liberty {*}$cell_lib($flavour,SS)
}
foreach macro [lsort [array names macro_lib]] {
    read_liberty $macro_lib($macro)
}
foreach block $blocks {
    read_liberty [file join [file dirname $work] $block views ${block}_ss.lib]
}
read_lef $tech_lef
foreach flavour {L SL} { read_lef $cell_lef($flavour) }
foreach macro [lsort [array names macro_lef]] { read_lef $macro_lef($macro) }
foreach block $blocks { read_lef [file join [file dirname $work] $block views $block.lef] }
flow_source $tech_dir/rc.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers

# Bar the flow's list, and the scan flops, which the scan stage puts in
set barred [cell_list dont_use.txt]
foreach {plain scan} [cell_list scan_map.txt] { lappend barred $scan }
set_dont_use -quiet $barred

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks with the kit ICG only
set_clock_gating -cells [cell_list icg.txt]

# Read the design, with hardened blocks as cells of their own views
read_rtl -top $top {*}$::env(FLOW_RTL)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Build the netlist
file mkdir $work/stages
synthesize -effort $synth_effort -stages $work/stages

# Write the netlist, reports and what the equivalence check needs
write_netlist $work/synth.v
write_hints $work/hints
write_reference -findings $work/reference.found $work/reference.v
write_register_record $work/registers.tsv
report_results > $work/synth.results.rpt
report_cell_usage > $work/synth.cells.rpt
report_estimate > $work/synth.estimate.rpt
puts "synthesis: wrote $work/synth.v"
