# peak_room takes the inverse of its room compare, so scans start or wait in other cycles and the
# SRAM chip selects show it. The equivalence check with the release-1.3 RTL must report a difference.
s/peak_room <= room_by_pop\[peak_pop\];/peak_room <= ~room_by_pop[peak_pop];/
