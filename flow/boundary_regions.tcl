# Boundary registers of the top, each held in a region at its boundary
#
# The interfaces at 0.800 ns (rxsync specification, Release 1.6: a 1.25 GHz
# speed grade): the top captures each lane's outputs in registers near that
# lane's edge, and the demodulator ports are driven from registers at the
# pins, with the readies going into registers there. Timing-driven
# placement alone put capture registers up to 269.1 um from their lane's
# pins, and the demodulator registers at the north end of the centre
# channel, up to 148.2 um from the pins (run 41). With the regions on
# (boundary_registers), the floorplan check holds each within 20 um of its
# pin (boundary_reach in flow/check_floorplan.tcl). Sourced by the global
# placement stage before it places. The lanes' regions stay in the
# database, so that every later placement keeps the registers in them; the
# clock tree stage opens the demodulator's regions to its buffers.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] boundary_trace.tcl]

proc boundary_um {value} { return [expr {round($value * $::units)}] }

# A region of one or more boxes, in um, that holds the given registers
proc boundary_region {name boxes instances} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    set text {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [boundary_um $x0] [boundary_um $y0] [boundary_um $x1] [boundary_um $y1]
        lappend text [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances { $group addInst $inst }
    puts [format "boundary_regions: %-24s %4d registers in %s" $name [llength $instances] [join $text {, }]]
}

# Regions over runs of pins: pins (x and y in um, name, registers) are
# taken west to east in runs of capture_run, and each run's registers stand
# over that run, give or take the margin, between the heights low and
# high. Neighbouring runs' boxes meet half way, since the legalizer gives a
# site to one region only.
proc boundary_runs {prefix pins size low high} {
    set pins [lsort -real -index 0 $pins]
    set runs {}
    for {set first 0} {$first < [llength $pins]} {incr first $size} {
        lappend runs [lrange $pins $first [expr {$first + $size - 1}]]
    }
    set taken [dict create]
    for {set index 0} {$index < [llength $runs]} {incr index} {
        set run [lindex $runs $index]
        set west [expr {[lindex $run 0 0] - $::capture_margin}]
        set east [expr {[lindex $run end 0] + $::capture_margin}]
        if {$index > 0} {
            set west [expr {max($west, ([lindex $runs [expr {$index - 1}] end 0] + [lindex $run 0 0]) / 2)}]
        }
        if {$index < [llength $runs] - 1} {
            set east [expr {min($east, ([lindex $run end 0] + [lindex $runs [expr {$index + 1}] 0 0]) / 2)}]
        }
        set registers {}
        foreach pin $run {
            foreach register [lindex $pin 3] {
                if {[dict exists $taken [$register getId]]} continue
                dict set taken [$register getId] 1
                lappend registers $register
            }
        }
        if {[llength $registers]} {
            boundary_region $prefix$index [list [list $west $low $east $high]] $registers
        }
    }
}

# Each lane's capture registers, in runs over the lane's output pins, in a
# band along its north edge
set lane_boxes {}
foreach inst [boundary_lanes $block] {
    set box [$inst getBBox]
    lappend lane_boxes [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                             [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    set band_low [expr {[$box yMax] / double($units) + $lane_halo}]
    boundary_runs [$inst getName]_capture [boundary_lane_pins $inst $units] $capture_run \
        $band_low [expr {$band_low + $capture_band_height}]
}

# The demodulator's registers, in runs over their pins, in the rows between
# the south edge and lanes 1 and 2
set core [$block getCoreArea]
boundary_runs demodulator [boundary_port_pins $block $units] $port_run \
    [expr {[$core yMin] / double($units)}] [lindex $lane_boxes 1 1]
