# The database at path, or a failure under prefix if there is none.
proc read_database {path prefix} {
  if {![file exists $path]} {
    puts "$prefix: FAIL, $path does not exist"
    exit 1
  }
  read_db $path
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDefUnits]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Instance power of a sign-off power report, in watts by instance name. The report names instances
# without the netlist's escapes.
proc power_report {path prefix} {
  if {![file exists $path]} {
    puts "$prefix: FAIL, no power report $path"
    exit 1
  }
  set table [open $path]
  set header [split [gets $table] \t]
  set column [lsearch $header total_w]
  if {$column < 0} {
    puts "$prefix: FAIL, $path has no total_w column"
    exit 1
  }
  set power [dict create]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields $column]
  }
  close $table
  return $power
}

# Each instance's workload power from a table of scripts/ir_power.tcl, times scale, given to the
# solver. Returns the count of instances and their power in watts.
proc workload_power {path scale prefix} {
  if {![file exists $path]} {
    puts "$prefix: FAIL, no instance power in $path"
    exit 1
  }
  set table [open $path]
  gets $table
  set total 0.0
  set powered 0
  set missing {}
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name watts
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    set watts [expr {$watts * $scale}]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr powered
  }
  close $table
  if {[llength $missing]} {
    puts "$prefix: FAIL, [llength $missing] instances of the power table are not in the layout, the first\
      [lindex $missing 0]"
    exit 1
  }
  if {$powered == 0 || $total <= 0} {
    puts "$prefix: FAIL, the power table gives no power"
    exit 1
  }
  return [list $powered $total]
}

# A rail's feed points on M9 in a bump map that scripts/bump_sources.tcl wrote, as a flat list of x
# and y in um.
proc bump_points {path net prefix} {
  if {![file exists $path]} {
    puts "$prefix: FAIL, no bump map $path"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text -> list]} {
    puts "$prefix: FAIL, no sources.$net in $path"
    exit 1
  }
  set points {}
  foreach {- x y} [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $list] {
    lappend points $x $y
  }
  if {![llength $points]} {
    puts "$prefix: FAIL, sources.$net in $path has no M9 point"
    exit 1
  }
  return $points
}

# Masters NAME_VDD and NAME_VSS, 0.1 um square with a supply pin of their rail on M7, from a LEF of
# their own in folder, so that the timer knows them. The solver reports voltages at instance pins only:
# such an instance over a node of the grid reads the node, and can draw current there.
proc m7_pin_masters {folder name} {
  set lef [open $folder/$name.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach net {VDD VSS} type {POWER GROUND} {
    puts $lef "MACRO ${name}_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT\n      LAYER M7 ;\n        RECT 0 0 0.1 0.1 ;"
    puts $lef "    END\n  END $net\nEND ${name}_$net"
  }
  puts $lef "END LIBRARY"
  close $lef
  read_lef -library $folder/$name.lef
}

# An instance of one of those masters centred on x and y (database units), on its rail's net.
proc m7_pin_instance {master name net x y} {
  set size [expr {round(0.1 * $::dbu)}]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster ${master}_$net] $name]
  $inst setLocation [expr {$x - $size / 2}] [expr {$y - $size / 2}]
  $inst setPlacementStatus FIRM
  [$inst findITerm $net] connect [$::block findNet $net]
  return $inst
}
