# Divides the clock-to-output delays of hit_ready by the aged cell derates
# (late 1.113, early 0.95 in the groups with an sdf_cond), as the writer left them.
function unscale(line, factor,    out, number) {
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/)) {
    number = substr(line, RSTART, RLENGTH)
    out = out substr(line, 1, RSTART - 1) sprintf("%.5f", number / factor)
    line = substr(line, RSTART + RLENGTH)
  }
  return out line
}

/^    pin\(/ { target = ($0 ~ /pin\("hit_ready"\)/) }
target && /timing\(\) \{/ { early = 0 }
target && /sdf_cond/ { early = 1 }
target && /cell_(rise|fall)\(/ { table = 1; print; next }
table && /values\(|^ *"/ {
  print unscale($0, early ? 0.95 : 1.113)
  if ($0 ~ /\);/) table = 0
  next
}
{ print }
