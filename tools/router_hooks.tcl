# Router steps of the layout flow

# Leave crosstalk cures out at the top
#
# The router's repair buffers every net that routes into or over a hardened
# lane against switching neighbours. No limit of the specification asks for
# that, and sign-off does not analyse crosstalk, so the top turns it off.
# Kept in the database, so it is set again at each load.
proc stage_settings {} {
    if {$::level eq "rxsync"} {
        set_signoff_parts -noise_cures 0
    }
}

# Repair on extracted wires, each round routing what it changed
proc repair_routed {hold_margin route_args} {
    repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -hold_args -hold_missed_only \
        -extract_args [list -ext_model_file $::extraction_rules] -route_args $route_args
}

# Repair setup by changing the cells of failing paths alone
#
# Without -few_cells the repair sizes every cell for slack and area as soon
# as one end fails (RSZ-9969).
proc repair_failing_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Count the router checker's markers on the layout
proc route_markers {report} {
    tee -variable check_log [list detailed_route -check_only -output_drc $report]
    if {![regexp {Number of violations = (\d+)\.\s*\n[^\n]*Complete detail routing} $check_log -> markers]} {
        error "route: the router's check gave no count"
    }
    return $markers
}

proc count_wiring_faults {} {
    return [check_wiring]
}

proc stream_gds {rules layouts empty file} {
    write_gds -tech $rules -cells $layouts -allow_empty $empty $file
}
