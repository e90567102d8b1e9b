# the 1.2 patch still applies, but gives the count divided by 8
/^+ *fitted_quality <=/s/\[6:4\]/[5:3]/
