# Deliberate test fault: a broken copy of the top's placed DEF
#
# Flips u_lane2 about the x axis (DEF orientation FS, MX), moves
# out_data[7] from the south edge to the middle of the east edge, and
# moves a capture register of lane 3 (gather_r[82], bit 10 of its corr_r)
# and the out_valid register to the middle of the band. The floorplan
# check must fail on all four (make top-check-floorplan-bad).

/^DIEAREA/ {
    die_right = $7
    die_top = $8
}

# Flip one lane
$1 == "-" && $2 == "u_lane2" && $3 == "rxsync_lane" && /(FIXED|PLACED)/ {
    sub(/\) [NSEWF]+ ;$/, ") FS ;")
    flipped = 1
    print "fault: u_lane2 flipped to MX" > "/dev/stderr"
}

# Move one output pin to the east edge, turned so that its shape reaches inward
$1 == "-" && $2 == "out_data[7]" && /\+ NET/ {
    moving = 1
}
moving && /\+ LAYER/ {
    match($0, /\( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ -?[0-9]+ \)/)
    split(substr($0, RSTART, RLENGTH), corner, /[ ()]+/)
    reach = corner[5]
}
moving && /(FIXED|PLACED) \(/ {
    sub(/\( -?[0-9]+ -?[0-9]+ \) [NSEWF]+/, "( " die_right - reach " " int(die_top / 2) " ) E")
    moving = 0
    moved = 1
    print "fault: out_data[7] moved to the east edge" > "/dev/stderr"
}

# Move two boundary registers to the middle of the band
$1 == "-" && ($2 ~ /^gather_r\\\[82\\\]/ || $2 ~ /^u_out_align_fifo\.out_valid\$/) && /PLACED \(/ {
    sub(/\( -?[0-9]+ -?[0-9]+ \) [NSEWF]+ ;$/, "( " int(die_right / 2) " " int(die_top * 3 / 4) " ) N ;")
    registers++
    print "fault: " $2 " moved to the middle of the band" > "/dev/stderr"
}

{ print }

END {
    if (!flipped || !moved || registers != 2) {
        print "fault: no u_lane2, no out_data[7] or not both boundary registers found" > "/dev/stderr"
        exit 1
    }
}
