# cfg_we's setup to the clock (rise) 5 ps over the model's
$0 ~ /^    pin\("cfg_we"\)/ { pin = 1 }
pin && /timing_type : setup_rising;/ { setup = 1 }
pin && setup && /rise_constraint/ { rise = 1 }
pin && setup && rise && match($0, /"[-0-9.]+"/) {
  value = substr($0, RSTART + 1, RLENGTH - 2)
  $0 = substr($0, 1, RSTART) sprintf("%.5f", value + 5) substr($0, RSTART + RLENGTH - 1)
  pin = setup = rise = 0
}
{ print }
