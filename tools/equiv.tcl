# Equivalence of a layout netlist and the RTL

set level $::env(FLOW_LEVEL)
set work [file normalize $::env(FLOW_WORK)]
set netlist [file normalize $::env(EQUIV_NETLIST)]
source $::env(FLOW_TECH)/kit.tcl
set blocks {}
source flow/$level.tcl

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Lay out the job in the real folder, inputs one level below
set folder $work/equiv
if {[info exists ::env(EQUIV_FOLDER)]} { set folder [file normalize $::env(EQUIV_FOLDER)] }
file delete -force $folder
file mkdir $folder/in
puts "equivalence: $level, [file tail $netlist] against the RTL in $folder"

set libraries {}
foreach flavour {L SL} { lappend libraries {*}$cell_lib($flavour,SS) }
foreach macro [lsort [array names macro_lib]] { lappend libraries $macro_lib($macro) }
foreach block $blocks { lappend libraries [file join [file dirname $work] $block views ${block}_ss.lib] }

# Write the reference without the scan outputs, which the RTL ties off
set arguments [list --top $top --remove-port scan_out -o $folder/in/reference.v --threads $::env(THREADS)]
foreach library $libraries { lappend arguments --lib $library }
exec gatesyn ref {*}$arguments {*}$::env(FLOW_RTL) >@ stdout 2>@ stderr

# Copy the netlist with scan_out turned into an inner wire
set channel [open $netlist]
set text [read $channel]
close $channel
set head [string first "module $top" $text]
set open [string first "(" $text $head]
set close [string first ");" $text $open]
set ports {}
foreach port [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,] {
    set port [string trim $port]
    if {$port ne "scan_out"} { lappend ports $port }
}
set text "[string range $text 0 $open]\n    [join $ports ",\n    "][string range $text $close end]"
regsub {\moutput (\[[0-9]+:0\] )?scan_out;} $text {wire \1scan_out;} text
spill $folder/in/netlist.v $text
file copy $work/hints $folder/in/hints

# Hold scan_en off, with every clock of the level
set clocks [lmap chain $scan_chains { lindex $chain 0 }]
if {[info exists scan_guests]} { lappend clocks {*}[lmap guest $scan_guests { lindex $guest 0 }] }
set clocks [lsort -unique $clocks]
set job "input_paths:\n"
append job "  - \['in/reference.v', 'in/reference.v.boxes'\]\n"
append job "  - \['in/netlist.v', 'in/reference.v.boxes'\]\n"
append job "verilog_design1_top: '$top'\n"
append job "verilog_design2_top: '$top'\n"
append job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]\n"
append job "mode: replace\n"
append job "golden_x: free\n"
append job "coarse_cells: true\n"
append job "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]\n"
append job "control_rule: off\n"
append job "clock_gates: as_enables\n"
append job "constants: {scan_en: 0}\n"
append job "hints: \['in/hints'\]\n"
append job "threads: $::env(THREADS)\n"
append job "budget_wall_s: 600\n"
append job "report_json: 'report.json'\n"
spill $folder/job.yaml $job

# Only exit 0 proves the two equal
cd $folder
set status [catch {exec eqcheck --config job.yaml > eqcheck.log 2>@ stderr} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
puts [exec tail -1 eqcheck.log]
if {$code != 0} {
    puts stderr "equivalence: eqcheck ended with $code, see $folder/eqcheck.log"
    # Exit 1 is a proven difference, anything else no answer
    if {$code eq "1"} {
        puts "equivalence: FAIL, $level differs from the RTL"
    } else {
        puts "equivalence: FAIL, $level gave no answer"
    }
    exit 1
}
puts "equivalence: $level passed"
