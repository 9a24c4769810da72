# Synthesis of an ECO patch unit alone, with gatesyn

set tech_dir $::env(FLOW_TECH)
set flow_dir flow
source $tech_dir/kit.tcl
set blocks {}
source $flow_dir/$::env(FLOW_LEVEL).tcl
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

# Read the slow corner, base Vt first since it sets the units
foreach flavour {L SL} {
    read_liberty {*}$cell_lib($flavour,SS)
}
read_lef $tech_lef
foreach flavour {L SL} { read_lef $cell_lef($flavour) }
flow_source $tech_dir/rc.tcl
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers

# Bar the flow's list and the scan flops, which the ECO swaps in itself
set barred [cell_list dont_use.txt]
foreach {plain scan} [cell_list scan_map.txt] { lappend barred $scan }
set_dont_use -quiet $barred

# Keep every register in its own polarity, and gate no clock, so that each
# new flop hangs on an existing leaf of the clock tree
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_rtl -top $::env(PATCH_TOP) {*}$::env(PATCH_RTL)
read_sdc $::env(PATCH_SDC)
synthesize -effort $synth_effort

set netlist $::env(PATCH_NETLIST)
write_netlist $netlist
report_cell_usage > [file rootname $netlist].cells.rpt
report_results > [file rootname $netlist].results.rpt
puts "synthesis: wrote $netlist"
