# Moves the far end of one met1 wire of the first signal net that the ECO did not touch by one met1
# track (0.34 um) in a copy of the ECO's DEF; compare_wiring.py must fail on it and name the net, which
# goes to the file given as -v net_file=FILE. The touched list is read first:
# awk -v net_file=FILE -f wiring_moved_point.awk TOUCHED ECO.def
FNR == NR { touched[$1] = 1; next }
/^NETS / { in_nets = 1 }
/^END NETS/ { in_nets = 0 }
in_nets && /^ *- / { net = $2; signal = 0 }
in_nets && /\+ USE SIGNAL/ { signal = 1 }
in_nets && !moved && signal && !(net in touched) && match($0, /NEW met1 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) {
    split(substr($0, RSTART, RLENGTH), word, " ")
    end = word[8]
    $0 = substr($0, 1, RSTART - 1) "NEW met1 ( " word[4] " " word[5] " ) ( " (end + 340) " * )" substr($0, RSTART + RLENGTH)
    moved = 1
    print net > net_file
}
{ print }
END { if (!moved) { print "no met1 wire of an untouched signal net found" > "/dev/stderr"; exit 1 } }
