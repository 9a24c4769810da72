# Deliberate test fault: a routed figures file off its targets
#
# Run as awk -f break_figures.awk cts.figures final.figures. The copy of
# final.figures gives 30% SLVT and a routed setup slack at SS 30 ps below
# the figure after the tree.

FNR == NR {
    if ($1 == "setup_slack_func_SS_ps" || $1 == "setup_slack_SS_ps") cts_slack = $2
    next
}

$1 == "slvt_pct" {
    $2 = "30.0"
    print "fault: slvt_pct set to 30.0" > "/dev/stderr"
}

$1 == "setup_slack_func_SS_ps" || $1 == "setup_slack_SS_ps" {
    $2 = sprintf("%.1f", cts_slack - 30)
    print "fault: " $1 " set to " $2 ", 30 ps below the tree's " cts_slack > "/dev/stderr"
}

{ print }
