# Hold misses of the top before repair, by kind and corner, on the clock tree stage's database and the
# global route's wires (as the global route stage sees them before its repair).
source flow/platform.tcl

read_db $::env(HOLD_ODB)
setup_design
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
global_route {*}$::env(GLOBAL_ROUTE_OPTIONS)
estimate_parasitics -global_routing

proc kind {start end} {
  set end_pin [lindex [split $end /] end]
  if {$end_pin eq "SI"} {
    return [expr {$start eq "core_clk" ? "scan from a tile" : "scan shift"}]
  }
  # A path out of a tile starts at the clock port, through the tile's timing model.
  if {$start eq "core_clk" || [string match *.u_tile* $end]} {
    return "tile boundary"
  }
  if {[string match u_egress.* $end] || [string match ctx_out_* $end]} {
    return egress
  }
  if {[string first / $start] < 0} {
    return "input port"
  }
  return retiming
}

puts [format "hold classes: %-8s %-14s %8s %10s %12s" corner kind endpoints "worst ps" "total ps"]
foreach scene {ss ff} {
  set counts [dict create]
  set groups [dict create]
  set worst [dict create]
  set total [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -scenes $scene] {
    set path [$path_end path]
    set pins [$path pins]
    set start [get_full_name [lindex $pins end]]
    set end [get_full_name [lindex $pins 0]]
    set kind [kind $start $end]
    set slack [$path_end slack]
    if {![dict exists $counts $kind]} {
      puts "hold classes: $scene $kind, first from $start to $end"
    }
    dict incr counts $kind
    regexp {^[^.\[$]*} $end group
    dict incr groups "$kind: $group"
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
    dict set total $kind [expr {([dict exists $total $kind] ? [dict get $total $kind] : 0) + $slack}]
  }
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts [format "hold classes: %-8s %-40s %8d" $scene $group $count]
  }
  foreach kind [lsort [dict keys $counts]] {
    puts [format "hold classes: %-8s %-14s %8d %10.1f %12.1f" $scene $kind [dict get $counts $kind] \
      [expr {1e12 * [dict get $worst $kind]}] [expr {1e12 * [dict get $total $kind]}]]
  }
}
