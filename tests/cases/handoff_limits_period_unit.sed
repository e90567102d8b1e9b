/^name = "core_clk"$/,/^period_ns/s/^period_ns = \([0-9.]*\)$/period_ns = \1 ns/
