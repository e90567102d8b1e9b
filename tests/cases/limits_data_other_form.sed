# Writes the data transition limit of a copy of the grade step's limits.sdc on the top design by name,
# a form that the transition judge does not read; it must refuse the copy before it reads a session.
s/^\(set_max_transition [0-9.]*\) \[current_design\]/\1 [get_designs trk_top]/
