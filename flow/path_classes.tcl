# Core clock endpoints by path class

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
set out_dir $::env(CHECK_OUT)
set margin_ps 0
if {[info exists ::env(CHECK_MARGIN_PS)] && $::env(CHECK_MARGIN_PS) ne ""} { set margin_ps $::env(CHECK_MARGIN_PS) }
if {![string is double -strict $margin_ps]} { error "path_classes: margin '$margin_ps' is not a number of ps" }
set table_file $flow_dir/path_classes.txt
if {[info exists ::env(CHECK_CLASSES)] && $::env(CHECK_CLASSES) ne ""} { set table_file $::env(CHECK_CLASSES) }

# Read the class table
#
# A pattern with a slash matches instance pins (instance/pin), one without
# matches ports and clocks only, and a lone * matches anything.
set rules {}
set class_names {}
set channel [open $table_file]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[catch {llength $line} count] || $count != 4} {
        error "path_classes: $table_file line $number is not a class, a clock, a startpoint and an endpoint: $line"
    }
    lappend rules $line
    if {[lindex $line 0] ni $class_names} { lappend class_names [lindex $line 0] }
}
close $channel
if {![llength $rules]} { error "path_classes: no class in $table_file" }
puts "path_classes: [llength $rules] rules of [llength $class_names] classes from $table_file"

proc name_matches {patterns name} {
    set is_pin [expr {[string first / $name] >= 0}]
    foreach pattern $patterns {
        if {$pattern eq "*"} { return 1 }
        if {([string first / $pattern] >= 0) != $is_pin} continue
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc path_class {clock start end} {
    foreach rule $::rules {
        lassign $rule class clocks starts ends
        if {[name_matches $clocks $clock] && [name_matches $starts $start] && [name_matches $ends $end]} {
            return $class
        }
    }
    return ""
}

# Load the stage as the flow times it
if {![file readable $work/$stage.odb]} { error "path_classes: no database $work/$stage.odb" }
load_stage_scenes $stage
set ::clock_tree_built [expr {$stage ne "place"}]
if {$stage eq "final"} { read_spef $work/final.spef }
read_mode_constraints
set_wires
switch $stage {
    place -
    cts { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    final { read_spef $work/final.spef }
    default { error "path_classes: no timing set-up for stage $stage" }
}
puts "path_classes: $level $stage loaded, functional mode at SS, margin $margin_ps ps"

# Late arrival of a clock's rising edge at a register's clock pin at SS
proc clock_arrival {pin clock} {
    set key [get_full_name $pin]
    if {![info exists ::clock_arrivals($key)]} {
        with_output_to_variable text [list report_arrival -scene func_SS -digits 6 $pin]
        set head "([get_name $clock] ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "path_classes: no arrival of [get_name $clock] at $key in:\n$text"
        }
        set ::clock_arrivals($key) [sta::time_ui_sta $late]
    }
    return $::clock_arrivals($key)
}

# Measure the data path of a path end
#
# Depth counts the cells on the data path after the launching register,
# SRAM, lane or port, buffers and inverters included. Logic depth leaves
# buffers and inverters out, and the SLVT share is taken over the cells of
# the depth. The data path runs from the launching clock pin, or from the
# port's arrival, to the endpoint. Its wire delay is the sum of the arcs
# from a driver to its load, so the delay that a wire's load adds to its
# driver counts as cell delay. Every set_max_delay of the constraints
# ignores clock latency, so such a path launches at the clock edge.
proc path_figures {path_end} {
    set points [$path_end points]
    set first [[lindex $points 0] pin]
    set end_arrival [[lindex $points end] arrival]
    if {[$first is_top_level_port]} {
        set launch [[lindex $points 0] arrival]
    } else {
        set pins [[$path_end path] pins]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $first] + 1}]]
        if {$clock_pin eq "" || [$clock_pin instance] ne [$first instance]} {
            error "path_classes: no launching clock pin before [get_full_name $first]"
        }
        set launch [expr {[$path_end is_path_delay] ? 0.0 : [clock_arrival $clock_pin [$path_end source_clk]]}]
    }

    set cells {}
    set wire 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        if {[$pin is_driver]} {
            set inst [$pin instance]
            if {$inst ni $cells} { lappend cells $inst }
        } elseif {[[$previous pin] is_driver]} {
            set wire [expr {$wire + [$point arrival] - [$previous arrival]}]
        }
        set previous $point
    }

    set logic 0
    set fast 0
    foreach inst $cells {
        set cell [$inst liberty_cell]
        if {![$cell is_buffer] && ![$cell is_inverter]} { incr logic }
        if {[string match *_SL [get_name $cell]]} { incr fast }
    }
    set data [expr {$end_arrival - $launch}]
    dict set figures depth [llength $cells]
    dict set figures logic_depth $logic
    dict set figures data_ps [expr {1e12 * $data}]
    dict set figures wire_ps [expr {1e12 * $wire}]
    dict set figures wire_pct [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
    dict set figures slvt_pct [expr {[llength $cells] ? 100.0 * $fast / [llength $cells] : ""}]
    return $figures
}

# Unit of an endpoint, which is the first level of its instance name, the
# level itself for its own registers, or port
proc unit_of {name} {
    if {[string first / $name] < 0} { return port }
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[string first . $inst] >= 0} { return [lindex [split $inst .] 0] }
    if {[string match u_* $inst]} { return $inst }
    return $::level
}

proc percent {value} {
    if {$value eq ""} { return "-" }
    format %.1f $value
}

file mkdir $out_dir
set name [format %s.%s.%sps $level $stage $margin_ps]

# Find the worst path to each clk_core setup endpoint below the margin
set path_ends [find_timing_paths -path_delay max -to [get_clocks clk_core] -scenes func_SS \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
set rows {}
set seen {}
foreach path_end $path_ends {
    set end [get_full_name [$path_end endpoint]]
    set slack [expr {1e12 * [$path_end slack]}]
    if {[dict exists $seen $end] || $slack >= $margin_ps} continue
    dict set seen $end 1
    set start [get_full_name [$path_end startpoint]]
    set clock [$path_end source_clk]
    set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set class [path_class $clock $start $end]
    if {$class eq ""} {
        error "path_classes: unclassified endpoint $end (from $start, launched by $clock, slack [format %.1f $slack] ps)"
    }
    lappend rows [dict merge [path_figures $path_end] \
        [dict create class $class unit [unit_of $end] end $end start $start clock $clock slack $slack]]
}
puts "path_classes: [llength $rows] clk_core setup endpoints below $margin_ps ps"

# Write every endpoint
set channel [open $out_dir/$name.tsv w]
puts $channel [join {class unit endpoint startpoint launch_clock slack_ps depth logic_depth data_ps wire_ps wire_pct slvt_pct} \t]
if {![llength $rows]} {
    puts $channel "# none: no clk_core setup endpoint of $level $stage below $margin_ps ps at SS"
}
foreach row $rows {
    puts $channel [join [list [dict get $row class] [dict get $row unit] [dict get $row end] [dict get $row start] [dict get $row clock] \
        [format %.1f [dict get $row slack]] [dict get $row depth] [dict get $row logic_depth] \
        [format %.1f [dict get $row data_ps]] [format %.1f [dict get $row wire_ps]] \
        [percent [dict get $row wire_pct]] [percent [dict get $row slvt_pct]]] \t]
}
close $channel

# Summarize by class, with the figures of each class's worst path
set lines [list "$level $stage, clk_core setup endpoints below $margin_ps ps at SS, func mode"]
if {![llength $rows]} {
    set worst [lindex [find_timing_paths -path_delay max -to [get_clocks clk_core] -scenes func_SS -sort_by_slack] 0]
    lappend lines "none: no endpoint below $margin_ps ps, worst setup slack [format %.1f [expr {1e12 * [$worst slack]}]] ps\
        at [get_full_name [$worst endpoint]]"
} else {
    lappend lines [format "%-28s %9s %9s %6s %6s %7s %7s  %s" class worst_ps endpoints depth logic wire_% slvt_% "worst endpoint"]
    foreach class $class_names {
        set members [lmap row $rows { expr {[dict get $row class] eq $class ? $row : [continue]} }]
        if {![llength $members]} {
            lappend lines [format "%-28s %9s %9d" $class none 0]
            continue
        }
        set worst [lindex $members 0]
        lappend lines [format "%-28s %9.1f %9d %6d %6d %7s %7s  %s" $class [dict get $worst slack] [llength $members] \
            [dict get $worst depth] [dict get $worst logic_depth] [percent [dict get $worst wire_pct]] \
            [percent [dict get $worst slvt_pct]] [dict get $worst end]]
    }

    # Count each class again by unit
    lappend lines "" [format "%-28s %-22s %9s %9s" class unit worst_ps endpoints]
    set counts {}
    foreach row $rows {
        set key [list [dict get $row class] [dict get $row unit]]
        if {![dict exists $counts $key]} { dict set counts $key [list [dict get $row slack] 0] }
        dict set counts $key [list [lindex [dict get $counts $key] 0] [expr {[lindex [dict get $counts $key] 1] + 1}]]
    }
    foreach class $class_names {
        dict for {key value} $counts {
            if {[lindex $key 0] ne $class} continue
            lappend lines [format "%-28s %-22s %9.1f %9d" $class [lindex $key 1] {*}$value]
        }
    }
}
set channel [open $out_dir/$name.classes.txt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines { puts "path_classes: $line" }

# Find the clock gates
set gates {}
foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || ![string match ICG* [get_name $cell]]} continue
    lappend gates $inst
}
if {![llength $gates]} { error "path_classes: no clock gate in $level" }
puts "path_classes: timing the enables of [llength $gates] clock gates"

# Trace a pin back through buffers and inverters to its source
#
# The answer is a register, a hardened block or an SRAM (whose outputs
# leave from registers), a port, or the first logic cell.
set registers {}
foreach inst [all_registers -cells] { dict set registers $inst 1 }

proc source_of {pin} {
    while 1 {
        set net [$pin net]
        if {$net eq "NULL"} { return [list none ""] }
        set driver ""
        foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] { set driver $other }
        if {$driver eq ""} {
            set port [lindex [get_ports -quiet -of_objects $net] 0]
            if {$port eq ""} { return [list none ""] }
            return [list port $port]
        }
        set inst [$driver instance]
        set cell [$inst liberty_cell]
        if {[dict exists $::registers $inst]} { return [list register $inst] }
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
            continue
        }
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { return [list register $inst] }
        return [list logic $inst]
    }
}

# Decide whether an enable comes straight from a register
#
# The clock gate wrapper opens the gate in reset (enable | reset). The
# flops drive their inverted output, so that OR is often mapped as a NAND
# of the two registers. A single two-input cell between a register and a
# reset register therefore still counts as straight.
proc enable_source {enable} {
    lassign [source_of $enable] kind inst
    if {$kind eq "register"} { return [list 1 [get_full_name $inst]] }
    if {$kind ne "logic"} { return [list 0 "$kind [expr {$inst eq "" ? "" : [get_full_name $inst]}]"] }
    set cell "[get_name [$inst liberty_cell]] [get_full_name $inst]"
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 2} { return [list 0 $cell] }
    set resets 0
    set names {}
    foreach pin $inputs {
        lassign [source_of $pin] kind source
        if {$kind ne "register"} { return [list 0 $cell] }
        if {[regexp -nocase {reset|rst} [get_full_name $source]]} { incr resets }
        lappend names [get_full_name $source]
    }
    if {$resets != 1} { return [list 0 $cell] }
    return [list 1 "$cell of [join $names { and }]"]
}

# Time each enable
set gate_rows {}
foreach inst $gates {
    set gate [get_full_name $inst]
    set enable [$inst find_pin ENA]
    if {$enable eq "NULL"} { error "path_classes: clock gate $gate has no ENA pin" }
    set found [find_timing_paths -path_delay max -to $enable -scenes func_SS]
    if {![llength $found]} { error "path_classes: no setup path to the enable of $gate" }
    set path_end [lindex $found 0]
    lassign [enable_source $enable] direct source
    lappend gate_rows [dict merge [path_figures $path_end] [dict create gate $gate clock [get_name [$path_end target_clk]] \
        slack [expr {1e12 * [$path_end slack]}] start [get_full_name [$path_end startpoint]] direct $direct source $source]]
}
set gate_rows [lmap pair [lsort -real -index 0 [lmap row $gate_rows { list [dict get $row slack] $row }]] { lindex $pair 1 }]

# Write every gate and list those fed through logic
set channel [open $out_dir/$level.$stage.gates.tsv w]
puts $channel [join {gate clock slack_ps startpoint depth logic_depth straight_from_register enable_source} \t]
foreach row $gate_rows {
    puts $channel [join [list [dict get $row gate] [dict get $row clock] [format %.1f [dict get $row slack]] [dict get $row start] \
        [dict get $row depth] [dict get $row logic_depth] [expr {[dict get $row direct] ? "yes" : "no"}] \
        [dict get $row source]] \t]
}
close $channel

set others [lmap row $gate_rows { expr {[dict get $row direct] ? [continue] : $row} }]
set lines [list "$level $stage, clock gate enables at SS, func mode"]
lappend lines "[expr {[llength $gate_rows] - [llength $others]}] of [llength $gate_rows] gates take their enable straight from a register"

# Count the clock gate wrappers of the RTL apart from the gates that synthesis inferred
set wrappers [lmap row $gate_rows { expr {[string match *.u_icg [dict get $row gate]] ? $row : [continue]} }]
set straight [llength [lmap row $wrappers { expr {[dict get $row direct] ? $row : [continue]} }]]
lappend lines "of them $straight of [llength $wrappers] clock_gate wrappers (*.u_icg)\
    and [expr {[llength $gate_rows] - [llength $others] - $straight}] of [expr {[llength $gate_rows] - [llength $wrappers]}] inferred gates"
if {[llength $others]} {
    lappend lines [format "%-44s %-10s %8s %6s %6s  %s" gate clock slack_ps depth logic startpoint]
    foreach row $others {
        lappend lines [format "%-44s %-10s %8.1f %6d %6d  %s" [dict get $row gate] [dict get $row clock] [dict get $row slack] \
            [dict get $row depth] [dict get $row logic_depth] [dict get $row start]]
    }
}
set channel [open $out_dir/$level.$stage.gates.txt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines { puts "path_classes: $line" }
puts "path_classes: wrote $out_dir/$name.tsv, $name.classes.txt and $level.$stage.gates.txt"
