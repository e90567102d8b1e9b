# Takes one spare into use in a copy of a DEF: input A of the first spare on a tie net leaves the tie
# net for the first other net of the NETS section. spare_table.py must leave that spare out of the
# table and name it; its name goes to the file given as -v spare_file=FILE. The DEF is read twice:
# awk -v spare_file=FILE -f spare_input_taken.awk IN.def IN.def
FNR == NR {
    if (!spare && /^ *- spare_[A-Za-z0-9]+_low / && match($0, /\( spare_[A-Za-z0-9]+_[0-9]+ A \)/)) {
        spare = substr($0, RSTART + 2, RLENGTH - 6)
        tie_net = $2
    }
    next
}
/^NETS / { in_nets = 1 }
/^END NETS/ { in_nets = 0 }
in_nets && /^ *- / && $2 == tie_net && !removed {
    removed = sub("\\( " spare " A \\) ", "")
}
in_nets && /^ *- / && $2 !~ /^spare_/ && !added {
    at = index($0, "- " $2 " ") + length($2) + 2
    $0 = substr($0, 1, at) "( " spare " A ) " substr($0, at + 1)
    added = 1
    print spare > spare_file
}
{ print }
END { if (!spare || !removed || !added) { print "no spare input on a tie net moved" > "/dev/stderr"; exit 1 } }
