# Spare cluster faults

# Load the layout
read_db $::env(BREAK_LAYOUT)
set block [ord::get_db_block]

# Remove one whole cluster, its tie nets freed first
set removed 0
set nets {}
foreach net [$block getNets] {
    if {[string match "spare_$::env(BREAK_CLUSTER)_*" [$net getName]]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
foreach inst [$block getInsts] {
    if {![string match "spare_$::env(BREAK_CLUSTER)_*" [$inst getName]]} continue
    set held {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $held { if {$net ni $nets} { $net setDoNotTouch 1 } }
    incr removed
}
foreach net $nets { odb::dbNet_destroy $net }
puts "break_spares: removed $removed cells of cluster $::env(BREAK_CLUSTER)"

# Take one spare flop out of its chain, joining its neighbours
set flop [$block findInst $::env(BREAK_FLOP)]
if {$flop eq "NULL"} { error "break_spares: no $::env(BREAK_FLOP)" }
set input [$flop findITerm SI]
set output [$flop findITerm QN]
set previous [$input getNet]
set next [$output getNet]
if {$previous eq "NULL" || $next eq "NULL"} { error "break_spares: $::env(BREAK_FLOP) is not on a chain" }
set loads [lmap iterm [$next getITerms] { if {$iterm eq $output} continue; set iterm }]
$input disconnect
$output disconnect
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
}
foreach bterm [$next getBTerms] {
    $bterm disconnect
    $bterm connect $previous
}
puts "break_spares: took $::env(BREAK_FLOP) out of its chain"

write_db $::env(BREAK_OUT)
