# Sets the clock-path transition limit of a copy of the grade step's limits.sdc to 0.1 ns, below every
# clock pin of the layout; the transition judge must take it and fail clock pins over 0.1 ns.
s/^\(set_max_transition -clock_path\) [0-9.]*/\1 0.1/
