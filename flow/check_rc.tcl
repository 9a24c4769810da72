# Layer RC correlation

source [file join [file dirname [info script]] common.tcl]

set rc_file $tech_dir/rc.tcl
if {[info exists ::env(CHECK_RC)]} { set rc_file $::env(CHECK_RC) }
set stage final
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
set path_count 200
set layer_limit_pct 8.0
set path_limit_pct 5.0
# A layer with less than this share of the signal wire gives no fit worth
# judging, and its wire moves no path.
set least_share_pct 1.0

set misses {}
proc miss {text} {
    puts "check_rc: MISS  $text"
    lappend ::misses $text
}

# Read the estimate
#
# Only set_layer_rc lines count, and a later line for a layer wins, as in
# the tool. A layer line without both values stops the check.
if {![file readable $rc_file]} { error "check_rc: cannot read the layer RC file $rc_file" }
set channel [open $rc_file]
set rc_text [read $channel]
close $channel

# Append the level's fitted layer RC, which the flow sources after the kit's
set fitted_file [file join $flow_dir $level.layer_rc.tcl]
if {![info exists ::env(CHECK_RC)] && [file exists $fitted_file]} {
    set channel [open $fitted_file]
    append rc_text \n [read $channel]
    close $channel
    set rc_file "$rc_file and $fitted_file"
}
set estimate {}
foreach line [split $rc_text \n] {
    if {![regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+(.*)$} $line -> layer options]} continue
    if {![regexp -- {-resistance\s+(\S+)} $options -> resistance] ||
        ![regexp -- {-capacitance\s+(\S+)} $options -> capacitance] ||
        ![string is double -strict $resistance] || ![string is double -strict $capacitance]} {
        error "check_rc: $rc_file: cannot read the values of $layer in: $line"
    }
    dict set estimate $layer [list $resistance $capacitance]
}
if {[dict size $estimate] == 0} { error "check_rc: $rc_file sets no layer RC" }
puts "check_rc: $level $stage, estimate from $rc_file ([dict size $estimate] layers)"

# Load the routed stage at the slow corner
if {![file readable $work/$stage.odb]} { error "check_rc: no routed database $work/$stage.odb" }
load_stage $stage
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure each signal net's wire by layer, and its vias by cut layer
proc lookup_zero {dictionary key} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return 0.0
}

set nets {}
set columns {}
set length_total {}
set via_total {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set row {}
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {$via eq "NULL"} continue
            set cut "via [[$via getBottomLayer] getName]"
            dict incr row $cut 1
            dict incr via_total $cut 1
        } else {
            set layer [[$shape getTechLayer] getName]
            set length [expr {double([$shape getLength]) / $units}]
            dict set row $layer [expr {[lookup_zero $row $layer] + $length}]
            dict set length_total $layer [expr {[lookup_zero $length_total $layer] + $length}]
        }
    }
    if {[dict size $row] == 0} continue
    lappend nets [list $net $row]
    foreach column [dict keys $row] {
        if {$column ni $columns} { lappend columns $column }
    }
}
puts "check_rc: [llength $nets] routed signal nets"
if {[llength $nets] < 100} { error "check_rc: too few routed signal nets in $work/$stage.odb" }

# Each net's extracted totals from the kit's extraction of the stage
#
# The flow writes that SPEF (flow/kit_extract.tcl, OpenRCX with the kit's
# rules) at the routed stages, and sign-off times on the same extractor.
# A net's resistance is the sum of its resistors, its capacitance the
# D_NET total (ground and coupling).
set spef $work/$stage.spef
if {![file readable $spef]} { error "check_rc: no kit extraction $spef" }
proc plain_name {name} { string map {\\ {}} $name }
set channel [open $spef]
set names {}
set extracted {}
set section ""
set current ""
set units_seen 0
while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
        if {$section eq "RES" && $current ne "" && [llength $line] == 4} {
            dict with extracted $current { set r [expr {$r + [lindex $line 3]}] }
        }
        continue
    }
    switch -glob -- $line {
        {\*C_UNIT 1 PF} - {\*R_UNIT 1 OHM} { incr units_seen }
        {\*D_NET *} {
            set key [lindex $line 1]
            set name [plain_name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
            set current $name
            dict set extracted $name [dict create r 0.0 c [expr {1000.0 * [lindex $line 2]}]]
            set section ""
        }
        {\*RES} { set section RES }
        {\*CAP} - {\*CONN} { set section "" }
        {\*END} { set current ""; set section "" }
        default {
            if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} { dict set names $key $name }
        }
    }
}
close $channel
if {$units_seen != 2} { error "check_rc: $spef is not in pF and ohm" }
if {[dict size $extracted] < 100} { error "check_rc: only [dict size $extracted] nets in $spef" }
set missing 0
foreach entry $nets {
    if {![dict exists $extracted [plain_name [[lindex $entry 0] getName]]]} { incr missing }
}
if {$missing} { error "check_rc: $missing routed nets missing in $spef" }
puts "check_rc: extracted totals of [dict size $extracted] nets from $spef"
proc net_resistance {net} { dict get $::extracted [plain_name [$net getName]] r }
proc net_capacitance {net} { dict get $::extracted [plain_name [$net getName]] c }
set routed_length 0.0
dict for {layer length} $length_total { set routed_length [expr {$routed_length + $length}] }

# Pin capacitance of each net at the slow corner, for the weight of its
# load in the fit
set corner [sta::cmd_corner]
set pin_load {}
foreach sta_net [get_nets -hierarchical *] {
    set name [plain_name [get_full_name $sta_net]]
    dict set pin_load $name [expr {1e15 * [[sta::find_net [get_full_name $sta_net]] pin_capacitance $corner max]}]
}
foreach entry $nets {
    if {![dict exists $pin_load [plain_name [[lindex $entry 0] getName]]]} {
        error "check_rc: no timing net for [[lindex $entry 0] getName]"
    }
}
proc net_pin_load {net} { dict get $::pin_load [plain_name [$net getName]] }

# Write each net's wire, vias and extracted totals for the fit over
# several routes, with a closing line that the fit checks for
if {[info exists ::env(CHECK_NET_TABLE)]} {
    set channel [open $::env(CHECK_NET_TABLE) w]
    puts $channel "# $level $stage [file normalize $work/$stage.odb]"
    puts $channel "# net resistance_ohm capacitance_ff pin_capacitance_ff, then wire um by layer and vias by bottom layer"
    foreach entry $nets {
        lassign $entry net row
        set line [list [$net getName] [net_resistance $net] [net_capacitance $net] [net_pin_load $net]]
        dict for {column value} $row { lappend line [string map {"via " via:} $column] $value }
        puts $channel [join $line \t]
    }
    puts $channel "# end [llength $nets] nets"
    close $channel
    puts "check_rc: wrote [llength $nets] nets to $::env(CHECK_NET_TABLE)"
}

# Solve the normal equations of a least-squares fit
#
# Columns are scaled to unit diagonal first, since lengths in microns and
# via counts differ by orders of magnitude.
proc solve_least_squares {normal right size} {
    for {set i 0} {$i < $size} {incr i} {
        set scale($i) [expr {sqrt(max([lindex $normal $i $i], 1e-30))}]
    }
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j < $size} {incr j} {
            set a($i,$j) [expr {[lindex $normal $i $j] / $scale($i) / $scale($j)}]
        }
        set a($i,$size) [expr {[lindex $right $i] / $scale($i)}]
    }
    for {set k 0} {$k < $size} {incr k} {
        set pivot $k
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            if {abs($a($i,$k)) > abs($a($pivot,$k))} { set pivot $i }
        }
        if {abs($a($pivot,$k)) < 1e-12} { error "check_rc: the fit is singular in column $k" }
        if {$pivot != $k} {
            for {set j 0} {$j <= $size} {incr j} {
                set swap $a($k,$j)
                set a($k,$j) $a($pivot,$j)
                set a($pivot,$j) $swap
            }
        }
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            set factor [expr {$a($i,$k) / $a($k,$k)}]
            for {set j $k} {$j <= $size} {incr j} {
                set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
            }
        }
    }
    set solution [lrepeat $size 0.0]
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum $a($i,$size)
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - $a($i,$j) * [lindex $solution $j]}]
        }
        lset solution $i [expr {$sum / $a($i,$i)}]
    }
    return [lmap value $solution index [lsort -integer [array names scale]] { expr {$value / $scale($index)} }]
}

# Fit the extracted totals per net to wire length by layer and vias
#
# Extraction gives each net's total resistance and capacitance (ground and
# coupling) but keeps no layer of its pieces, so the per-layer values are
# least-squares fits over all signal nets. Resistance is fitted to layers
# and vias alike, since the estimate charges both. Capacitance is fitted
# to the layers alone, because the estimate charges no via capacitance,
# and each net's error counts relative to its whole load (wire and pins):
# a stage's delay error follows that ratio, since drivers are sized to
# their loads, and a plain fit in fF lets a few long nets set the values
# that the many short ones in a path must carry. The plain fit with via
# columns is printed for comparison and not judged.
proc fit_columns {nets columns target weighted} {
    set size [llength $columns]
    set normal [lrepeat $size [lrepeat $size 0.0]]
    set right [lrepeat $size 0.0]
    foreach entry $nets {
        lassign $entry row resistance capacitance pins
        set value [expr {$target eq "R" ? $resistance : $capacitance}]
        set weight 1.0
        if {$weighted} { set weight [expr {1.0 / max($capacitance + $pins, 0.1) ** 2}] }
        set values [lmap column $columns { lookup_zero $row $column }]
        for {set i 0} {$i < $size} {incr i} {
            set x [lindex $values $i]
            if {$x == 0} continue
            for {set j 0} {$j < $size} {incr j} {
                lset normal $i $j [expr {[lindex $normal $i $j] + $weight * $x * [lindex $values $j]}]
            }
            lset right $i [expr {[lindex $right $i] + $weight * $x * $value}]
        }
    }
    return [solve_least_squares $normal $right $size]
}

set layer_columns [lsearch -all -inline -not -glob $columns "via *"]
set fit_nets {}
set total_r 0.0
set total_c 0.0
foreach entry $nets {
    lassign $entry net row
    set resistance [net_resistance $net]
    set capacitance [net_capacitance $net]
    lappend fit_nets [list $row $resistance $capacitance [net_pin_load $net]]
    set total_r [expr {$total_r + $resistance}]
    set total_c [expr {$total_c + $capacitance}]
}
if {$total_c <= 0 || $total_r <= 0} { error "check_rc: extraction gave no resistance or capacitance" }
set fit_r [fit_columns $fit_nets $columns R 0]
set fit_c_layers [fit_columns $fit_nets $layer_columns C 1]
set fit_c_plain [fit_columns $fit_nets $columns C 0]
set fit_c {}
foreach column $columns {
    set index [lsearch -exact $layer_columns $column]
    lappend fit_c [expr {$index < 0 ? 0.0 : [lindex $fit_c_layers $index]}]
}

# Report how well the fit explains the nets
set residual_r 0.0
set residual_c 0.0
set relative_c 0.0
foreach entry $fit_nets {
    lassign $entry row resistance capacitance pins
    set model_r 0.0
    set model_c 0.0
    foreach column $columns r $fit_r c $fit_c {
        set x [lookup_zero $row $column]
        set model_r [expr {$model_r + $x * $r}]
        set model_c [expr {$model_c + $x * $c}]
    }
    set residual_r [expr {$residual_r + abs($model_r - $resistance)}]
    set residual_c [expr {$residual_c + abs($model_c - $capacitance)}]
    set relative_c [expr {$relative_c + abs($model_c - $capacitance) / max($capacitance + $pins, 0.1)}]
}
puts [format "check_rc: fit over %d nets, %.0f um of wire, mean deviation per net %.1f%% of R and %.1f%% of C" \
    [llength $fit_nets] $routed_length [expr {100.0 * $residual_r / $total_r}] [expr {100.0 * $residual_c / $total_c}]]
puts [format "check_rc: mean deviation of a net's wire capacitance, relative to its whole load: %.1f%%" \
    [expr {100.0 * $relative_c / [llength $fit_nets]}]]

# Compare each layer with the estimate
#
# Extracted values are in ohm and fF per micron, the estimate in kohm and
# fF per micron.
puts "check_rc: layer   wire um  share   R est  R extr    err   C est  C extr    err  (ohm/um, fF/um)"
set worst_layer_pct 0.0
set worst_layer ""
set fitted_layers {}
foreach column $columns r $fit_r c $fit_c {
    if {[string match "via *" $column]} {
        puts [format "check_rc: vias from %s, %d fitted at %.1f ohm each" [lindex $column 1] \
            [dict get $via_total $column] $r]
        continue
    }
    set share [expr {100.0 * [dict get $length_total $column] / $routed_length}]
    if {![dict exists $estimate $column]} {
        miss "$column carries [format %.1f $share]% of the wire and has no estimate in $rc_file"
        continue
    }
    lassign [dict get $estimate $column] estimate_r estimate_c
    set estimate_r [expr {1000.0 * $estimate_r}]
    set error_r [expr {100.0 * ($estimate_r - $r) / $r}]
    set error_c [expr {100.0 * ($estimate_c - $c) / $c}]
    set line [format "check_rc: %-6s %8.0f %5.1f%% %7.2f %7.2f %5.1f%% %7.4f %7.4f %5.1f%%" \
        $column [dict get $length_total $column] $share $estimate_r $r $error_r $estimate_c $c $error_c]
    if {$share < $least_share_pct} {
        puts "$line  (not judged, under $least_share_pct% of the wire)"
        continue
    }
    puts $line
    dict set fitted_layers $column [list [expr {$r / 1000.0}] $c]
    foreach {kind value} [list resistance $error_r capacitance $error_c] {
        if {abs($value) > $worst_layer_pct} {
            set worst_layer_pct [expr {abs($value)}]
            set worst_layer "$column $kind"
        }
        if {abs($value) > $layer_limit_pct} {
            miss [format "layer %s %s: estimate %.1f%% from extraction, limit %.0f%%" $column $kind $value $layer_limit_pct]
        }
    }
}
puts [format "check_rc: worst layer error %.1f%% (%s)" $worst_layer_pct $worst_layer]

# Show the plain capacitance fit with via columns beside it, not judged
set plain {}
foreach column $columns c $fit_c_plain {
    if {[string match "via *" $column]} {
        lappend plain [format "V%s %.4f fF" [string range [lindex $column 1] 1 end] $c]
    } elseif {[dict exists $fitted_layers $column]} {
        lassign [dict get $estimate $column] estimate_r estimate_c
        lappend plain [format "%s %.4f (%+.1f%%)" $column $c [expr {100.0 * ($estimate_c - $c) / $c}]]
    }
}
puts "check_rc: plain capacitance fit with via columns, not judged: [join $plain {, }]"

# Print the fitted values in the form of the estimate
puts "check_rc: fitted layer RC, in kohm and fF per um"
dict for {layer values} $fitted_layers {
    puts [format "check_rc: fit  set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer {*}$values]
}

# Find the worst setup paths on the kit's extraction
read_spef $spef
# Path delay is the data arrival at the end, clock network included. Every
# clock of the constraints rises at 0, so it counts from the launching edge.
proc data_delay {path_end} {
    return [$path_end data_arrival_time]
}

set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$path_count - 1}]]
if {[llength $ends] < $path_count} {
    miss "only [llength $ends] setup paths, not $path_count"
}
set paths {}
foreach path_end $ends {
    set start [$path_end startpoint]
    set end [$path_end pin]
    set through {}
    foreach point [$path_end points] {
        set pin [$point pin]
        if {$pin ne $start && $pin ne $end} { lappend through $pin }
    }
    lappend paths [list $start $end $through [data_delay $path_end] [$path_end slack]]
}
puts [format "check_rc: %d worst setup paths on extracted wires, slack %.1f to %.1f ps" [llength $paths] \
    [expr {1e12 * [lindex $paths 0 4]}] [expr {1e12 * [lindex $paths end 4]}]]

# Time the same paths on the estimate of the routed wires
source [lindex $rc_file 0]
if {![info exists ::env(CHECK_RC)] && [file exists $fitted_file]} {
    source $fitted_file
}
set_wire_rc -signal -layers $signal_wire_layers
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -global_routing
set errors {}
foreach path $paths {
    lassign $path start end through extracted slack
    set arguments [list -path_delay max -from $start -to $end]
    foreach pin $through { lappend arguments -through $pin }
    set estimated_end [lindex [find_timing_paths {*}$arguments] 0]
    if {$estimated_end eq ""} {
        miss "path [get_full_name $start] to [get_full_name $end] not found on the estimate"
        continue
    }
    set estimated [data_delay $estimated_end]
    lappend errors [list [expr {100.0 * ($estimated - $extracted) / $extracted}] \
        [get_full_name $start] [get_full_name $end] $extracted $estimated]
}
set errors [lsort -decreasing -command {apply {{a b} {expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : (abs([lindex $a 0]) > abs([lindex $b 0]) ? 1 : 0)}}}} $errors]
set sum 0.0
foreach entry $errors { set sum [expr {$sum + [lindex $entry 0]}] }
if {[llength $errors]} {
    puts [format "check_rc: path delay, estimate against extraction: mean %+.2f%% over %d paths" \
        [expr {$sum / [llength $errors]}] [llength $errors]]
}
puts "check_rc: worst path errors (delay in ps, extracted and estimated)"
foreach entry [lrange $errors 0 9] {
    lassign $entry error start end extracted estimated
    puts [format "check_rc:   %+6.2f%%  %7.1f %7.1f  %s -> %s" $error [expr {1e12 * $extracted}] [expr {1e12 * $estimated}] $start $end]
}
# Count the paths by the size of their error
set bins {1 2 3 4 5}
set counts [lrepeat [expr {[llength $bins] + 1}] 0]
foreach entry $errors {
    set size [expr {abs([lindex $entry 0])}]
    set index 0
    while {$index < [llength $bins] && $size > [lindex $bins $index]} { incr index }
    lset counts $index [expr {[lindex $counts $index] + 1}]
}
set low 0
set ranges {}
foreach high $bins count [lrange $counts 0 end-1] {
    lappend ranges "$low-$high% $count"
    set low $high
}
lappend ranges "over $low% [lindex $counts end]"
puts "check_rc: paths by error: [join $ranges {, }]"
set worst_path_pct [expr {[llength $errors] ? abs([lindex $errors 0 0]) : 0.0}]
set over 0
foreach entry $errors {
    if {abs([lindex $entry 0]) > $path_limit_pct} { incr over }
}
if {$over} {
    miss [format "%d of %d paths beyond %.0f%%, worst %.2f%%" $over [llength $errors] $path_limit_pct $worst_path_pct]
}

# Figures and verdict
puts [format "rc_worst_layer_pct %.1f" $worst_layer_pct]
puts [format "rc_worst_path_pct %.2f" $worst_path_pct]
if {[llength $misses]} {
    puts "check_rc: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_rc: PASS"
