# The core clock's port budgets count from a register inside tile 1, as they did while the flat
# sessions took the tiles' registers into the mean. On A26 its late arrival at SS lies 15.5 ps
# after that of the array's own reference, and an engine response input misses its setup.
$0 == "set core [at_mean_arrival core_clk]" {
  print "set core [list -clock core_clk -reference_pin [get_pins {g_tile[1].u_tile/ctx_out_data[207]$_DFF_P_/CLK}]]"
  found = 1
  next
}
{ print }
END { exit !found }
