# Moves the hit_valid pin in any release DEF by appending digits to its y. A DEF checksum must fail on it.
/^    - hit_valid + NET/,/;$/s/\(PLACED\|FIXED\) ( \([0-9]*\) \([0-9]*\) )/\1 ( \2 \3680 )/
