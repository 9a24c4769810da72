# Used spare left off its list

# Copy comments and blank lines as they are
/^[[:space:]]*(#|$)/ {
    print
    next
}

# Drop the first spare that the list names and note its cluster and cell
!done {
    entry = $0
    sub(/#.*/, "", entry)
    split(entry, field)
    print field[1], field[2] > dropped
    printf "drop_used_spare: left %s %s off the list\n", field[1], field[2] > "/dev/stderr"
    done = 1
    next
}

{ print }

END {
    if (!done) {
        print "drop_used_spare: the list names no spare" > "/dev/stderr"
        exit 1
    }
}
