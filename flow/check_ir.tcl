# Static IR drop of the top

source [file join [file dirname [info script]] common.tcl]

set out_dir $::env(CHECK_IR_DIR)
file mkdir $out_dir
set supply_voltage 0.63
set activity 0.1

set misses {}
proc miss {text} {
    puts "check_ir: MISS  $text"
    lappend ::misses $text
}

# Read the level's limit
set limits_file signoff/$level.limits.toml
if {![file readable $limits_file]} { error "check_ir: cannot read $limits_file" }
set channel [open $limits_file]
set limits_text [read $channel]
close $channel
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> limit_pct]} {
    error "check_ir: $limits_file gives no ir_drop_pct"
}
puts "check_ir: $level, limit $limit_pct% of $supply_voltage V on each rail"

# Read the lane's sign-off power
set lane_report $::env(CHECK_LANE_REPORT)
if {![file readable $lane_report]} { error "check_ir: no lane sign-off report $lane_report" }
set lane_figures [exec python3 -c {
import json, sys
report = json.load(open(sys.argv[1]))
figures = report["figures"]
print(report["name"], figures["power_mw"], round(figures.get("ir_drop_pct", -1), 3))
} $lane_report]
lassign $lane_figures lane_name lane_power_mw lane_drop_pct
if {$lane_name ne "rxsync_lane" || ![string is double -strict $lane_power_mw] || $lane_power_mw <= 0} {
    error "check_ir: $lane_report gives no power for rxsync_lane: $lane_figures"
}
puts "check_ir: rxsync_lane sign-off power [format %.2f $lane_power_mw] mW, its own drop $lane_drop_pct%, from $lane_report"
# Warn when the lane's sign-off predates its layout
set lane_def [file join [file dirname $work] rxsync_lane final.def]
if {[file exists $lane_def] && [file mtime $lane_report] < [file mtime $lane_def]} {
    puts "check_ir: note: $lane_report is older than $lane_def"
}

# Read the feed points
set sources_file $work/power_sources.txt
if {[info exists ::env(CHECK_IR_SOURCES)]} { set sources_file $::env(CHECK_IR_SOURCES) }
if {![file readable $sources_file]} { error "check_ir: cannot read the feed points $sources_file" }
set channel [open $sources_file]
set feeds {VDD {} VSS {}}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign $line net layer x y
    if {![dict exists $feeds $net] || $layer ne "M9"} { error "check_ir: $sources_file: not a feed point on M9: $line" }
    dict lappend feeds $net [list $x $y]
}
close $channel
foreach net {VDD VSS} {
    if {[llength [dict get $feeds $net]] == 0} { error "check_ir: $sources_file has no feed point of $net" }
    puts "check_ir: $net fed at [llength [dict get $feeds $net]] points on M9, from $sources_file"
}

# Compare them with the sign-off configuration
set config_file signoff/$level.toml
if {![file readable $config_file]} { error "check_ir: cannot read $config_file" }
set channel [open $config_file]
set configured {VDD {} VSS {}}
set listing ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*sources\.(VDD|VSS)\s*=} $line -> listing]} continue
    if {[string trim $line] eq "\]"} { set listing "" }
    if {$listing ne "" && [regexp {"M9",\s*([0-9.]+),\s*([0-9.]+)} $line -> x y]} {
        dict lappend configured $listing [format "%.3f %.3f" $x $y]
    }
}
close $channel
foreach net {VDD VSS} {
    set listed [lsort [dict get $configured $net]]
    set used [lsort [lmap point [dict get $feeds $net] { format "%.3f %.3f" {*}$point }]]
    if {$listed ne $used} {
        miss "feed points of $net: the [llength $used] of $sources_file differ from the [llength $listed] of $config_file"
    }
}

# Load the routed top at the slow corner
if {![file readable $work/final.odb]} { error "check_ir: no routed database $work/final.odb" }
load_stage final
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
read_spef $work/final.spef

# Set the kit's layer resistance
#
# The kit's technology LEF gives no sheet resistance, and the drop analysis
# stops on a layer without one. The tool turns each value per micron into one
# per square at the layer's least width.
source $tech_dir/rc.tcl
foreach layer_name {M1 M2 M5 M8 M9} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {[$layer getResistance] <= 0} { error "check_ir: $tech_dir/rc.tcl gives $layer_name no resistance" }
    puts [format "check_ir: %s %.3f ohm a square" $layer_name [$layer getResistance]]
}

# Power the top's own cells at the default activity
#
# Every net gets the same activity, and clocks keep their own rate. Activity
# propagated from the inputs reached 15 to 20 transitions a cycle on the
# CORDIC's carry chains, and four times this power.
set_power_activity -global -activity $activity -duty 0.5
set groups [sta::design_power [sta::cmd_corner]]
set cells_mw 0.0
foreach group {1 2 3} {
    set cells_mw [expr {$cells_mw + 1e3 * [lindex $groups [expr {4 * $group + 3}]]}]
}
puts [format "check_ir: top cells %.2f mW, %d cells, every net at %s transitions a clk_core cycle" \
    $cells_mw [llength [logic_instances]] $activity]

# Power the SRAMs at the specification's estimates and the lanes at their sign-off figure
#
# The tool spreads a macro's power over the nodes where the top's vias land
# on its supply pins.
set macro_mw [dict create \
    fakeram7_256x32 4.0 \
    fakeram_256x64 4.0 \
    fakeram_256x128 7.0 \
    rxsync_lane $lane_power_mw]
set total_mw $cells_mw
foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_mw $master]} { error "check_ir: no power for [$inst getName] ($master)" }
    set power_mw [dict get $macro_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $power_mw}]
    set total_mw [expr {$total_mw + $power_mw}]
    puts [format "check_ir: %s (%s) %.2f mW" [$inst getName] $master $power_mw]
}
puts [format "check_ir: total %.1f mW" $total_mw]

# Analyze each net from its feed points
#
# A feed point is a square as wide as the M9 strap, so that it takes the
# strap's nodes under it and no more.
set rail_voltage [dict create VDD $supply_voltage VSS 0.0]
foreach net {VDD VSS} {
    set voltage [dict get $rail_voltage $net]
    set vsrc $out_dir/$net.vsrc
    set channel [open $vsrc w]
    foreach point [dict get $feeds $net] { puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$point $m9_width $voltage] }
    close $channel
    set_pdnsim_net_voltage -net $net -voltage $voltage
    file delete $out_dir/$net.errors
    puts "check_ir: analyzing $net"
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors
    if {[file exists $out_dir/$net.errors] && [file size $out_dir/$net.errors] > 0} {
        miss "$net grid has unconnected parts, see $out_dir/$net.errors"
    }

    # Find the worst instance pin
    set channel [open $out_dir/$net.voltage.csv]
    gets $channel
    set worst_mv -1.0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y pin_voltage
        set drop_mv [expr {1e3 * abs($voltage - $pin_voltage)}]
        if {$drop_mv > $worst_mv} {
            set worst_mv $drop_mv
            set worst_at "$instance at ($x, $y)"
        }
    }
    close $channel
    if {$worst_mv < 0} { error "check_ir: $out_dir/$net.voltage.csv holds no pin" }
    set drop_pct [expr {100.0 * $worst_mv / 1e3 / $supply_voltage}]
    puts [format "check_ir: %s worst drop %.2f mV at %s" $net $worst_mv $worst_at]
    puts [format "ir_drop_mv_%s %.2f" $net $worst_mv]
    puts [format "ir_drop_pct_%s %.3f" $net $drop_pct]
    if {$drop_pct > $limit_pct} {
        miss [format "%s drop %.2f%% (%.2f mV) over %s%%, worst at %s" $net $drop_pct $worst_mv $limit_pct $worst_at]
    }
}

if {[llength $misses]} {
    puts "check_ir: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_ir: PASS"
