# Swaps hit_valid with its northern neighbour hit_data[22] on the west edge of
# the release-1.1 DEF, or of a later one that keeps its pins, which moves both
# pins and changes the pin order. The DEF checksum and the footprint check must fail on it.
/^    - hit_valid + NET/,/;$/s/\(PLACED\|FIXED\) ( 400 1072020 ) N ;/\1 ( 400 1073380 ) N ;/
/^    - hit_data\[22\] + NET/,/;$/s/\(PLACED\|FIXED\) ( 400 1073380 ) N ;/\1 ( 400 1072020 ) N ;/
