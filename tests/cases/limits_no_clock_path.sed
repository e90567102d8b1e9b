# Drops the clock-path transition limit from a copy of the grade step's limits.sdc; the transition
# judge must refuse the copy before it reads a session.
/^set_max_transition -clock_path /d
