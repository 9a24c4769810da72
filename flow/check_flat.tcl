# Flat timing across the hierarchy

source [file join [file dirname [info script]] common.tcl]

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set lane_work [file join [file dirname $work] rxsync_lane]
set top_netlist [setting CHECK_TOP_NETLIST $work/final.v]
set top_spef [setting CHECK_TOP_SPEF $work/final.spef]
set lane_netlist [setting CHECK_LANE_NETLIST $lane_work/final.v]
set lane_spef [setting CHECK_LANE_SPEF $lane_work/final.spef]
set top_figures [setting CHECK_TOP_FIGURES $work/final.figures]
set top_sdc [setting CHECK_TOP_SDC $work/views/$level.func.sdc]
set lane_figures [setting CHECK_LANE_FIGURES $lane_work/final.figures]
set corners {SS FF}
set path_count 5

foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef $top_sdc] {
    if {![file readable $file]} { error "check_flat: cannot read $file" }
}
puts "check_flat: top $top_netlist, $top_spef"
puts "check_flat: lanes $lane_netlist, $lane_spef"
puts "check_flat: constraints $top_sdc"

# Read cells and SRAMs at both corners, and each level's netlist
#
# The lane's own Liberty is left out, so that each lane copy links to the
# lane's netlist.
define_corners {*}$corners
foreach corner $corners {
    foreach flavour {L SL} {
        foreach file $cell_lib($flavour,$corner) { read_liberty -corner $corner $file }
    }
    foreach macro [array names macro_lib] { read_liberty -corner $corner $macro_lib($macro) }
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $top

# Find the lane copies
set lanes {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "rxsync_lane"} { lappend lanes [get_full_name $instance] }
}
if {[llength $lanes] != 4} { error "check_flat: [llength $lanes] lane copies in $top_netlist, not 4" }
puts "check_flat: lane copies [join [lsort $lanes] {, }]"

# Constrain and annotate
#
# The constraints are the top's functional ones as handed off, with each
# port budget resolved on the routed top: the source SDC would take its
# reference register from the mean clock arrival over every register of
# the flat netlist, the lanes' included, and so time the top's ports
# against another budget than the top was built and signed off to (a
# lane flop 52 ps earlier than the top's own reference, at FF). The SPEF
# is read for each corner on its own.
set ::clock_tree_built 1
read_constraints $top_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $top_spef
    foreach lane $lanes { read_spef -corner $corner -path $lane $lane_spef }
}

# Count drivers with loads that no SPEF annotates
#
# Dangling SRAM outputs and tie cells have no wire and are left out.
tee -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} { set listing 1; continue }
    if {![regexp {^ (\S+)$} $line -> name]} { set listing 0; continue }
    if {!$listing} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} { set driver [get_ports -quiet $name] }
    if {[llength $driver] == 0} continue
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend unannotated $name }
}
set allow_unannotated [expr {[setting CHECK_ALLOW_UNANNOTATED 0] eq "1"}]
set in_lanes [llength [lsearch -all -regexp $unannotated {^u_lane[0-9]+/}]]
puts "check_flat: [llength $unannotated] drivers with loads lack parasitics, $in_lanes of them in lane copies"
foreach name [lrange $unannotated 0 9] { puts "check_flat:   $name" }
if {$allow_unannotated} { puts "check_flat: drivers without parasitics are allowed in this run" }

# Tell whether a path crosses a lane's edge
proc lane_of {name} {
    if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} { return $lane }
    return top
}
proc crossing {path_end} {
    set levels {}
    foreach point [$path_end points] {
        set level [lane_of [get_full_name [$point pin]]]
        if {$level ni $levels} { lappend levels $level }
    }
    expr {[llength $levels] > 1}
}

# Read a level's own figures
proc level_figures {file} {
    set figures {}
    if {![file readable $file]} { return $figures }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    close $channel
    return $figures
}
set own_top [level_figures $top_figures]
set own_lane [level_figures $lane_figures]
proc own {figures key} {
    if {[dict exists $figures $key]} { return [format %.1f [dict get $figures $key]] }
    return "-"
}

# Time each corner
set misses {}
if {[llength $unannotated] && !$allow_unannotated} {
    lappend misses "[llength $unannotated] loaded nets without parasitics"
}
foreach corner $corners {
    set scene [lindex [lmap candidate [sta::scenes] { expr {[$candidate name] eq $corner ? $candidate : [continue]} }] 0]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "check_flat: %s flat setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    puts [format "check_flat: %s own figures: top setup %s, hold %s; lane setup %s, hold %s" $corner \
        [own $own_top setup_slack_${corner}_ps] [own $own_top hold_${corner}_ps] \
        [own $own_lane setup_slack_${corner}_ps] [own $own_lane hold_${corner}_ps]]
    if {$setup < 0} { lappend misses "$corner setup slack [format %.1f $setup] ps" }
    if {$hold < 0} { lappend misses "$corner hold slack [format %.1f $hold] ps" }

    # List the worst paths that cross a lane's edge
    foreach {check kind} {max setup min hold} {
        set ends [find_timing_paths -path_delay $check -scenes $corner -group_path_count 2000 \
            -endpoint_path_count 1 -sort_by_slack]
        set shown 0
        foreach path_end $ends {
            if {![crossing $path_end]} continue
            if {$shown == 0} {
                set slack [expr {1e12 * [$path_end slack]}]
                puts [format "check_flat: %s worst %s across a lane edge: %.1f ps" $corner $kind $slack]
                if {$slack < 0} { lappend misses [format "%s %s slack %.1f ps across a lane edge" $corner $kind $slack] }
            }
            puts [format "check_flat:   %8.1f ps  %s -> %s" [expr {1e12 * [$path_end slack]}] \
                [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
            if {[incr shown] == $path_count} break
        }
        if {$shown == 0} { puts "check_flat: $corner no $kind path across a lane edge among the worst [llength $ends]" }
    }
}

# Figures and verdict
foreach corner $corners {
    set scene [lindex [lmap candidate [sta::scenes] { expr {[$candidate name] eq $corner ? $candidate : [continue]} }] 0]
    puts [format "flat_setup_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts [format "flat_hold_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
if {[llength $misses]} {
    puts "check_flat: FAIL, [join $misses {, }]"
    exit 1
}
puts "check_flat: PASS"
