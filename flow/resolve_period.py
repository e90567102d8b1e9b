import sys

template, period = sys.argv[1:3]
float(period)
lines = open(template).read().split("\n")
resolved = []
found = {"period": 0, "grade": 0}
for line in lines:
    if line.startswith("set core_period "):
        # the note stands on the changed line, so that every line keeps its number
        line = f"set core_period {period} ;# written by flow/resolve_period.py from {template}"
        found["period"] += 1
    elif line.startswith("set grade_dir "):
        # the copy sits two folders below the project, beside the build's grade step
        line = "set grade_dir [file join [file dirname [info script]] .. .. grade]"
        found["grade"] += 1
    resolved.append(line)
for name, count in found.items():
    if count != 1:
        sys.exit(f"{template}: {count} lines set the {name}, not one")
print("\n".join(resolved), end="")
