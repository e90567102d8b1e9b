s|^set grade_dir .*|set grade_dir [file join [file dirname [info script]] .. build grade]|
