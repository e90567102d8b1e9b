# deliberate test bug: one read register of the clock report moved 10 ps later at ff aged
$1 == "ff_n40C_1v95" && $2 == "aged" && $3 == "u_lookup.u_table_low.read_data1[0]$_DFF_P_/CLK" {
    $7 = sprintf("%.3f", $7 + 0.010)
    $NF = sprintf("%+.3f", $NF - 0.010)
    moved++
}
{ print }
END { if (!moved) exit 1 }
