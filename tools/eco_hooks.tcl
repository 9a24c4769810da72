# Router steps of the ECO stages

# Nets with a wiring fault (open, dead end, ring or joint), by the router's check
proc wiring_fault_nets {} {
    tee -variable check_log {check_wiring -verbose}
    set nets {}
    foreach {line net} [regexp -all -inline -line {^(?:Loop|Open|Dead end|Ring|Joint)\w*\s+(\S+)\s} $check_log] {
        if {$net ni $nets} { lappend nets $net }
    }
    return $nets
}
