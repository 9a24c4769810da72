# Connectivity for the power breakdown

set layout $::env(BREAKDOWN_LAYOUT)
set table $::env(BREAKDOWN_NETS)
read_db $layout
set block [ord::get_db_block]
set out [open $table w]

# List the ports
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    puts $out [join [list port [$term getName] [$term getIoType] [$net getName]] \t]
}

# List each instance with its connected signal pins
set pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out [join [list inst [$inst getName] [$master getName] [$master getType]] \t]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $out [join [list pin [$mterm getName] [$mterm getIoType] [$net getName]] \t]
        incr pins
    }
}
puts $out "end\t[llength [$block getInsts]]\t$pins"
close $out
puts "power_netlist: [llength [$block getInsts]] instances and $pins pins of [$block getName] in $table"
