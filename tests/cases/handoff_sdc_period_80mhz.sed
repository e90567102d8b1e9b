s/^set core_period .*/set core_period 12.5/
