# Layout session set-up

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set work $::env(FLOW_WORK)
set tech_dir $::env(FLOW_TECH)
set sdc_func $::env(FLOW_SDC)
set sdc_shift $::env(FLOW_SDC_SHIFT)
source $tech_dir/kit.tcl
set blocks {}
source $flow_dir/$level.tcl

# Steps that differ between routers
#
# The file that FLOW_HOOKS names gives the router's own commands for them.
# Without it the settings stay empty, the repairs take OpenROAD's commands
# (routed repair as an incremental sequence), and the checks and the GDS
# writer stop the stage.
proc stage_settings {} {}

proc repair_routed {hold_margin route_args} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$route_args
}

proc repair_failing_setup {margin} {
    repair_timing -setup -setup_margin $margin
}

proc route_markers {report} {
    error "route: no check of the routed layout for this router"
}

proc count_wiring_faults {} {
    error "route: no wiring check for this router"
}

proc stream_gds {rules layouts empty file} {
    error "gds: no GDS writer for this router"
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# Views of hardened blocks, written by their own level's flow
proc block_view {block suffix} {
    file join [file dirname $::work] $block views $block$suffix
}

# Read a cell list, one name or pattern a line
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

# Physical views
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach flavour {L SL} { read_lef $::cell_lef($flavour) }
    foreach macro [array names ::macro_lef] { read_lef $::macro_lef($macro) }
    foreach block $::blocks { read_lef [block_view $block .lef] }
}

# Timing views of the slow corner, base Vt first
proc read_timing_views {} {
    foreach flavour {L SL} {
        foreach file $::cell_lib($flavour,SS) { read_liberty $file }
    }
    foreach macro [array names ::macro_lib] { read_liberty $::macro_lib($macro) }
    foreach block $::blocks { read_liberty [block_view $block _ss.lib] }
}

# Load a saved stage
proc load_stage {stage} {
    read_timing_views
    read_db $::work/$stage.odb
    stage_settings
}

# Both modes at the slow and the fast corner
#
# Each mode keeps its own constraints, exceptions included, and each pair
# of mode and corner is a scene. The SRAMs have a typical view only, which
# serves both corners; the constraints derate it by 10%.
proc load_stage_scenes {stage} {
    foreach corner {SS FF} {
        set files($corner) {}
        foreach flavour {L SL} {
            foreach file $::cell_lib($flavour,$corner) {
                read_liberty $file
                lappend files($corner) $file
            }
        }
        foreach block $::blocks {
            set file [block_view $block _[string tolower $corner].lib]
            read_liberty $file
            lappend files($corner) $file
        }
    }
    foreach macro [array names ::macro_lib] {
        read_liberty $::macro_lib($macro)
        foreach corner {SS FF} { lappend files($corner) $::macro_lib($macro) }
    }
    read_db $::work/$stage.odb
    stage_settings
    foreach mode {func shift} {
        set_mode $mode
        foreach corner {SS FF} { define_scene ${mode}_$corner -mode $mode -liberty $files($corner) }
    }
    set_mode func
}

# Constraints of both modes, the functional one last, so that commands
# without a mode go to it
proc read_mode_constraints {} {
    read_constraints $::sdc_shift shift
    read_constraints $::sdc_func func
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode {shift func} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
}

# Constraints
#
# A name that matches nothing only warns in the timer. Stop on it, since an
# exception or budget that covers nothing is a silent hole.
proc read_constraints {sdc {mode ""}} {
    if {$mode eq ""} {
        tee -variable log [list read_sdc $sdc]
    } else {
        tee -variable log [list read_sdc -mode $mode $sdc]
    }
    set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $log]
    if {[llength $misses]} {
        error "constraints: $sdc names objects that do not exist:\n[join $misses \n]"
    }
    puts "constraints: read $sdc"
}

# Wire values and routing layers
proc set_wires {} {
    source $::tech_dir/rc.tcl

    # Take the level's layer RC fitted to extraction, where it exists
    set fitted [file join $::flow_dir $::level.layer_rc.tcl]
    if {[file exists $fitted]} {
        source $fitted
        puts "wires: layer RC fitted to extraction from $fitted"
    }
    set_wire_rc -signal -layers $::signal_wire_layers
    set_wire_rc -clock -layers $::clock_wire_layers
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Cells barred from repair and resizing
proc set_barred_cells {} {
    set_dont_use [cell_list dont_use.txt]
}

# Standard cells that carry logic: no macros, taps or fill
proc logic_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        lappend found $inst
    }
    return $found
}

# Area in square microns of a list of instances
proc instance_area {instances} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $instances {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Figures of a stage: cells, areas, Vt share
proc stage_figures {} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set logic [logic_instances]
    set fast 0
    foreach inst $logic {
        if {[string match *_SL [[$inst getMaster] getName]]} { incr fast }
    }
    set cells [llength $logic]
    set cell_area [instance_area $logic]
    set macro_area [instance_area [macro_instances]]
    set physical_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set physical_area [expr {$physical_area + [instance_area [list $inst]]}]
        }
    }
    dict set figures cells $cells
    dict set figures cell_area_um2 [format %.1f $cell_area]
    dict set figures macro_area_um2 [format %.1f $macro_area]
    dict set figures core_area_um2 [format %.1f $core_area]
    dict set figures utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    dict set figures utilization_with_taps_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]]
    dict set figures slvt_pct [format %.1f [expr {$cells ? 100.0 * $fast / $cells : 0}]]
    return $figures
}

# Parasitics of a routed layout by the kit's extractor
#
# flow/kit_extract.tcl extracts the DEF in OpenROAD with the kit's rules
# and writes the SPEF (model: the index of the rules' process corner); the
# caller reads it. Sign-off times on the same extractor's SPEF.
proc kit_extract {def spef {model 0}} {
    set lefs [list $::tech_lef]
    foreach flavour {L SL} { lappend lefs $::cell_lef($flavour) }
    foreach macro [array names ::macro_lef] { lappend lefs $::macro_lef($macro) }
    foreach block $::blocks { lappend lefs [block_view $block .lef] }
    set ::env(KIT_LEFS) $lefs
    set ::env(KIT_DEF) $def
    set ::env(KIT_SPEF) $spef
    set ::env(KIT_MODEL) $model
    set log [file rootname $spef].extract.log
    file delete -force $spef
    if {[catch {exec openroad -no_init -no_splash -exit $::flow_dir/kit_extract.tcl > $log 2>@1} message]} {
        error "kit_extract: OpenROAD stopped on $def (see $log): $message"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![file exists $spef] || ![string match "*kit_extract: wrote*" $text]} {
        error "kit_extract: no SPEF from $def (see $log)"
    }
    puts "kit_extract: $spef from $def"
}

# Save a stage: database, DEF, timing report and figures
#
# Figures that only the stage knows (overflow, router markers) come in as
# a dictionary.
proc save_stage {stage {placed 0} {extra {}}} {
    write_db $::work/$stage.odb
    write_def $::work/$stage.def
    # A routed stage is timed on the kit's extraction of its DEF
    if {$placed eq "extract"} {
        kit_extract $::work/$stage.def $::work/$stage.spef
        read_spef $::work/$stage.spef
    } elseif {$placed} {
        estimate_parasitics -placement
    }

    set scenes [sta::scenes]
    set report $::work/$stage.timing.rpt
    set channel [open $report w]
    puts $channel "$::level $stage: corners [join [lmap scene $scenes { $scene name }] {, }], constraints of the functional mode"
    close $channel
    foreach scene $scenes {
        set name [$scene name]
        report_checks -path_delay max -scenes $name -group_path_count 10 -sort_by_slack -format summary >> $report
        report_checks -path_delay max -scenes $name -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
        report_checks -path_delay min -scenes $name -group_path_count 10 -sort_by_slack -format summary >> $report
        report_checks -path_delay min -scenes $name -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
    }
    report_wns -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report

    set figures [stage_figures]
    # The timer answers in seconds
    dict set figures setup_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]
    dict set figures tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    dict set figures hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]
    # Each scene, and the functional mode's under the corner's name alone
    if {[llength $scenes] > 1} {
        foreach scene $scenes {
            set names [list [$scene name]]
            if {[regexp {^func_(.+)$} [$scene name] -> corner]} { lappend names $corner }
            foreach name $names {
                dict set figures setup_slack_${name}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
                dict set figures tns_${name}_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
                dict set figures hold_${name}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
            }
        }
    }
    set figures [dict merge $figures $extra]
    set channel [open $::work/$stage.figures w]
    dict for {name value} $figures { puts $channel "$name $value" }
    close $channel
    puts "$stage: [join [lmap {name value} $figures {string cat $name = $value}] {, }]"
}

# Figures of a saved stage
proc read_figures {stage} {
    set channel [open $::work/$stage.figures]
    set figures {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    close $channel
    return $figures
}

# Redraw the grid's vias onto the SRAMs' M4 supply bars
#
# pdngen pads each of these vias to the bar's full 96 nm height, and the kit
# forbids a short M4 shape whose height is an even multiple of the 24 nm
# minimum width (M4.W.3). The SRAMs have no layout of their own, so the pad
# stands alone in the GDS. Each via is redrawn in place with a 72 nm pad
# and one row of square cuts, which the pad encloses by 24 nm above and
# below.
proc redraw_sram_supply_vias {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m4 [$tech findLayer M4]
    set m5 [$tech findLayer M5]
    set v4 [$tech findLayer V4]
    set pad_half 36
    set cut_half 12
    set cut_pitch 58

    set srams {}
    foreach inst [macro_instances] {
        if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams [$inst getBBox] }
    }

    # Find the vias that land on the bars
    set found {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                lassign [$box getViaXY] x y
                foreach bounds $srams {
                    if {$x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
                        lappend found [list $swire $box [expr {[$box xMax] - [$box xMin]}] [expr {([$box xMin] + [$box xMax]) / 2}] $y]
                        break
                    }
                }
            }
        }
    }

    # Replace each with a via as wide as the one that pdngen drew
    set count 0
    foreach entry $found {
        lassign $entry swire box width x y
        set name sram_via45_$width
        set via [$block findVia $name]
        if {$via eq "NULL"} {
            set via [odb::dbVia_create $block $name]
            set half [expr {$width / 2}]
            odb::dbBox_create $via $m4 -$half -$pad_half [expr {$width - $half}] $pad_half
            odb::dbBox_create $via $m5 -$half -$pad_half [expr {$width - $half}] $pad_half
            set cuts [expr {($width - 2 * $cut_half) / $cut_pitch + 1}]
            set first [expr {-($cuts - 1) * $cut_pitch / 2}]
            for {set i 0} {$i < $cuts} {incr i} {
                set centre [expr {$first + $i * $cut_pitch}]
                odb::dbBox_create $via $v4 [expr {$centre - $cut_half}] -$cut_half [expr {$centre + $cut_half}] $cut_half
            }
        }
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
    }
    puts "power: redrew $count vias onto the SRAMs' supply bars"
}
