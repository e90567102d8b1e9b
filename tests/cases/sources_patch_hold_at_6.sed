# the 1.3 patch still applies, but holds the quality at 6
/^+ *fitted_quality <=/s/3'd7/3'd6/
