# pin cfg_addr[1] one M5 track (0.24 um) east
$0 == "  PIN cfg_addr[1]" { inside = 1 }
inside && $1 == "RECT" { $0 = sprintf("        RECT  %g %g %g %g ;", $2 + 0.24, $3, $4 + 0.24, $5) }
$0 == "  END cfg_addr[1]" { inside = 0 }
{ print }
