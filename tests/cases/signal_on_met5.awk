# Moves one met4 wire of the first routed signal net that has one, trunk nets aside, to met5 in a
# copy of a routed DEF; check_layers.tcl must fail on it and name the net, which goes to the file
# given as -v net_file=FILE.
/^NETS / { in_nets = 1 }
/^END NETS/ { in_nets = 0 }
in_nets && /^ *- / { net = $2; signal = 0 }
in_nets && /\+ USE SIGNAL/ { signal = 1 }
in_nets && !moved && signal && net !~ /^clk_trunk_/ && /(ROUTED|NEW) met4 \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)/ {
    sub(/met4 \(/, "met5 (")
    moved = 1
    print net > net_file
}
{ print }
END { if (!moved) { print "no met4 wire of a signal net found" > "/dev/stderr"; exit 1 } }
