# Deliberate test fault: a broken copy of a placed DEF
#
# Turns the first SRAM of the COMPONENTS section to R90 (DEF orientation W)
# and moves rx_data[5] from the south edge to the north edge. The floorplan
# check must fail on both (make check-floorplan-bad).

/^DIEAREA/ {
    die_top = $8
}

# Turn the first SRAM
!turned && $1 == "-" && $3 ~ /^fakeram/ && /(FIXED|PLACED)/ {
    sub(/\) [NSEWF]+ ;$/, ") W ;")
    turned = $2
    print "fault: " $2 " turned to R90" > "/dev/stderr"
}

# Move one rx pin to the mirror position on the north edge
$1 == "-" && $2 == "rx_data[5]" && /\+ NET/ {
    moving = 1
}
moving && /(FIXED|PLACED) \(/ {
    match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
    split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
    $0 = substr($0, 1, RSTART - 1) "( " point[1] " " die_top - point[2] " )" substr($0, RSTART + RLENGTH)
    moving = 0
    moved = 1
    print "fault: rx_data[5] moved to the north edge" > "/dev/stderr"
}

{ print }

END {
    if (!turned || !moved) {
        print "fault: no SRAM or no rx_data[5] found" > "/dev/stderr"
        exit 1
    }
}
