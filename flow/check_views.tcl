# Hand-off view check

source [file join [file dirname [info script]] common.tcl]

set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set kit_corners {SS TT FF}
if {$corner ni $kit_corners} { error "check_views: no corner $corner" }

# Count and print one item
set misses {}
set items 0
proc result {item passed text} {
    incr ::items
    if {$passed} {
        puts "check_views: ok    $item: $text"
    } else {
        puts "check_views: MISS  $item: $text"
        lappend ::misses $item
    }
}

proc slurp {path} {
    if {![file exists $path]} { error "check_views: missing view $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc view {suffix} { file join $::views $::level$suffix }

# Read the routed DEF's pins: name, direction, use and shapes in DEF units
#
# Each shape is {layer x0 y0 x1 y1}, moved to the pin's place. Every pin of
# both levels is placed north (N), so no shape needs turning.
proc def_pins {path} {
    set text [slurp $path]
    if {![regexp {\nDIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x0 y0 x1 y1]} {
        error "check_views: no DIEAREA in $path"
    }
    set start [string first "\nPINS " $text]
    set stop [string first "\nEND PINS" $text $start]
    if {$start < 0 || $stop < 0} { error "check_views: no PINS section in $path" }
    set pins {}
    foreach record [lrange [split [string range $text $start $stop] ";"] 1 end-1] {
        if {![regexp {^\s*-\s+(\S+)} $record -> name]} continue
        regexp {\+ DIRECTION (\w+)} $record -> direction
        regexp {\+ USE (\w+)} $record -> use
        if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)} $record -> origin_x origin_y orientation]} {
            error "check_views: pin $name of $path is not placed"
        }
        if {$orientation ne "N"} { error "check_views: pin $name of $path is turned ($orientation)" }
        set shapes {}
        foreach {- layer ax ay bx by} [regexp -all -inline {\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record] {
            lappend shapes [list $layer [expr {$origin_x + $ax}] [expr {$origin_y + $ay}] \
                [expr {$origin_x + $bx}] [expr {$origin_y + $by}]]
        }
        dict set pins [string map {\\ {}} $name] [list $direction $use [lsort $shapes]]
    }
    return [list [list $x0 $y0 $x1 $y1] $pins]
}

# Set up the routed layout at the corner with the handed-off SDC and SPEF
set files {}
foreach flavour {L SL} {
    foreach file $cell_lib($flavour,$corner) {
        read_liberty $file
        lappend files $file
    }
}
foreach block $blocks {
    set file [block_view $block _[string tolower $corner].lib]
    read_liberty $file
    lappend files $file
}
foreach macro [array names macro_lib] {
    read_liberty $macro_lib($macro)
    lappend files $macro_lib($macro)
}
read_db $work/final.odb
set block [ord::get_db_block]
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $files
}

# Worst setup and hold slack of each mode at the corner, in ps
#
# The handed-off SDC holds the port budgets as they stand at SS, while the
# source constraints place them at each corner's own mean clock arrival.
# At SS every path counts; at FF only paths between registers, which the
# port budgets do not touch.
proc corner_slacks {corner} {
    set slacks {}
    foreach mode {func shift} {
        set scene ${mode}_$corner
        foreach {kind check} {setup max hold min} {
            if {$corner eq "SS"} {
                set slack [sta::worst_slack_scene [sta::find_scene $scene] $check]
                set slack [expr {1e12 * $slack}]
            } else {
                set slack 1e30
                foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 \
                                  -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
                    set slack [expr {min($slack, [get_property $path slack])}]
                }
            }
            dict set slacks ${kind}_${mode}_${corner}_ps [format %.1f $slack]
        }
    }
    return $slacks
}

# Time the routed layout with the source constraints and the kit's
# extraction that the ECO stage wrote
#
# This is the reference for the handed-off SDC and SPEF, taken in a session
# with one corner like the check's own. The flow's stage figures come from
# a session with both corners, whose hold slack differs by up to 6 ps.
if {[info exists ::env(CHECK_REFERENCE)]} {
    set ::clock_tree_built 1
    read_spef $::env(CHECK_REFERENCE_SPEF)
    read_mode_constraints
    set_mode func
    read_spef $::env(CHECK_REFERENCE_SPEF)
    set channel [open $::env(CHECK_REFERENCE) w]
    dict for {key value} [corner_slacks $corner] { puts $channel "$key $value" }
    close $channel
    puts "check_views: reference timing at $corner written to $::env(CHECK_REFERENCE)"
    exit 0
}

read_constraints [view .shift.sdc] shift
read_constraints [view .func.sdc] func
set_mode func

# Take the SPEF of the one extraction model
#
# Which model times which corner is not settled while the kit's rules
# hold only one, so more SPEFs than one stop the check.
set channel [open $extraction_rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel
set spefs [lsort [glob -nocomplain [view _rc*.spef]]]
result "SPEF models" [expr {[llength $spefs] == $models}] \
    "[llength $spefs] SPEF for $models model(s) of [file tail $extraction_rules]"
if {$models != 1} { error "check_views: $models extraction models; the check times with one" }
set spef [view _rc0.spef]
if {![file exists $spef]} { error "check_views: missing view $spef" }
set channel [open $spef]
regexp {\*DESIGN "([^"]*)"} [read $channel 2000] -> spef_design
close $channel
result "SPEF design" [expr {[info exists spef_design] && $spef_design eq $level}] \
    "[file tail $spef] names [expr {[info exists spef_design] ? $spef_design : "no design"}]"
read_spef $spef

# A driver without a net, or on a net without wires, has nothing to extract
set unrouted {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL")} continue
        dict set unrouted [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
    }
}
# Nor has a port whose net reaches no cell (the lane's test_mode, which
# only the top uses): the kit's extractor writes no such net
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} continue
    dict set unrouted [string map {\\ {}} [$bterm getName]] 1
}
tee -variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "check_views: no count in the annotation report:\n$annotation"
}
set routed_unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set pin [string map {\\ {}} [string trim $line]]
    if {$pin eq "" || [string match Found* $pin]} continue
    if {![dict exists $unrouted $pin]} { lappend routed_unannotated $pin }
}
result "SPEF annotation" [expr {![llength $routed_unannotated]}] \
    "$unannotated drivers without parasitics, [llength $routed_unannotated] of them on routed nets[expr {[llength $routed_unannotated] ? ": [join [lrange $routed_unannotated 0 4] {, }]" : ""}]"

# Liberty of the corner
#
# The library must be the corner's, with the kit's operating point, and
# its pins those of the routed DEF.
lassign [def_pins $work/final.def] die pins
set liberty_path [view _[string tolower $corner].lib]
set liberty [slurp $liberty_path]
regexp {library \((\S+)\)} $liberty -> library_name
regexp {\n\s*cell \("?([^")]+)"?\)} $liberty -> cell_name
regexp {nom_voltage : ([0-9.]+)} $liberty -> voltage
regexp {nom_temperature : (-?[0-9.]+)} $liberty -> temperature
set kit_lib [lindex $cell_lib(L,$corner) end]
set kit_text [slurp $kit_lib]
regexp {nom_voltage : ([0-9.]+)} $kit_text -> kit_voltage
regexp {nom_temperature : (-?[0-9.]+)} $kit_text -> kit_temperature
result "Liberty corner" [expr {$library_name eq "${level}_$corner" && $cell_name eq $level \
    && $voltage == $kit_voltage && $temperature == $kit_temperature}] \
    "[file tail $liberty_path]: library $library_name, cell $cell_name, $voltage V, $temperature C (kit $kit_voltage V, $kit_temperature C)"

set liberty_pins {}
foreach {- name direction} [regexp -all -inline {\n\s*pin\s*\("?([^")]+)"?\)\s*\{\s*direction : (\w+);} $liberty] {
    dict set liberty_pins $name $direction
}
set wrong {}
dict for {name entry} $pins {
    lassign $entry direction use
    if {$use in {POWER GROUND}} continue
    set wanted [string tolower $direction]
    if {![dict exists $liberty_pins $name]} {
        lappend wrong "$name missing"
    } elseif {[dict get $liberty_pins $name] ne $wanted} {
        lappend wrong "$name [dict get $liberty_pins $name], DEF $wanted"
    }
}
dict for {name direction} $liberty_pins {
    if {![dict exists $pins $name]} { lappend wrong "$name not in the DEF" }
}
result "Liberty pins" [expr {![llength $wrong]}] \
    "[dict size $liberty_pins] pins against the routed DEF[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}]"

# Views written again from the routed database in sessions of their own
# must be the same, byte for byte
set rewritten $::env(CHECK_REWRITTEN)
set again [file join $rewritten [file tail $liberty_path]]
result "Liberty source" [expr {[file exists $again] && [slurp $again] eq $liberty}] \
    "[file tail $liberty_path] against the view written again from $work/final.odb"
if {$corner eq "SS"} {
    set again [file join $rewritten $level.lef]
    result "LEF source" [expr {[file exists $again] && [slurp $again] eq [slurp [view .lef]]}] \
        "$level.lef against the view written again from $work/final.odb"
}

# Constraints and SPEF against the reference timing
#
# The reference timed the routed layout at this corner in both modes, with
# its own extraction and the source constraints. The handed-off SDC and
# SPEF must give the same worst setup and hold slack, to 0.1 ps.
if {$corner in {SS FF}} {
    set reference $::env(CHECK_REFERENCE_FIGURES)
    if {![file readable $reference]} { error "check_views: no reference timing $reference" }
    set figures {}
    foreach line [split [slurp $reference] \n] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    set paths [expr {$corner eq "SS" ? "all paths" : "paths between registers"}]
    dict for {key now} [corner_slacks $corner] {
        if {![dict exists $figures $key]} { error "check_views: no $key in $reference" }
        set source [dict get $figures $key]
        lassign [split $key _] kind mode
        result "SDC and SPEF" [expr {abs($now - $source) <= 0.15}] \
            "$mode $kind at $corner, $paths: $now ps with the views, $source ps with the source constraints"
    }
}

# Text views, once
if {$corner eq "SS"} {

    # LEF against the routed DEF: outline, pin names, directions and shapes
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set lef [slurp [view .lef]]
    regexp {\nMACRO (\S+)} $lef -> macro
    regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+)} $lef -> width height
    lassign $die x0 y0 x1 y1
    result "LEF outline" [expr {$macro eq $level && round($width * $units) == $x1 - $x0 && round($height * $units) == $y1 - $y0}] \
        "$macro $width x $height um, DEF [expr {double($x1 - $x0) / $units}] x [expr {double($y1 - $y0) / $units}] um"
    set lef_pins {}
    foreach {- name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $lef] {
        regexp {DIRECTION (\w+)} $body -> direction
        regexp {USE (\w+)} $body -> use
        set shapes {}
        foreach line [split $body \n] {
            if {[regexp {^\s*LAYER (\w+)} $line -> layer]} continue
            if {[regexp {^\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $line -> ax ay bx by]} {
                lappend shapes [list $layer {*}[lmap value [list $ax $ay $bx $by] { expr {round($value * $units)} }]]
            }
        }
        dict set lef_pins $name [list $direction $use [lsort $shapes]]
    }
    set wrong {}
    dict for {name entry} $pins {
        if {![dict exists $lef_pins $name]} {
            lappend wrong "$name missing"
        } elseif {[dict get $lef_pins $name] ne $entry} {
            lappend wrong "$name differs"
        }
    }
    dict for {name entry} $lef_pins {
        if {![dict exists $pins $name]} { lappend wrong "$name not in the DEF" }
    }
    result "LEF pins" [expr {![llength $wrong]}] \
        "[dict size $lef_pins] pins against [dict size $pins] of the routed DEF[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}]"

    # Netlists against the routed database, cell by cell
    set physical [concat [cell_list tap.txt] [cell_list fill.txt]]
    set all_count {}
    set logic_count {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        dict incr all_count $master
        if {$master ni $physical} { dict incr logic_count $master }
    }
    proc netlist_cells {path top} {
        set text [slurp $path]
        set counts {}
        if {![regexp "(?n)^module $top \\(" $text]} { return [list 0 $counts] }
        foreach {- master} [regexp -all -inline -line {^\s+([A-Za-z]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
            dict incr counts $master
        }
        list 1 $counts
    }
    proc count_difference {wanted found} {
        set wrong {}
        foreach master [lsort -unique [concat [dict keys $wanted] [dict keys $found]]] {
            set a [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
            set b [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
            if {$a != $b} { lappend wrong "$master $b for $a" }
        }
        return $wrong
    }
    foreach {suffix wanted text} [list .v $logic_count "without taps and fill" _pg.v $all_count "with taps, fill and supplies"] {
        lassign [netlist_cells [view $suffix] $level] has_top found
        set wrong [count_difference $wanted $found]
        set total [tcl::mathop::+ 0 {*}[dict values $found]]
        result "netlist" [expr {$has_top && ![llength $wrong]}] \
            "[file tail [view $suffix]] $text, $total cells[expr {$has_top ? "" : ", no module $level"}][expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}]"
    }
    set supplies [regexp -all {\.VDD\(VDD\)} [slurp [view _pg.v]]]
    result "netlist supplies" [expr {$supplies >= [tcl::mathop::+ 0 {*}[dict values $all_count]] - [llength [macro_instances]]}] \
        "$supplies VDD connections in [file tail [view _pg.v]]"
}

# Report the verdict
if {[llength $misses]} {
    puts "check_views: FAIL, $level at $corner, [llength $misses] of $items items missed: [join [lsort -unique $misses] {, }]"
    exit 1
}
puts "check_views: PASS, $level at $corner, $items items"
