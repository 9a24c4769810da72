# Timing of a saved stage in another mode

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
load_stage $stage
read_constraints $::env(FLOW_MODE_SDC)
set_wires
estimate_parasitics -placement

set report $work/$stage.$mode.timing.rpt
set channel [open $report w]
puts $channel "$level $stage: slow corner, constraints of the $mode mode"
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format summary >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts [format "%s, %s mode: setup %.1f ps, hold %.1f ps" $stage $mode \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
